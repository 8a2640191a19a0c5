# KATSURA-BF: model, bench, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow/levels.mk
include model/model.mk
include tb/bench.mk
include flow/flow.mk
include checks/checks.mk
include flow/backend.mk
include flow/handoff.mk
include scripts/excerpts.mk

.PHONY: help ci signoff-quick signoff-early signoff level-files check-level-files

help:
	@echo "make bench | synth | place | route | gds | ci | signoff"

# what CI runs on every landing
ci:
	bash scripts/ci_checks.sh

# The derivative's top and sign-off configuration, generated from katsura_bf's
level-files:
	python3 rtl/gen_level_top.py katsura_bf_h4 4
	python3 scripts/gen_level_config.py katsura_bf_h4 --die $(DERIVATIVE_DIE)

check-level-files:
	python3 rtl/gen_level_top.py katsura_bf_h4 4 --check
	python3 scripts/gen_level_config.py katsura_bf_h4 --die $(DERIVATIVE_DIE) --check

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# From a clean checkout to GDS, then the whole sign-off and the project's own checks
signoff: gds $(SYNTH_DIR)/units.rpt
	bash scripts/signoff_all.sh

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(DESIGN).odb

# the README's picture, drawn by flow/finish.tcl from the routed block
layout-picture: $(FINAL_DIR)/$(DESIGN).odb
	cp $(FINAL_DIR)/$(DESIGN).png doc/images/katsura_bf_routed.png

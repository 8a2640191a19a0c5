# KATSURA-BF: model, bench, flow and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help

include model/model.mk
include tb/bench.mk
include flow/flow.mk
include checks/checks.mk
include flow/backend.mk
include flow/handoff.mk
include scripts/excerpts.mk

SIGNOFF_CONFIG := signoff/katsura_bf.toml

.PHONY: help ci signoff-quick signoff-early signoff

help:
	@echo "make bench | synth | place | route | gds | ci | signoff"

# what CI runs on every landing
ci:
	bash scripts/ci_checks.sh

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

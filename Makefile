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

# CI and the sign-off start their level makes without this make's exports, because some exported
# defaults follow LEVEL (RTL_FILES, BACKEND_INPUT) and would carry katsura_bf's values into the other level.
MAKEFILE_VARIABLES = $(filter-out MAKE% SHELL .%,$(foreach variable,$(.VARIABLES),$(if $(filter file,$(origin $(variable))),$(variable))))

# what CI runs on every landing
ci:
	@env $(addprefix -u ,$(MAKEFILE_VARIABLES)) bash scripts/ci_checks.sh

# The derivative's top and sign-off configuration, generated from katsura_bf's
level-files:
	python3 rtl/gen_level_top.py katsura_bf_h4 4
	python3 scripts/gen_level_config.py katsura_bf_h4 --die $(DERIVATIVE_DIE)

check-level-files:
	python3 rtl/gen_level_top.py katsura_bf_h4 4 --check
	python3 scripts/gen_level_config.py katsura_bf_h4 --die $(DERIVATIVE_DIE) --check

signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/$(LEVEL).quick

# Every level side by side from a clean checkout to GDS, then the whole sign-off and the own checks at each
# Cores, of 15: a level places on 4 threads, routes and runs its ECO on 7, and signs off at -j 4 beside
# its own checks, which run one at a time. Memory: every level's flow, its signoff command and each own
# check pass scripts/memory_gate.py, which starts a step only when its measured peak in MEMORY_RECORD fits
# beside the steps already running, under 80% of the machine's memory (read from /proc/meminfo, less what
# is in use when the run starts). Without the gate, both levels' routing checks and idle-power builds
# filled the 47 GB machine and one routing tile was killed (run signoff-k). Each level runs to its end
# whatever the other does, and either failing fails the target. The memory watcher writes each step's
# peak to build/memory.rst. If it fails, the record is reported missing and no verdict changes.
MEMORY_RECORD ?= runs/signoff-i-memory.rst runs/signoff-m-memory.rst runs/signoff-n-memory.rst
GATE_DIR := build/memory_gate
# empty: a level's sign-off made on its own waits for nothing
MEMORY_GATE ?=
.PHONY: signoff-level layout-picture memory-gate-selftest
signoff:
	@mkdir -p build; \
	rm -f build/memory.csv build/memory.rst build/memory.stop; \
	python3 scripts/memory_gate.py open --gate $(GATE_DIR) || exit 1; \
	python3 scripts/memory_watch.py --levels "$(LEVELS)" --tree $$$$ --stop build/memory.stop \
	  --out build/memory.csv --summary build/memory.rst & \
	watcher=$$!; \
	for level in $(LEVELS); do \
	  echo "$$level: build/signoff.$$level.log"; \
	  env $(addprefix -u ,$(MAKEFILE_VARIABLES)) \
	    $(MAKE) --no-print-directory signoff-level LEVEL=$$level THREADS=4 ROUTE_THREADS=7 SIGNOFF_JOBS=4 \
	    MEMORY_GATE=$(GATE_DIR) MEMORY_RECORD="$(MEMORY_RECORD)" \
	    >build/signoff.$$level.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; \
	set -- $(LEVELS); \
	for pid in $$pids; do \
	  if wait $$pid; then echo "$$1: PASS"; else echo "$$1: FAIL"; status=1; fi; \
	  grep -E '^(PASS|FAIL) |passed, [0-9]+ failed$$' build/signoff.$$1.log || tail -n 20 build/signoff.$$1.log; \
	  shift; \
	done; \
	touch build/memory.stop; \
	echo "memory gate: $(GATE_DIR)/gate.log"; cat $(GATE_DIR)/gate.log; \
	if wait $$watcher && [ -s build/memory.rst ]; then cat build/memory.rst; \
	else echo "memory record missing: the watcher failed, see above (build/memory.csv, build/memory.rst)"; fi; \
	exit $$status

memory-gate-selftest:
	bash scripts/memory_gate_selftest.sh

# With MEMORY_GATE set (make signoff sets it), the level's flow and each sign-off step wait for memory.
signoff-level:
	$(if $(MEMORY_GATE),python3 scripts/memory_gate.py run --gate $(MEMORY_GATE) --record "$(MEMORY_RECORD)" \
	  --level $(LEVEL) --step flow --) $(MAKE) --no-print-directory gds $(SYNTH_DIR)/units.rpt
	MEMORY_GATE=$(MEMORY_GATE) MEMORY_RECORD="$(MEMORY_RECORD)" bash scripts/signoff_all.sh $(LEVEL)

signoff-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/$(DESIGN).odb --out build/signoff/$(LEVEL).early

# the README's picture of each level, drawn by flow/finish.tcl from the routed block
layout-picture: $(FINAL_DIR)/$(DESIGN).odb
	cp $(FINAL_DIR)/$(DESIGN).png doc/images/$(DESIGN)_routed.png

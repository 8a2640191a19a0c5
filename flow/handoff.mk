# KATSURA-BF hand-off views of the level's routed build, their manifest and their checks
TYPICAL_LIB     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
RC_NOM          := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func scan_shift
HANDOFF_RUN     ?=
HANDOFF_RECORD  ?= runs/handoff_manifest$(if $(filter-out katsura_bf,$(LEVEL)),_$(LEVEL)).rst
HANDOFF_CHECKS  := $(HANDOFF_DIR)/checks
PYTHON          ?= python3

export TYPICAL_LIB RC_NOM

.PHONY: handoff handoff-record check-timing-model check-abstract check-timing-model-selftest check-abstract-selftest

# The views come from a routed build that is already there: nothing here runs a flow stage.
handoff:
	@test -n "$(HANDOFF_RUN)" || \
	  { echo "handoff: name the run that built $(FINAL_DIR), as in HANDOFF_RUN=signoff-c"; exit 1; }
	@for view in odb v gds; do \
	  test -f $(FINAL_DIR)/$(DESIGN).$$view || { echo "handoff: $(FINAL_DIR)/$(DESIGN).$$view is missing"; exit 1; }; \
	done
	@test -f $(TRUNK_LATENCY) || { echo "handoff: $(TRUNK_LATENCY) is missing, from make check-clock-latency"; exit 1; }
	@mkdir -p $(HANDOFF_DIR)/logs
	rm -f $(HANDOFF_DIR)/$(DESIGN).* $(HANDOFF_DIR)/trunk_plan.rst $(HANDOFF_DIR)/manifest.rst
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_DIR)/logs/$$mode.$$corner.log; \
	    HANDOFF_CORNER=$$corner MODE=$$mode $(OPENROAD) -log $$log $(FLOW_DIR)/handoff.tcl > /dev/null \
	      || { echo "handoff: see $$log"; exit 1; }; \
	  done; \
	done
	cp $(FINAL_DIR)/$(DESIGN).gds $(FINAL_DIR)/$(DESIGN).v $(HANDOFF_DIR)/
	cp $(TRUNK_LATENCY) $(HANDOFF_DIR)/trunk_plan.rst
	$(PYTHON) scripts/handoff_manifest.py write $(HANDOFF_DIR) --design $(DESIGN) --corners "$(HANDOFF_CORNERS)" \
	  --modes "$(HANDOFF_MODES)" --run $(HANDOFF_RUN) --database $(FINAL_DIR)/$(DESIGN).odb

# The committed record of the views in HANDOFF_DIR, once their checksums are confirmed
handoff-record:
	$(PYTHON) scripts/handoff_manifest.py record $(HANDOFF_DIR) --design $(DESIGN) --out $(HANDOFF_RECORD)

# Timing models against full timing of the netlist, parasitics and constraints that are handed off
TIMING_MODEL_ARGS = --level $(LEVEL) --liberty ss=$(SLOW_LIB) --liberty tt=$(TYPICAL_LIB) --liberty ff=$(FAST_LIB) \
  --macro-liberty "$(MACRO_LIBS)" --constraints $(CONSTRAINTS_DIR)

check-timing-model:
	@$(PYTHON) checks/timing_model.py $(HANDOFF_DIR) --corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" \
	  $(TIMING_MODEL_ARGS) --build $(HANDOFF_CHECKS)/timing_model

# Abstract against the routed database
ABSTRACT_ARGS = --level $(LEVEL) $(FINAL_DIR)/$(DESIGN).odb --def $(FINAL_DIR)/$(DESIGN).def --pitch $(POWER_PITCH) \
  --strap-width $(POWER_STRAP_WIDTH) --horizontal-layer $(HORIZONTAL_PIN_LAYER) --vertical-layer $(VERTICAL_PIN_LAYER) \
  --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEF) $(MACRO_LEFS)

check-abstract:
	@$(PYTHON) checks/abstract.py $(HANDOFF_DIR)/$(DESIGN).lef $(ABSTRACT_ARGS) --build $(HANDOFF_CHECKS)/abstract

# The func model at ss with the setup of in_data[0] (rising data) 0.2 ns larger, beside the other views
check-timing-model-selftest:
	@test -f $(HANDOFF_DIR)/$(DESIGN).func.ss.lib || \
	  { echo "check-timing-model-selftest at $(LEVEL): cannot run, no model in $(HANDOFF_DIR): FAIL"; exit 2; }
	@rm -rf $(HANDOFF_CHECKS)/selftest/views && mkdir -p $(HANDOFF_CHECKS)/selftest/views
	@ln -s $(abspath $(HANDOFF_DIR))/$(DESIGN).* $(abspath $(HANDOFF_DIR))/trunk_plan.rst $(HANDOFF_CHECKS)/selftest/views/
	@rm $(HANDOFF_CHECKS)/selftest/views/$(DESIGN).func.ss.lib
	@awk 'index($$0, "pin(\"in_data[0]\")") { inside = 1 } \
	  inside && /timing_type : setup_rising;/ { armed = 1 } \
	  armed && /values\(/ { match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2) + 0.2; \
	    sub(/"[^"]*"/, "\"" sprintf("%.5f", value) "\""); armed = 0; inside = 0; changed = 1 } \
	  { print } END { exit !changed }' $(HANDOFF_DIR)/$(DESIGN).func.ss.lib \
	  > $(HANDOFF_CHECKS)/selftest/views/$(DESIGN).func.ss.lib
	@$(call expect_miss,check-timing-model-selftest,$(PYTHON) checks/timing_model.py $(HANDOFF_CHECKS)/selftest/views \
	  --corners ss --modes func $(TIMING_MODEL_ARGS) \
	  --build $(HANDOFF_CHECKS)/selftest/timing_model,a model with one arc changed)

# The abstract with in_data[0] one met3 track north, then with one VDD strap left out, then with the gate area
# of in_data[0] 0.01 um2 larger
check-abstract-selftest:
	@test -f $(HANDOFF_DIR)/$(DESIGN).lef || \
	  { echo "check-abstract-selftest at $(LEVEL): cannot run, no abstract in $(HANDOFF_DIR): FAIL"; exit 2; }
	@mkdir -p $(HANDOFF_CHECKS)/selftest
	@awk '$$1 == "PIN" && $$2 == "in_data[0]" { inside = 1 } \
	  inside && $$1 == "RECT" { $$3 += 0.68; $$5 += 0.68; inside = 0; changed = 1 } \
	  { print } END { exit !changed }' $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_CHECKS)/selftest/pin_moved.lef
	@$(call expect_miss,check-abstract-selftest,$(PYTHON) checks/abstract.py $(HANDOFF_CHECKS)/selftest/pin_moved.lef \
	  $(ABSTRACT_ARGS) --build $(HANDOFF_CHECKS)/selftest/abstract,an abstract with one pin moved)
	@awk '$$1 == "PIN" && $$2 == "VDD" { inside = 1 } \
	  inside && $$1 == "RECT" && $$2 == 0 && $$4 - $$2 > 1000 && !changed { changed = 1; next } \
	  { print } END { exit !changed }' $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_CHECKS)/selftest/strap_missing.lef
	@$(call expect_miss,check-abstract-selftest,$(PYTHON) checks/abstract.py $(HANDOFF_CHECKS)/selftest/strap_missing.lef \
	  $(ABSTRACT_ARGS) --build $(HANDOFF_CHECKS)/selftest/abstract,an abstract with one strap missing)
	@awk '$$1 == "PIN" && $$2 == "in_data[0]" { inside = 1 } \
	  inside && $$1 == "ANTENNAGATEAREA" { $$2 = sprintf("%.6f", $$2 + 0.01); inside = 0; changed = 1 } \
	  { print } END { exit !changed }' $(HANDOFF_DIR)/$(DESIGN).lef > $(HANDOFF_CHECKS)/selftest/gate_area_changed.lef
	@$(call expect_miss,check-abstract-selftest,$(PYTHON) checks/abstract.py $(HANDOFF_CHECKS)/selftest/gate_area_changed.lef \
	  $(ABSTRACT_ARGS) --build $(HANDOFF_CHECKS)/selftest/abstract,an abstract with one gate area changed)

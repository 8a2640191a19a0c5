# KATSURA-BF back end from the placed design to GDS
ifndef PLACE_DIR
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

CHECKS_DIR ?= checks
DOC_DIR    ?= doc

# scan stitch
BACKEND_INPUT := $(PLACE_DIR)/$(DESIGN).odb

# cts
FAST_LIB           := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
TRUNK_PLAN         ?= $(DOC_DIR)/trunk_plan.rst
# The tree reads only the planned columns; the measured ones are written into the same table later.
TRUNK_PLAN_ROWS    := $(shell awk '$$1 ~ /^(Gates|AON|G_IN|G_DS|G_MF|All)$$/ {print $$1, $$2, $$3, $$4}' $(TRUNK_PLAN) 2>/dev/null)
CTS_BUFFERS        ?= sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CTS_CLUSTER_SIZE   ?= 26
CTS_CLUSTER_DIAMETER ?= 120
HOLD_MARGIN        ?= 0.1
SETUP_MARGIN       ?= 0.05

# global route
SRAM_PIN_REACH     ?= 50
LAYER_ADJUSTMENTS  ?= met1:0.6 met2:0.45 met3:0.2 met4:0.15
ANTENNA_ITERATIONS ?= 5
ANTENNA_MARGIN     ?= 30
DRT_END_ITERATION  ?= 64
ROUTE_THREADS      ?= 7

# eco
# The electrical step goes after the diodes, and a second antenna pass mends what its buffers reroute.
# Its repairs upsize cells on the register port's input paths, which have no hold margin in scan shift:
# in run signoff-o a nor2_1 behind cfg_addr[0] became a nor2_2 and req_addr[0] missed shift hold at ff
# by 0.032 ns. Shift hold is therefore repaired again after it.
ECO_STEPS          ?= clock shift_hold antenna electrical shift_hold antenna
SHIFT_HOLD_MARGIN  ?= 0.03
ELECTRICAL_MARGIN  ?= 20
ECO_ANTENNA_ROUNDS ?= 3

# final
RC_MAX     := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_MIN     := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# gds
CELL_GDS   := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS  := $(MACROS:%=$(SRAM_DIR)/gds/%.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt

SCAN_STITCH_DIR := $(BUILD_DIR)/scan_stitch
SCAN_DIR        := $(BUILD_DIR)/scan
CTS_DIR         := $(BUILD_DIR)/cts
GRT_DIR         := $(BUILD_DIR)/grt
ROUTE_DIR       := $(BUILD_DIR)/route
ECO_DIR         := $(BUILD_DIR)/eco
FINAL_DIR       := $(BUILD_DIR)/final
HANDOFF_DIR     := $(BUILD_DIR)/handoff

export SRAM_PIN_REACH BACKEND_INPUT TRUNK_PLAN CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER HOLD_MARGIN SETUP_MARGIN LAYER_ADJUSTMENTS ANTENNA_ITERATIONS ANTENNA_MARGIN
export DRT_END_ITERATION ROUTE_THREADS SHIFT_HOLD_MARGIN ELECTRICAL_MARGIN ECO_ANTENNA_ROUNDS ECO_DIR FAST_LIB RC_MAX RC_MIN SCAN_STITCH_DIR SCAN_DIR CTS_DIR GRT_DIR ROUTE_DIR FINAL_DIR HANDOFF_DIR

.PHONY: scan-stitch cts global-route route eco final gds check-clock-latency
scan-stitch: $(SCAN_STITCH_DIR)/$(DESIGN).odb
cts: $(CTS_DIR)/$(DESIGN).odb
global-route: $(GRT_DIR)/$(DESIGN).odb
route: $(ROUTE_DIR)/$(DESIGN).odb
eco: $(ECO_DIR)/$(DESIGN).odb
final: $(FINAL_DIR)/$(DESIGN).odb
gds: $(FINAL_DIR)/$(DESIGN).gds

$(SCAN_STITCH_DIR)/inputs.md5: $(BACKEND_INPUT) $(FLOW_DIR)/scan_stitch.tcl \
  $(CONSTRAINTS_DIR)/func.sdc $(SLOW_LIB) $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	$(call record_inputs,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_WIRE_LENGTH))

$(SCAN_STITCH_DIR)/$(DESIGN).odb: $(SCAN_STITCH_DIR)/inputs.md5
	@rm -f $(@D)/runtime.txt
	SCAN_STITCH_INPUT=$(BACKEND_INPUT) MODE=func $(call timed,scan stitch) \
	  $(OPENROAD) -log $(SCAN_STITCH_DIR)/scan_stitch.log $(FLOW_DIR)/scan_stitch.tcl

$(CTS_DIR)/inputs.md5: $(SCAN_STITCH_DIR)/$(DESIGN).odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/shift_latency.tcl \
  $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/scan_shift.sdc $(SLOW_LIB) $(FAST_LIB) $(MACRO_LIBS) FORCE
	$(call record_inputs,$(TRUNK_PLAN_ROWS) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(HOLD_MARGIN) $(SETUP_MARGIN) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_WIRE_LENGTH))

$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/inputs.md5
	@rm -f $(@D)/runtime.txt
	CTS_INPUT=$(SCAN_STITCH_DIR)/$(DESIGN).odb MODE=func $(call timed,cts) $(OPENROAD) -log $(CTS_DIR)/cts.log $(FLOW_DIR)/cts.tcl

$(GRT_DIR)/inputs.md5: $(CTS_DIR)/$(DESIGN).odb $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/net_report.tcl $(FLOW_DIR)/clock_guides.tcl \
  $(CONSTRAINTS_DIR)/func.sdc $(SLOW_LIB) $(FAST_LIB) $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	$(call record_inputs,$(SRAM_PIN_REACH) $(LAYER_ADJUSTMENTS) $(ANTENNA_ITERATIONS) $(ANTENNA_MARGIN) \
	  $(HOLD_MARGIN) $(SETUP_MARGIN) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_WIRE_LENGTH))

$(GRT_DIR)/$(DESIGN).odb: $(GRT_DIR)/inputs.md5
	@rm -f $(@D)/runtime.txt
	GRT_INPUT=$(CTS_DIR)/$(DESIGN).odb MODE=func $(call timed,global route) \
	  $(OPENROAD) -log $(GRT_DIR)/global_route.log $(FLOW_DIR)/global_route.tcl

# Detailed routing runs on its own thread count, pinned so that it repeats exactly.
$(ROUTE_DIR)/inputs.md5: $(GRT_DIR)/$(DESIGN).odb $(FLOW_DIR)/route.tcl $(MACRO_LEFS) FORCE
	$(call record_inputs,$(DRT_END_ITERATION) $(ROUTE_THREADS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(ROUTE_DIR)/$(DESIGN).odb: $(ROUTE_DIR)/inputs.md5
	@rm -f $(@D)/runtime.txt
	ROUTE_INPUT=$(GRT_DIR)/$(DESIGN).odb $(call timed,route) \
	  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) -log $(ROUTE_DIR)/route.log $(FLOW_DIR)/route.tcl

$(ECO_DIR)/inputs.md5: $(ROUTE_DIR)/$(DESIGN).odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_guides.tcl $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/scan_shift.sdc \
  $(SLOW_LIB) $(FAST_LIB) $(RC_MAX) $(RC_MIN) $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	$(call record_inputs,$(TRUNK_PLAN_ROWS) $(ECO_STEPS) $(SHIFT_HOLD_MARGIN) $(ELECTRICAL_MARGIN) $(ECO_ANTENNA_ROUNDS) $(ANTENNA_MARGIN) $(HOLD_MARGIN) $(DRT_END_ITERATION) $(ROUTE_THREADS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS))

$(ECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/inputs.md5
	@rm -f $(@D)/runtime.txt
	input=$(ROUTE_DIR)/$(DESIGN).odb; \
	count=0; \
	for step in $(ECO_STEPS); do \
	  count=$$((count + 1)); \
	  if [ $$step != antenna ]; then \
	    ECO_STEP=extract ECO_NEXT=$$step ECO_INPUT=$$input $(call timed,eco extract) openroad -no_init -no_splash \
	      -exit -threads $(ROUTE_THREADS) -log $(ECO_DIR)/eco.$$count.extract.log $(FLOW_DIR)/eco.tcl || exit 1; \
	  fi; \
	  ECO_STEP=$$step ECO_INPUT=$$input $(call timed,eco $$step) openroad -no_init -no_splash -exit \
	    -threads $(ROUTE_THREADS) -log $(ECO_DIR)/eco.$$count.$$step.log $(FLOW_DIR)/eco.tcl || exit 1; \
	  input=$(ECO_DIR)/$$step.odb; \
	done; \
	cp $$input $@

$(FINAL_DIR)/inputs.md5: $(ECO_DIR)/$(DESIGN).odb $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/net_report.tcl $(RC_MAX) $(MACRO_LEFS) FORCE
	$(call record_inputs,final)

$(FINAL_DIR)/$(DESIGN).odb: $(FINAL_DIR)/inputs.md5
	@rm -f $(@D)/runtime.txt
	FINISH_INPUT=$(ECO_DIR)/$(DESIGN).odb QT_QPA_PLATFORM=offscreen $(call timed,finish) $(OPENROAD) -log $(FINAL_DIR)/finish.log $(FLOW_DIR)/finish.tcl

# The kit's layer properties name their LEFs relative to the DEF and stream fill to met1, so a run-time copy
# names every LEF by its full path and maps fill to met5.FILL.
$(FINAL_DIR)/$(DESIGN).lyt: $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
	@mkdir -p $(@D)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  -e "s|layer_map(|layer_map('met1.FILL : 72/28';|" $< > $@

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).lyt $(CELL_GDS) $(MACRO_GDS)
	$(call timed,gds) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINAL_DIR)/$(DESIGN).def \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FINAL_DIR)/$(DESIGN).lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1

# Clock latency of the routed block against the trunk plan
# katsura_bf's measured columns go into the plan, a derivative's into a table of its own.
TRUNK_LATENCY := $(if $(filter katsura_bf,$(LEVEL)),$(TRUNK_PLAN),$(DOC_DIR)/trunk_latency_$(LEVEL).rst)
LATENCY_INPUTS = MODE=func LATENCY_DB=$(FINAL_DIR)/$(DESIGN).odb LATENCY_SPEF=$(FINAL_DIR)/$(DESIGN).spef

.PHONY: check-clock-latency-selftest
check-clock-latency:
	@for view in odb spef; do \
	  test -f $(FINAL_DIR)/$(DESIGN).$$view || \
	    { echo "check-clock-latency at $(LEVEL): cannot run, $(FINAL_DIR)/$(DESIGN).$$view is missing: FAIL"; exit 2; }; \
	done
	@mkdir -p $(CHECKS_BUILD)
	$(LATENCY_INPUTS) TRUNK_LATENCY=$(TRUNK_LATENCY) $(OPENROAD) -log $(CHECKS_BUILD)/clock_latency.log \
	  $(CHECKS_DIR)/clock_latency.tcl

# The plan with G_MF 0.3 ns later, which the routed tree then misses
check-clock-latency-selftest:
	@for view in odb spef; do \
	  test -f $(FINAL_DIR)/$(DESIGN).$$view || \
	    { echo "check-clock-latency-selftest at $(LEVEL): cannot run, $(FINAL_DIR)/$(DESIGN).$$view is missing: FAIL"; exit 2; }; \
	done
	@mkdir -p $(CHECKS_BUILD)/selftest
	@awk '$$1 == "G_MF" { $$4 = sprintf("%.2f", $$4 + 0.3); changed = 1 } { print } END { exit !changed }' $(TRUNK_PLAN) \
	  > $(CHECKS_BUILD)/selftest/trunk_plan.rst
	@$(call expect_miss,check-clock-latency-selftest,$(LATENCY_INPUTS) TRUNK_PLAN=$(CHECKS_BUILD)/selftest/trunk_plan.rst \
	  TRUNK_LATENCY=$(CHECKS_BUILD)/selftest/trunk_plan.rst $(OPENROAD) -log $(CHECKS_BUILD)/selftest/clock_latency.log \
	  $(CHECKS_DIR)/clock_latency.tcl,a plan with G_MF 0.3 ns later)

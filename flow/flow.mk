# KATSURA-BF back end through global placement
ifndef LEVELS
include $(dir $(lastword $(MAKEFILE_LIST)))levels.mk
endif
FLOW_DIR        ?= flow
CONSTRAINTS_DIR ?= constraints
THREADS         ?= 4
FLOW_HOME       ?= /opt/orfs/flow
PDK_ROOT        ?= /opt/pdk

# Kit views, read in place
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB     := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_DIR     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACROS       := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

# synth
ABC_DELAY_PS ?= 11000

# floorplan
CORE_UTILIZATION   ?= 45
DIE_ASPECT         ?= 1.5
CORE_MARGIN_X      ?= 10.12
CORE_MARGIN_Y      ?= 10.88
PLACE_SITE         ?= unithd
TAP_CELL_NAME      ?= sky130_fd_sc_hd__tapvpwrvgnd_1
TAP_DISTANCE       ?= 14
MACRO_HALO         ?= 10
INPUT_STAGE_WIDTH  ?= 150
DLINE_CHANNEL      ?= 100
MACRO_CHANNEL      ?= 60
EDGE_CHANNEL       ?= 40
BUS_EDGE_CHANNEL   ?= 60
HORIZONTAL_PIN_LAYER ?= met3
VERTICAL_PIN_LAYER   ?= met2

# pdn
POWER_PITCH        ?= 90
POWER_STRAP_WIDTH  ?= 3.2

# place
SIGNAL_LAYERS      ?= met1-met4
CLOCK_LAYERS       ?= met3-met4
PLACE_DENSITY      ?= 0.35
# longest net that repair leaves unbuffered, from the slew limit with antenna diodes (see the specification)
MAX_WIRE_LENGTH    ?= 400

SYNTH_DIR     := $(BUILD_DIR)/synth
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PDN_DIR       := $(BUILD_DIR)/pdn
PLACE_DIR     := $(BUILD_DIR)/place
MACRO_DIR     := $(BUILD_DIR)/macros
MACRO_LEFS    := $(MACROS:%=$(MACRO_DIR)/%.lef)
MACRO_LIBS    := $(MACROS:%=$(MACRO_DIR)/%.lib)
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v

export DESIGN DOPPLER_HYPS FLOW_DIR CONSTRAINTS_DIR THREADS RTL_FILES
export PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB MACRO_LEFS MACRO_LIBS
export ABC_DELAY_PS CORE_UTILIZATION DIE_ASPECT CORE_MARGIN_X CORE_MARGIN_Y PLACE_SITE TAP_CELL_NAME TAP_DISTANCE
export MACRO_HALO INPUT_STAGE_WIDTH DLINE_CHANNEL MACRO_CHANNEL EDGE_CHANNEL BUS_EDGE_CHANNEL
export HORIZONTAL_PIN_LAYER VERTICAL_PIN_LAYER POWER_PITCH POWER_STRAP_WIDTH SIGNAL_LAYERS CLOCK_LAYERS PLACE_DENSITY MAX_WIRE_LENGTH
export SYNTH_DIR FLOORPLAN_DIR PDN_DIR PLACE_DIR SYNTH_NETLIST

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
timed     = /usr/bin/time -a -o $(@D)/runtime.txt -f "$(1): %e s, %M kB peak"

.PHONY: synth floorplan pdn global-place place FORCE
.DELETE_ON_ERROR:
synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/units.rpt
floorplan: $(FLOORPLAN_DIR)/$(DESIGN).odb
pdn: $(PDN_DIR)/$(DESIGN).odb
global-place: $(PLACE_DIR)/global.odb
place: $(PLACE_DIR)/$(DESIGN).odb

# A stage reruns when the contents of its inputs or its settings change, not their dates.
define record_inputs
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run-time macro views: no 0.04 ns slew limit on the address pins, and a gate area on every input for the antenna check
$(MACRO_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(MACRO_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(SYNTH_DIR)/inputs.md5: $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/synth_flat.tcl $(SLOW_LIB) $(MACRO_LIBS) FORCE
	$(call record_inputs,$(DOPPLER_HYPS) $(ABC_DELAY_PS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@rm -f $(@D)/runtime.txt
	$(call timed,synth) yosys -q -l $(SYNTH_DIR)/synth.log -c $(FLOW_DIR)/synth.tcl

# The unit report is a second synthesis that no stage reads, so it stays off the path to placement. It repeats
# the flat run first because the per-unit counts depend on the state that run leaves in Yosys.
$(SYNTH_DIR)/units.rpt: $(SYNTH_NETLIST) $(FLOW_DIR)/synth_units.tcl
	$(call timed,units) yosys -q -l $(SYNTH_DIR)/synth_units.log -c $(FLOW_DIR)/synth_units.tcl

# Each level's outline is fixed: katsura_bf's is the specification's (Outline section), the derivative's
# DERIVATIVE_DIE. The floorplan builds that outline and fails unless the cells, taps and macros fill
# CORE_UTILIZATION of its core within half a point; computed from the cell area, the die had grown
# past katsura_bf's die-area goal by one track step when the register port gained 80 registers.
OUTLINE_katsura_bf    := 2733.78 1822.52
OUTLINE_katsura_bf_h4 := $(DERIVATIVE_DIE)
DIE_OUTLINE = $(or $(OUTLINE_$(LEVEL)),$(error no outline for $(LEVEL)))
export DIE_OUTLINE

$(FLOORPLAN_DIR)/inputs.md5: $(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan.tcl $(TECH_LEF) $(CELL_LEF) \
  $(MACRO_LEFS) $(MACRO_LIBS) FORCE
	$(call record_inputs,$(DIE_OUTLINE) $(CORE_UTILIZATION) $(DIE_ASPECT) $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(MACRO_HALO) \
	  $(INPUT_STAGE_WIDTH) $(DLINE_CHANNEL) $(MACRO_CHANNEL) $(EDGE_CHANNEL) $(BUS_EDGE_CHANNEL) \
	  $(HORIZONTAL_PIN_LAYER) $(VERTICAL_PIN_LAYER))

$(FLOORPLAN_DIR)/$(DESIGN).odb: $(FLOORPLAN_DIR)/inputs.md5
	@rm -f $(@D)/runtime.txt
	$(call timed,floorplan) $(OPENROAD) -log $(FLOORPLAN_DIR)/floorplan.log $(FLOW_DIR)/floorplan.tcl

$(PDN_DIR)/inputs.md5: $(FLOORPLAN_DIR)/$(DESIGN).odb $(FLOW_DIR)/pdn.tcl $(TECH_LEF) $(MACRO_LEFS) FORCE
	$(call record_inputs,$(POWER_PITCH) $(POWER_STRAP_WIDTH))

$(PDN_DIR)/$(DESIGN).odb: $(PDN_DIR)/inputs.md5
	@rm -f $(@D)/runtime.txt
	$(call timed,pdn) $(OPENROAD) -log $(PDN_DIR)/pdn.log $(FLOW_DIR)/pdn.tcl

$(PLACE_DIR)/global.md5: $(PDN_DIR)/$(DESIGN).odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/read_sdc.tcl \
  $(CONSTRAINTS_DIR)/func.sdc $(SLOW_LIB) $(MACRO_LIBS) FORCE
	$(call record_inputs,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(PLACE_DENSITY) $(MACRO_HALO))

$(PLACE_DIR)/global.odb: $(PLACE_DIR)/global.md5
	@rm -f $(@D)/runtime.txt
	MODE=func $(call timed,global place) $(OPENROAD) -log $(PLACE_DIR)/global_place.log $(FLOW_DIR)/global_place.tcl

$(PLACE_DIR)/inputs.md5: $(PLACE_DIR)/global.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/read_sdc.tcl $(FLOW_DIR)/timing.tcl \
  $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/scan_shift.sdc $(SLOW_LIB) $(MACRO_LIBS) FORCE
	$(call record_inputs,$(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(MAX_WIRE_LENGTH))

$(PLACE_DIR)/$(DESIGN).odb: $(PLACE_DIR)/inputs.md5
	@sed -i '/^\(place\|timing\)/d' $(@D)/runtime.txt 2>/dev/null || true
	MODE=func QT_QPA_PLATFORM=offscreen $(call timed,place) $(OPENROAD) -log $(PLACE_DIR)/place.log $(FLOW_DIR)/place.tcl
	status=0; \
	for mode in func scan_shift; do \
	  MODE=$$mode TIMING_DB=$@ $(call timed,timing $$mode) $(OPENROAD) -log $(PLACE_DIR)/timing.$$mode.log $(FLOW_DIR)/timing.tcl & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	exit $$status

# Floorplan and scan targets on the placed design, against the level's own outline (OUTLINE_*, above)
FLOORPLAN_ARGS         = --design $(DESIGN) --die $(or $(OUTLINE_$(LEVEL)),$(error no outline for $(LEVEL)))

# The checks read what the flow has built and start no stage of it.
# CI judges the globally placed design and make signoff the repaired one, with the same outline, macros, pins and rows.
PLACED_DEF ?= $(PLACE_DIR)/$(DESIGN).def

.PHONY: check-floorplan check-floorplan-selftest check-power-grid check-power-grid-selftest
check-floorplan:
	@test -f $(PLACED_DEF) || \
	  { echo "check-floorplan at $(LEVEL): cannot run, $(PLACED_DEF) is missing: FAIL"; exit 2; }
	python3 $(FLOW_DIR)/check_floorplan.py $(PLACED_DEF) $(FLOW_DIR)/flow.mk $(CELL_LEF) $(MACRO_LEFS) \
	  $(FLOORPLAN_ARGS)

# The placed design with clk_core moved 20 um east of the middle of the north edge
check-floorplan-selftest:
	@test -f $(PLACED_DEF) || \
	  { echo "check-floorplan-selftest at $(LEVEL): cannot run, $(PLACED_DEF) is missing: FAIL"; exit 2; }
	@mkdir -p $(CHECKS_BUILD)/selftest
	@awk '$$1 == "-" && $$2 == "clk_core" && $$3 == "+" { inside = 1 } \
	  inside && $$1 == "+" && ($$2 == "FIXED" || $$2 == "PLACED") { $$4 += 20000; inside = 0; changed = 1 } \
	  { print } END { exit !changed }' $(PLACED_DEF) > $(CHECKS_BUILD)/selftest/clock_pin_moved.def
	@$(call expect_miss,check-floorplan-selftest,python3 $(FLOW_DIR)/check_floorplan.py \
	  $(CHECKS_BUILD)/selftest/clock_pin_moved.def $(FLOW_DIR)/flow.mk $(CELL_LEF) $(MACRO_LEFS) $(FLOORPLAN_ARGS),a placed design with clk_core off the middle)

# met5 supply shapes of the power grid and of the final block on the chip grid
check-power-grid:
	@for stage in $(PDN_DIR) $(FINAL_DIR); do \
	  test -f $$stage/$(DESIGN).def || { echo "check-power-grid at $(LEVEL): $$stage/$(DESIGN).def is missing: FAIL"; exit 2; }; \
	  echo "$$stage/$(DESIGN).def"; \
	  python3 $(FLOW_DIR)/check_floorplan.py --grid-only $$stage/$(DESIGN).def $(FLOW_DIR)/flow.mk --design $(DESIGN) || exit $$?; \
	done

# The power grid with its VSS strap at 45 um moved 1 um north
check-power-grid-selftest:
	@test -f $(PDN_DIR)/$(DESIGN).def || \
	  { echo "check-power-grid-selftest at $(LEVEL): cannot run, $(PDN_DIR)/$(DESIGN).def is missing: FAIL"; exit 2; }
	@mkdir -p $(CHECKS_BUILD)/selftest
	@awk '/(ROUTED|NEW) met5 [0-9]+ \+ SHAPE STRIPE \( 0 45000 \)/ && !changed { gsub(/ 45000 /, " 46000 "); changed = 1 } \
	  { print } END { exit !changed }' $(PDN_DIR)/$(DESIGN).def > $(CHECKS_BUILD)/selftest/strap_moved.def
	@$(call expect_miss,check-power-grid-selftest,python3 $(FLOW_DIR)/check_floorplan.py --grid-only \
	  $(CHECKS_BUILD)/selftest/strap_moved.def $(FLOW_DIR)/flow.mk --design $(DESIGN),a power grid with one strap moved)

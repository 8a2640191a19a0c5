# Checks of our own beside signoff, on a gate netlist of the level LEVEL (NETLIST, and SPEF for a routed one)

SPEF ?=
CHAINS ?= $(BUILD_DIR)/scan/chains.txt
CHECKS_BUILD ?= $(BUILD_DIR)/checks
BUSY_PERIODS ?= 2
PYTHON ?= python3
CHECK_LEVEL = --level $(LEVEL)

.PHONY: check-four-state check-idle-power check-stop-restart check-scan-shift
.PHONY: check-four-state-selftest check-idle-power-selftest check-stop-restart-selftest check-scan-shift-selftest

# Default netlists: the level's synthesized one, and its final one for scan shift
check-four-state check-idle-power check-stop-restart: NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
check-four-state-selftest check-idle-power-selftest check-stop-restart-selftest: NETLIST ?= $(BUILD_DIR)/synth/$(DESIGN).v
check-scan-shift check-scan-shift-selftest: NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v

check-four-state:
	@$(PYTHON) checks/four_state.py $(CHECK_LEVEL) --netlist $(NETLIST) --build $(CHECKS_BUILD)/four_state

check-idle-power:
	@$(PYTHON) checks/idle_power.py $(CHECK_LEVEL) --netlist $(NETLIST) $(if $(SPEF),--spef $(SPEF)) \
	  --busy-periods $(BUSY_PERIODS) --build $(CHECKS_BUILD)/gate

check-stop-restart:
	@$(PYTHON) checks/stop_restart.py $(CHECK_LEVEL) --netlist $(NETLIST) --build $(CHECKS_BUILD)/gate

# On a stitched netlist, from scan stitching onwards
check-scan-shift:
	@$(PYTHON) checks/scan_shift.py $(CHECK_LEVEL) --netlist $(NETLIST) --chains $(CHAINS) \
	  --build $(CHECKS_BUILD)/scan_shift

# Each check once on a bad input: it must report a miss (exit 1), not pass and not fail to run.
define expect_miss
	status=0; $(2) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(1) at $(LEVEL): the check failed on $(3), as it must: PASS"; \
	else echo "$(1) at $(LEVEL): the check gave exit $$status on $(3), not the expected miss: FAIL"; exit 1; fi
endef

define need_input
	test -f $(2) || { echo "$(1) at $(LEVEL): cannot run, $(2) is missing: FAIL"; exit 2; }
endef

# A netlist whose flops never reset
check-four-state-selftest:
	@$(call need_input,check-four-state-selftest,$(NETLIST))
	@mkdir -p $(CHECKS_BUILD)/selftest
	@sed -e "s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" -e "s/\.SET_B([^)]*)/.SET_B(1'b1)/" $(NETLIST) \
	  > $(CHECKS_BUILD)/selftest/no_reset.v
	@$(call expect_miss,check-four-state-selftest,$(PYTHON) checks/four_state.py $(CHECK_LEVEL) \
	  --netlist $(CHECKS_BUILD)/selftest/no_reset.v --build $(CHECKS_BUILD)/selftest/four_state,a netlist without resets)

# Full load measured as if it were the idle window
check-idle-power-selftest:
	@$(call need_input,check-idle-power-selftest,$(NETLIST))
	@$(call expect_miss,check-idle-power-selftest,$(PYTHON) checks/idle_power.py $(CHECK_LEVEL) --netlist $(NETLIST) \
	  $(if $(SPEF),--spef $(SPEF)) --busy-periods $(BUSY_PERIODS) --build $(CHECKS_BUILD)/gate --idle-window busy,full load taken as idle)

# G_IN, whose clock keeps running through a stall, in place of G_MF
check-stop-restart-selftest:
	@$(call need_input,check-stop-restart-selftest,$(NETLIST))
	@$(call expect_miss,check-stop-restart-selftest,$(PYTHON) checks/stop_restart.py $(CHECK_LEVEL) --netlist $(NETLIST) \
	  --build $(CHECKS_BUILD)/gate --watch-gate in,the G_IN clock)

# SCD tied low mid chain 3, then chain 3 listed a flop short with its last flop put at the head of chain 4
check-scan-shift-selftest:
	@$(call need_input,check-scan-shift-selftest,$(NETLIST))
	@$(call need_input,check-scan-shift-selftest,$(CHAINS))
	@$(call expect_miss,check-scan-shift-selftest,$(PYTHON) checks/scan_shift.py $(CHECK_LEVEL) --netlist $(NETLIST) \
	  --chains $(CHAINS) --build $(CHECKS_BUILD)/scan_shift_tied --tie-scan-data 3,a netlist with SCD tied mid chain 3)
	@mkdir -p $(CHECKS_BUILD)/selftest
	@awk '/^chain 3 /{ $$4-- } /^chain 4 /{ $$4++; print; print held; held = ""; next } \
	  { if (held != "") print held; held = $$0 } END { if (held != "") print held }' $(CHAINS) > $(CHECKS_BUILD)/selftest/short_chain.txt
	@$(call expect_miss,check-scan-shift-selftest,$(PYTHON) checks/scan_shift.py $(CHECK_LEVEL) --netlist $(NETLIST) \
	  --chains $(CHECKS_BUILD)/selftest/short_chain.txt --build $(CHECKS_BUILD)/scan_shift,a chain list with chain 3 a flop short)

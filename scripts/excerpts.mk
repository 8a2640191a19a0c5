# Worst-path excerpts and edge-channel IR drop of the level's sign-off run, for its record in runs/

EXCERPTS_RUN ?= build/signoff/$(LEVEL)
EXCERPTS_OUT ?= build/signoff/$(LEVEL).paths
EXCERPTS_JOBS ?= 4
PYTHON ?= python3

.PHONY: path-excerpts path-excerpts-selftest channel-drop channel-drop-selftest

path-excerpts:
	@$(PYTHON) scripts/path_excerpts.py --level $(LEVEL) --run $(EXCERPTS_RUN) --out $(EXCERPTS_OUT) --jobs $(EXCERPTS_JOBS)

# The run's func setup report at ss cut off inside its second path, in a copy whose other files are links.
# The excerpts must then not be written (exit 1).
path-excerpts-selftest:
	@test -f $(EXCERPTS_RUN)/timing/func/ss_100C_1v60/setup.rpt || \
	  { echo "path-excerpts-selftest at $(LEVEL): cannot run, $(EXCERPTS_RUN) has no func setup report at ss: FAIL"; exit 2; }
	@rm -rf $(EXCERPTS_OUT)/selftest
	@mkdir -p $(EXCERPTS_OUT)/selftest
	@cp -rs $(abspath $(EXCERPTS_RUN))/timing $(EXCERPTS_OUT)/selftest/timing
	@rm $(EXCERPTS_OUT)/selftest/timing/func/ss_100C_1v60/setup.rpt
	@head -n 100 $(EXCERPTS_RUN)/timing/func/ss_100C_1v60/setup.rpt > $(EXCERPTS_OUT)/selftest/timing/func/ss_100C_1v60/setup.rpt
	@ln -s $(abspath $(EXCERPTS_RUN))/layout $(abspath $(EXCERPTS_RUN))/parasitics $(abspath $(EXCERPTS_RUN))/report.json \
	  $(EXCERPTS_OUT)/selftest/
	@status=0; $(PYTHON) scripts/path_excerpts.py --level $(LEVEL) --run $(EXCERPTS_OUT)/selftest \
	  --out $(EXCERPTS_OUT)/selftest/out --jobs 1 || status=$$?; \
	if [ $$status -eq 1 ] && [ ! -e $(EXCERPTS_OUT)/selftest/out/excerpts.txt ]; then \
	  echo "path-excerpts-selftest at $(LEVEL): no excerpts from a cut setup report, as it must be: PASS"; \
	else echo "path-excerpts-selftest at $(LEVEL): exit $$status on a cut setup report: FAIL"; exit 1; fi

# Worst IR drop in the edge channels under the south and over the north macro rows, from the run's IR analysis
CHANNEL_DROP_ARGS = $(FINAL_DIR)/$(DESIGN).def $(1) $(MACRO_LEFS) --design $(DESIGN)

channel-drop:
	@mkdir -p $(EXCERPTS_OUT)
	@$(PYTHON) scripts/channel_drop.py $(call CHANNEL_DROP_ARGS,$(EXCERPTS_RUN)/ir) > $(EXCERPTS_OUT)/channel_drop.txt; \
	  status=$$?; cat $(EXCERPTS_OUT)/channel_drop.txt; exit $$status

# The run's IR analysis with one cell of the south channel 3.5% down on VDD
channel-drop-selftest:
	@test -f $(EXCERPTS_RUN)/ir/VDD.voltage.csv || \
	  { echo "channel-drop-selftest at $(LEVEL): cannot run, $(EXCERPTS_RUN) has no IR analysis: FAIL"; exit 2; }
	@rm -rf $(EXCERPTS_OUT)/selftest_ir
	@mkdir -p $(EXCERPTS_OUT)/selftest_ir
	@ln -s $(abspath $(EXCERPTS_RUN))/ir/VSS.voltage.csv $(EXCERPTS_OUT)/selftest_ir/
	@$(PYTHON) scripts/channel_drop.py $(call CHANNEL_DROP_ARGS,$(EXCERPTS_RUN)/ir) | \
	  awk '/^south VDD: worst drop/ { print $$(NF - 2) }' > $(EXCERPTS_OUT)/selftest_ir/south_cell.txt
	@awk -F, -v OFS=, 'NR == FNR { cell = $$1; next } \
	  FNR > 1 && $$1 == cell && !changed { $$6 = sprintf("%.6f", 1.8 * (1 - 0.035)); changed = 1 } \
	  { print } END { exit !changed }' $(EXCERPTS_OUT)/selftest_ir/south_cell.txt $(EXCERPTS_RUN)/ir/VDD.voltage.csv \
	  > $(EXCERPTS_OUT)/selftest_ir/VDD.voltage.csv
	@$(call expect_miss,channel-drop-selftest,$(PYTHON) scripts/channel_drop.py \
	  $(call CHANNEL_DROP_ARGS,$(EXCERPTS_OUT)/selftest_ir),an IR analysis with one south channel cell 3.5% down)

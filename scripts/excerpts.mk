# Worst-path excerpts of a sign-off run, for its record in runs/

EXCERPTS_RUN ?= build/signoff/katsura_bf
EXCERPTS_OUT ?= build/signoff/paths
EXCERPTS_JOBS ?= 4
PYTHON ?= python3

.PHONY: path-excerpts path-excerpts-selftest

path-excerpts:
	@$(PYTHON) scripts/path_excerpts.py --run $(EXCERPTS_RUN) --out $(EXCERPTS_OUT) --jobs $(EXCERPTS_JOBS)

# The run's func setup report at ss cut off inside its second path, in a copy whose other files are links.
# The excerpts must then not be written (exit 1).
path-excerpts-selftest:
	@test -f $(EXCERPTS_RUN)/timing/func/ss_100C_1v60/setup.rpt || \
	  { echo "path-excerpts-selftest: cannot run, $(EXCERPTS_RUN) has no func setup report at ss: FAIL"; exit 2; }
	@rm -rf $(EXCERPTS_OUT)/selftest
	@mkdir -p $(EXCERPTS_OUT)/selftest
	@cp -rs $(abspath $(EXCERPTS_RUN))/timing $(EXCERPTS_OUT)/selftest/timing
	@rm $(EXCERPTS_OUT)/selftest/timing/func/ss_100C_1v60/setup.rpt
	@head -n 100 $(EXCERPTS_RUN)/timing/func/ss_100C_1v60/setup.rpt > $(EXCERPTS_OUT)/selftest/timing/func/ss_100C_1v60/setup.rpt
	@ln -s $(abspath $(EXCERPTS_RUN))/layout $(abspath $(EXCERPTS_RUN))/parasitics $(EXCERPTS_OUT)/selftest/
	@status=0; $(PYTHON) scripts/path_excerpts.py --run $(EXCERPTS_OUT)/selftest --out $(EXCERPTS_OUT)/selftest/out \
	  --jobs 1 || status=$$?; \
	if [ $$status -eq 1 ] && [ ! -e $(EXCERPTS_OUT)/selftest/out/excerpts.txt ]; then \
	  echo "path-excerpts-selftest: no excerpts from a cut setup report, as it must be: PASS"; \
	else echo "path-excerpts-selftest: exit $$status on a cut setup report: FAIL"; exit 1; fi

# Worst IR drop in the edge channels under the south and over the north macro rows, from the run's IR analysis
.PHONY: channel-drop
channel-drop:
	@mkdir -p $(EXCERPTS_OUT)
	@$(PYTHON) scripts/channel_drop.py build/final/katsura_bf.def $(EXCERPTS_RUN)/ir $(wildcard build/macros/*.lef) \
	  > $(EXCERPTS_OUT)/channel_drop.txt; status=$$?; cat $(EXCERPTS_OUT)/channel_drop.txt; exit $$status

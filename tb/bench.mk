# Top-level testbench of the level LEVEL: bench, bench-<test>, and bench-random from random flop and memory contents

PDK_ROOT ?= /opt/pdk
PYTHON ?= python3
VERILATOR ?= verilator
BENCH_DIR ?= $(BUILD_DIR)/bench
BENCH_PERIOD_NS ?= 12.5
BENCH_SEED ?= 1

# Kit cell models need FUNCTIONAL for the zero-delay views; the SRAM models carry no timescale.
BENCH_CELL_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
BENCH_MODELS := $(BENCH_CELL_DIR)/primitives.v \
                $(BENCH_CELL_DIR)/sky130_fd_sc_hd.v \
                $(BENCH_SRAM_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.v \
                $(BENCH_SRAM_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Sources, runs and bench defines (the level's top, KATSURA_TOP) as the level's design description gives them
bench_field = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
BENCH_SOURCES := $(call bench_field,*(d["files"] + d["bench"]["files"]))
BENCH_TESTS := $(call bench_field,*[entry.split()[0][len("+test="):] for entry in d["bench"]["plusargs"]])
BENCH_DEFINES := $(call bench_field,*["-D%s=%s" % item for item in d["bench"]["defines"].items()])
ifeq ($(filter -DKATSURA_TOP=%,$(BENCH_DEFINES)),)
$(error the bench table of $(DESIGN_JSON) gives no KATSURA_TOP define)
endif

# RTL_PROBES binds the bench's range tag probes into the RTL, which only these builds may do.
BENCH_FLAGS := --binary --timing -j 4 --top-module katsura_bf_tb --timescale 1ns/1ps $(BENCH_DEFINES) \
               -DFUNCTIONAL -DUNIT_DELAY= -DRTL_PROBES -Wno-fatal -Wno-lint -Wno-style

BENCH_SIM := $(BENCH_DIR)/obj/katsura_bf_tb
BENCH_RANDOM_SIM := $(BENCH_DIR)/random/katsura_bf_tb

.PHONY: bench bench-build bench-random $(addprefix bench-,$(BENCH_TESTS))

bench-build: $(BENCH_SIM)

$(BENCH_SIM): $(BENCH_SOURCES) $(DESIGN_JSON) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) -Mdir $(BENCH_DIR)/obj -o katsura_bf_tb \
	    $(BENCH_SOURCES) $(BENCH_MODELS) > $(BENCH_DIR)/build.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

$(BENCH_RANDOM_SIM): $(BENCH_SOURCES) $(DESIGN_JSON) tb/bench.mk
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_FLAGS) --x-assign unique --x-initial unique -Mdir $(BENCH_DIR)/random -o katsura_bf_tb \
	    $(BENCH_SOURCES) $(BENCH_MODELS) > $(BENCH_DIR)/build_random.log 2>&1 \
	    || { tail -40 $(BENCH_DIR)/build_random.log; exit 1; }

# A run passes when its last line before the simulator's report is BENCH PASS.
define bench_run
	@start=$$(date +%s.%N); \
	$(1) +test=$(2) $(3) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$(2)$(4).log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(BENCH_DIR)/$(2)$(4).log | tail -1); \
	printf '%-14s %6.2f s  %s\n' $(2) $$(echo "$$end - $$start" | bc) "$$last"; \
	test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/$(2)$(4).log
endef

$(addprefix bench-,$(BENCH_TESTS)): bench-%: $(BENCH_SIM)
	$(call bench_run,$(BENCH_SIM),$*,,)

bench: $(BENCH_SIM)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	    $(MAKE) --no-print-directory bench-$$test || failed=1; \
	done; \
	test $$failed = 0

bench-random: $(BENCH_RANDOM_SIM)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	    $(MAKE) --no-print-directory bench-random-$$test || failed=1; \
	done; \
	test $$failed = 0

bench-random-%: $(BENCH_RANDOM_SIM)
	$(call bench_run,$(BENCH_RANDOM_SIM),$*,+verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED),_random)

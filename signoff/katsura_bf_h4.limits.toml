# KATSURA-BF derivative at four Doppler hypotheses (katsura_bf_h4): the specification's targets, at ss 1.60 V 100 C with hold also at ff
kind = "block"
kit = "sky130hd"

# planned size about 37,000 cells at four hypotheses; twice that, since synthesis settings alone move the count by half
cells = 74000

[timing]

[[timing.clock]]
name = "clk_core"
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]
modes = ["func"]

[[timing.clock]]
name = "clk_cfg"
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]
modes = ["func"]

[[timing.clock]]
name = "clk_scan"
period_ns = 40.0
uncertainty_ns = [0.05, 0.375]
modes = ["scan_shift"]

# element input, west edge, 45%
[[timing.port]]
name = "in_*"
input_ns = [0.0, 5.6]
modes = ["func"]

# detection output and ready, east edge, 65% each
[[timing.port]]
name = "det_*"
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]
modes = ["func"]

# register port, south edge, on clk_cfg
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
modes = ["func"]

[limits]
ir_drop_pct = 3

# signals on met1 to met4, met5 for the power straps
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# IR drop assumes 5 mW in each SRAM macro
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# throughput, from the bench's workload run (FIGURE busy_cycles, FIGURE cycles_per_record)
[[goal]]
figure = "bench_busy_cycles"
max = 1024

[[goal]]
figure = "bench_cycles_per_record"
max = 20.0

# outline at RTL freeze at four hypotheses: the 3:2 die that 45% starting utilization gives, 2,753.10 x 1,835.40 um
[[goal]]
figure = "die_area_um2"
max = 5054000

# KATSURA-BF sign-off configuration; the targets are in the included limits file
include = "signoff/katsura_bf.limits.toml"
design = "design.json"
patience = 4

# final = build/katsura_bf/cts (signoff run ... -D final=build/katsura_bf/cts) reads an earlier stage's database while working
[vars]
final = "build/katsura_bf/final"

[files]
synth = "build/katsura_bf/synth/katsura_bf.v"
odb = "$final/katsura_bf.odb"
gds = "$final/katsura_bf.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# drivers and loads of the plan: a buf_2 on every input, 10 fF on outputs, 30 fF on det_* across the die
[[timing.port]]
name = "det_*"
load_ff = 30

# scan chain ports in func, where they carry no function: half a clk_core period, and half a clk_cfg period on chain 8
[[timing.port]]
name = "scan_in[8]"
input_ns = [0.0, 25.0]
modes = ["func"]

[[timing.port]]
name = "scan_out[8]"
output_ns = [0.0, 25.0]
modes = ["func"]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 6.25]
modes = ["func"]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 6.25]
modes = ["func"]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# scan shift: every port gets 40% of the clk_scan period on each side
[[timing.port]]
name = "*"
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
modes = ["scan_shift"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# register port request and acknowledge levels
[[crossing]]
scheme = "synchroniser"
from = ["req_level", "ack_level"]
reason = "four-phase handshake levels, each through a two-flop synchronizer"

# register port's synchronized core-in-reset flag back to the core (reset_level), named by its net
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.core_up_sync"]
reason = "the clk_cfg side's synchronized core-in-reset flag is a level that the core reads through a two-flop synchronizer"

# register port fields and reply, held while the handshake level is up
[[crossing]]
scheme = "qualified"
from = ["req_write", "req_addr", "req_wdata", "reply_rdata", "reply_error"]
reason = "request fields and reply data are held until the synchronized level that qualifies them has been seen"

# core reset into the register port's core-in-reset flag
[[crossing]]
scheme = "reset"
from = ["u_rst_core_sync.stage2_q"]
modes = ["func"]
reason = "the core reset sets the clk_cfg flag asynchronously and its release passes two clk_cfg flops"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "external resets, asserted asynchronously and released through reset synchronizers"

# The SRAM views limit address and write-mask slew to 0.04 ns, which no cell meets; the SDC's 1.5 ns holds them.
[[timing.macro_pin]]
name = ["u_*.u_macro/addr0*", "u_*.u_macro/addr1*", "u_*.u_macro/wmask0*"]
reason = "the typical-only SRAM view sets 0.04 ns on the address and mask pins, below any driver's output slew"

# With three or four hypotheses the top bit of the record's hypothesis field is always 0.
[[allow]]
what = "constant_output"
names = ["det_record[21]"]
reason = "det_record[21:19] is the hypothesis index, which stays below 4 at DOPPLER_HYPS = 3 and 4"

# IR drop: the chip grid reaches the block only on met5, so the feed points are both ends of every met5 strap
# (VDD every 90 um from the die's south edge, VSS halfway between), 1 um inside the die.
[power]
sources.VDD = [
  ["met5", 1.0, 90.0],
  ["met5", 2732.78, 90.0],
  ["met5", 1.0, 180.0],
  ["met5", 2732.78, 180.0],
  ["met5", 1.0, 270.0],
  ["met5", 2732.78, 270.0],
  ["met5", 1.0, 360.0],
  ["met5", 2732.78, 360.0],
  ["met5", 1.0, 450.0],
  ["met5", 2732.78, 450.0],
  ["met5", 1.0, 540.0],
  ["met5", 2732.78, 540.0],
  ["met5", 1.0, 630.0],
  ["met5", 2732.78, 630.0],
  ["met5", 1.0, 720.0],
  ["met5", 2732.78, 720.0],
  ["met5", 1.0, 810.0],
  ["met5", 2732.78, 810.0],
  ["met5", 1.0, 900.0],
  ["met5", 2732.78, 900.0],
  ["met5", 1.0, 990.0],
  ["met5", 2732.78, 990.0],
  ["met5", 1.0, 1080.0],
  ["met5", 2732.78, 1080.0],
  ["met5", 1.0, 1170.0],
  ["met5", 2732.78, 1170.0],
  ["met5", 1.0, 1260.0],
  ["met5", 2732.78, 1260.0],
  ["met5", 1.0, 1350.0],
  ["met5", 2732.78, 1350.0],
  ["met5", 1.0, 1440.0],
  ["met5", 2732.78, 1440.0],
  ["met5", 1.0, 1530.0],
  ["met5", 2732.78, 1530.0],
  ["met5", 1.0, 1620.0],
  ["met5", 2732.78, 1620.0],
  ["met5", 1.0, 1710.0],
  ["met5", 2732.78, 1710.0],
  ["met5", 1.0, 1800.0],
  ["met5", 2732.78, 1800.0],
]
sources.VSS = [
  ["met5", 1.0, 45.0],
  ["met5", 2732.78, 45.0],
  ["met5", 1.0, 135.0],
  ["met5", 2732.78, 135.0],
  ["met5", 1.0, 225.0],
  ["met5", 2732.78, 225.0],
  ["met5", 1.0, 315.0],
  ["met5", 2732.78, 315.0],
  ["met5", 1.0, 405.0],
  ["met5", 2732.78, 405.0],
  ["met5", 1.0, 495.0],
  ["met5", 2732.78, 495.0],
  ["met5", 1.0, 585.0],
  ["met5", 2732.78, 585.0],
  ["met5", 1.0, 675.0],
  ["met5", 2732.78, 675.0],
  ["met5", 1.0, 765.0],
  ["met5", 2732.78, 765.0],
  ["met5", 1.0, 855.0],
  ["met5", 2732.78, 855.0],
  ["met5", 1.0, 945.0],
  ["met5", 2732.78, 945.0],
  ["met5", 1.0, 1035.0],
  ["met5", 2732.78, 1035.0],
  ["met5", 1.0, 1125.0],
  ["met5", 2732.78, 1125.0],
  ["met5", 1.0, 1215.0],
  ["met5", 2732.78, 1215.0],
  ["met5", 1.0, 1305.0],
  ["met5", 2732.78, 1305.0],
  ["met5", 1.0, 1395.0],
  ["met5", 2732.78, 1395.0],
  ["met5", 1.0, 1485.0],
  ["met5", 2732.78, 1485.0],
  ["met5", 1.0, 1575.0],
  ["met5", 2732.78, 1575.0],
  ["met5", 1.0, 1665.0],
  ["met5", 2732.78, 1665.0],
  ["met5", 1.0, 1755.0],
  ["met5", 2732.78, 1755.0],
]

# scan flops are swapped in at the floorplan and stitched after placement, so the synthesized netlist has none
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops replace every flop at the floorplan and are stitched into chains after placement"

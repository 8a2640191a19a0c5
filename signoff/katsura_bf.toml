# KATSURA-BF sign-off configuration; the targets are in the included limits file
include = "signoff/katsura_bf.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/katsura_bf.v"
odb = "build/final/katsura_bf.odb"
gds = "build/final/katsura_bf.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# drivers and loads of the plan: a buf_2 on every input, 10 fF on outputs, 30 fF on det_* across the die
[[timing.port]]
name = "det_*"
load_ff = 30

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
from = ["u_cfg.req_level_q", "u_regs.ack_level_q"]
reason = "four-phase handshake levels, each through a two-flop synchronizer"

# register port fields and reply, held while the handshake level is up
[[crossing]]
scheme = "qualified"
from = ["u_cfg.hold_*", "u_regs.reply_*"]
reason = "request fields and reply data are held until the synchronized level that qualifies them has been seen"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "external resets, asserted asynchronously and released through reset synchronizers"

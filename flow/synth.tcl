# KATSURA-BF synthesis for sky130hd at ss, 100 C, 1.60 V
yosys -import
source $::env(FLOW_DIR)/synth_flat.tcl

tee -q -o $out_dir/stat.rpt stat -liberty $slow_lib
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v

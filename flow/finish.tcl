# KATSURA-BF fill, final views and parasitics
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(FINISH_INPUT)
set block [ord::get_db_block]
set out $::env(FINAL_DIR)/$::env(DESIGN)

# Fill
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
check_placement

# Views, written before extraction, which drops the router's patches
write_db $out.odb
write_def $out.def
write_verilog $out.v

# Parasitics at ss
extract_parasitics -ext_model_file $::env(RC_MAX)
write_spef $out.spef

# Timing at ss on the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
report_checks -path_delay max -group_path_count 5 -format end > $out.func.ss.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $out.func.ss.rpt
puts [format "func at ss, extracted: worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
source $::env(FLOW_DIR)/net_report.tcl
report_macro_nets "Final, extracted at ss"
report_clock_diodes "Final"

save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out.png

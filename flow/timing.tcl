# Timing of a placed or routed database in one mode at ss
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
read_db $::env(TIMING_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source $::env(FLOW_DIR)/read_sdc.tcl
estimate_parasitics -placement

set out [file rootname $::env(TIMING_DB)].$::env(MODE)
report_checks -path_delay max -group_path_count 20 -format end > $out.endpoints.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
  > $out.paths.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 > $out.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out.electrical.rpt

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set summary [open $out.summary.rpt w]
puts $summary [format "%s at ss: worst setup slack %.3f ns, TNS %.3f ns, worst hold slack %.3f ns (clocks ideal)" \
  $::env(MODE) $setup [sta::total_negative_slack -max] $hold]
close $summary
puts [format "%s: worst setup slack %.3f ns" $::env(MODE) $setup]

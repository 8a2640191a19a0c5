# KATSURA-BF ECO on the routed block: antenna repair by diodes, then incremental detailed routing
set_thread_count $::env(ROUTE_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
set out $::env(ECO_DIR)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Antennas
# Some long nets still break the ratio after the router's last iteration. Each round puts diodes beside the
# gates and routes the touched nets again. Nothing else may move, since every other wire is final.
for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $out/antenna.$round.rpt]
  puts "Antenna round $round: $violations nets"
  if {$violations == 0} {
    break
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement
  detailed_route -output_drc $out/route_drc.$round.rpt -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
}
check_antennas -report_file $out/antenna.rpt

write_db $out/$::env(DESIGN).odb

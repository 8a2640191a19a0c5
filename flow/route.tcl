# KATSURA-BF detailed routing
set_thread_count $::env(ROUTE_THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(ROUTE_INPUT)
set out $::env(ROUTE_DIR)

# The global router's guides are read back from the database, and signals stay below the met5 straps.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $out/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $::env(DRT_END_ITERATION) \
  -verbose 1
check_antennas -report_file $out/antenna.rpt

write_db $out/$::env(DESIGN).odb

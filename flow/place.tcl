# KATSURA-BF electrical repair after global placement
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
read_db $::env(PLACE_DIR)/global.odb
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__*edf*
  */sky130_fd_sc_hd__clkdlybuf*
  */sky130_fd_sc_hd__and2_0}]

# Constraints
source $::env(FLOW_DIR)/read_sdc.tcl
# Scan controls stay free for repair, as in global placement.
unset_case_analysis [get_ports {scan_mode scan_en}]

# Electrical repair
# Long nets get repeaters here, not only where slew demands them, because global route later hangs antenna
# diodes on every long run and their load broke the slew limit on nets of 0.5 to 0.7 mm (run signoff-b).
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

# East-edge repeaters
# Repair leaves a buf_1 or buf_2 between a det_* register and its port buffer where the register also feeds its
# own enable mux. In run signoff-e such a buf_1 took 0.68 ns of the 4 ns that the output budget leaves, so every
# repeater on these paths becomes a buf_4.
set resized 0
foreach port [get_ports {det_valid det_record[*]}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set stage 0
  while {$stage < 4} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__buf_(\d+)$} $master -> drive]} {
      break
    }
    if {$drive < 4} {
      replace_cell [$inst getName] sky130_fd_sc_hd__buf_4
      incr resized
    }
    set net [[$inst findITerm A] getNet]
    incr stage
  }
}
puts "East-edge repeaters sized up to buf_4: $resized"

set out $::env(PLACE_DIR)/$::env(DESIGN)
write_db $out.odb
write_def $out.def

save_image -resolution 2.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out.png

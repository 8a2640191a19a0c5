# KATSURA-BF global routing, repair on its parasitics and antenna repair
set_thread_count $::env(THREADS)

define_corners ss ff
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ff $::env(FAST_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner ff $lib
}
read_db $::env(GRT_INPUT)
set block [ord::get_db_block]
set out $::env(GRT_DIR)

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__*edf* */sky130_fd_sc_hd__clkdlybuf*
  */sky130_fd_sc_hd__and2_0}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
# Shift paths are timed on the functional tree with both scan controls free, so that they keep their hold repair.
unset_case_analysis [get_ports {scan_mode scan_en}]
# The functional constraints bound the chain outputs but not the chain inputs, which reach a flop each.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_core] -max 6.25 $core_chains
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_chains
set_input_delay {*}[at_mean_arrival clk_cfg] -max 25.0 [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0.0 [get_ports {scan_in[8]}]

proc report_slack {title} {
  puts [format "%s: worst setup slack %.3f ns (ss), TNS %.3f ns, worst hold slack %.3f ns (ff)" $title \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Buffers at the SRAM pins
# An SRAM input has a gate area of only 0.06 um2 and its pin is on met4, so about 80 um of met4 into it breaks the
# antenna ratio. In the first routed runs the diodes that repaired such nets, up to 77 on one net, pushed their
# slew past 1.5 ns at ss. A buffer beside every input pin whose driver is far away keeps that run short. It is a
# buf_8, whose input gate (0.74 um2) is nearly five times that of a buf_2, so the long net in front of it needs
# few diodes or none. A read data pin drives at most 27.6 fF, so one whose net reaches a distant load gets a
# buffer too.
set dbu [$block getDbUnitsPerMicron]
set pin_reach [expr {$::env(SRAM_PIN_REACH) * $dbu}]
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc far_pins {iterm} {
  lassign [pin_center $iterm] x y
  set far 0
  foreach other [[$iterm getNet] getITerms] {
    if {$other eq $iterm || ([$iterm isInputSignal] && ![$other isOutputSignal])} {
      continue
    }
    lassign [[$other getInst] getLocation] other_x other_y
    if {abs($other_x - $x) + abs($other_y - $y) > $::pin_reach} {
      incr far
    }
  }
  return $far
}
set input_buffers 0
set output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [far_pins $iterm] == 0} {
      continue
    }
    set location [lmap value [pin_center $iterm] {expr {double($value) / $dbu}}]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isInputSignal]} {
      incr input_buffers
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pin -location $location \
        -buffer_name sram_input$input_buffers -net_name sram_input${input_buffers}_net
    } else {
      incr output_buffers
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects $pin] -location $location \
        -buffer_name sram_output$output_buffers -net_name sram_output${output_buffers}_net
    }
  }
}
puts "SRAM pin buffers: $input_buffers at inputs, $output_buffers at outputs"
detailed_placement
check_placement

# The clk_cfg root drops the tree's non-default rule. With the mux on its pin at the die's edge, the repair's
# incremental routing stopped on that net with GRT-0183 (heap underflow during 3D maze routing).
[[[$block findInst u_clk_cfg_mux.u_cell] findITerm X] getNet] setNonDefaultRule NULL

# Global route
# Signals stay on met1 to met4 and met5 carries only the power straps. The lower layers are derated harder than
# the stock 0.2, because pin access on met1 and met2 is what slows detailed routing down.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach adjustment $::env(LAYER_ADJUSTMENTS) {
  lassign [split $adjustment :] layer value
  set_global_routing_layer_adjustment $layer $value
}
global_route -guide_file $out/route.guide -congestion_iterations 50 -congestion_report_file $out/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "After global route"

# Repair on global-route parasitics
global_route -start_incremental
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Hold repair keeps the setup margin too. Without it a repair buffer on the register port's weight readback
# became a 1.1 ns delay cell, and that path missed setup by 0.020 ns on the extracted block (run signoff-h).
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

estimate_parasitics -global_routing
report_slack "After repair at global route"
source $::env(FLOW_DIR)/net_report.tcl
report_macro_nets "Before antenna repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Antennas
# The SRAM views carry a gate area on every input, so the nets into the macros are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations $::env(ANTENNA_ITERATIONS) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement
report_slack "After antenna repair"
estimate_parasitics -global_routing
report_macro_nets "After antenna repair"

# Clock branches
# Antenna repair judged these nets on the router's own routes, which the combs replace, so its diodes on them
# are taken off again.
source $::env(FLOW_DIR)/clock_guides.tcl
set grid [$block getGCellGrid]
set blocked [macro_cells $block [$grid getGridX] [$grid getGridY]]
set combed {}
set kept 0
foreach net [branch_clock_nets $block] {
  if {[comb_guides $block $net $blocked]} {
    lappend combed $net
  } else {
    incr kept
  }
}
set freed {}
set kept_diodes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
    continue
  }
  if {[[$inst findITerm DIODE] getNet] in $combed} {
    lappend freed [$inst getName]
    odb::dbInst_destroy $inst
  } else {
    lappend kept_diodes $inst
  }
}
set removed [llength $freed]
# Antenna repair names a new diode after the count of those already placed, so the highest-numbered diodes
# take the freed names. Otherwise the ECO's repair made a name that was taken and crashed (run signoff-j).
set kept_diodes [lsort -command {apply {{a b} {
  regexp {(\d+)$} [$a getName] -> x
  regexp {(\d+)$} [$b getName] -> y
  expr {$y - $x}
}}} $kept_diodes]
foreach name [lsort -dictionary $freed] inst [lrange $kept_diodes 0 [expr {$removed - 1}]] {
  regexp {(\d+)$} $name -> free_index
  regexp {(\d+)$} [$inst getName] -> index
  if {$index > $free_index} {
    $inst rename $name
  }
}
puts "Comb routes on [llength $combed] clock branch nets, $kept kept their routes, $removed diodes taken off"
report_clock_diodes "After the comb routes"

write_db $out/$::env(DESIGN).odb

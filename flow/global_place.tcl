# KATSURA-BF global placement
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
read_db $::env(PDN_DIR)/$::env(DESIGN).odb
set block [ord::get_db_block]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__*edf*
  */sky130_fd_sc_hd__clkdlybuf*
  */sky130_fd_sc_hd__and2_0}]

# Constraints
source $::env(FLOW_DIR)/read_sdc.tcl

# Both scan controls are constant in every mode, so the timer sees no transition on their nets and repair would
# leave the shift enable's thousands of loads unbuffered. Placement and repair see them free.
unset_case_analysis [get_ports {scan_mode scan_en}]

# One tie cell for each constant pin, so that the SRAM write masks are not wired to a single cell across the die
repair_tie_fanout [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]
repair_tie_fanout [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]

# SRAM read capture
# A macro launches its read data on the falling edge, so the registers that take port 0's data have half a
# cycle. Placement left those of u_rep0 by the register port, 1.5 mm from the north row (run signoff-g), so
# each macro's capture registers and the muxes in front of them are fenced in a strip beside its port-0 data
# pins. The register port's read mux then takes the captured word across the die in the full cycle after.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [expr {round(2.72 * $dbu)}]
set strip_depth [expr {6 * $row_height}]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
proc capture_cells {net depth} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    lappend cells $inst
    if {[$master findMTerm CLK] ne "NULL" || $depth == 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[capture_cells [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $cells
}
set fenced 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set cells {}
  set xs {}
  set ys {}
  foreach iterm [$macro getITerms] {
    if {![string match dout0* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    lappend cells {*}[capture_cells [$iterm getNet] 1]
  }
  set cells [lsort -unique $cells]
  if {[llength $cells] == 0} {
    continue
  }
  set macro_box [$macro getBBox]
  set x0 [expr {max([$core xMin], [tcl::mathfunc::min {*}$xs] - $halo)}]
  set x1 [expr {min([$core xMax], [tcl::mathfunc::max {*}$xs] + $halo)}]
  # The strip starts a halo away from the macro edge that carries the pins and keeps to whole rows.
  set pin_y [tcl::mathfunc::min {*}$ys]
  if {abs($pin_y - [$macro_box yMin]) < abs([tcl::mathfunc::max {*}$ys] - [$macro_box yMax])} {
    set y1 [expr {[$core yMin] + (([$macro_box yMin] - $halo - [$core yMin]) / $row_height) * $row_height}]
    set y0 [expr {$y1 - $strip_depth}]
  } else {
    set y0 [expr {[$core yMin] + (([$macro_box yMax] + $halo - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
    set y1 [expr {$y0 + $strip_depth}]
  }
  if {$y0 < [$core yMin] || $y1 > [$core yMax]} {
    error "no room for the capture strip of [$macro getName] between its pins and the core edge"
  }
  set name [string map {.u_macro ""} [$macro getName]]_capture
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  incr fenced [llength $cells]
  puts [format "%s: %d cells in %.1f x %.1f um at (%.1f, %.1f)" $name [llength $cells] \
    [expr {double($x1 - $x0) / $dbu}] [expr {double($y1 - $y0) / $dbu}] [expr {double($x0) / $dbu}] \
    [expr {double($y0) / $dbu}]]
}
if {$fenced == 0} {
  error "no SRAM capture registers found behind any port-0 read data pin"
}

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Weight readback capture
# The register port reads a weight in three steps: the index register selects it through the readback mux, the
# capture registers take the mux's output, and the reply takes the captured word a cycle later. Placement put
# the capture registers by the reply mux, so the index register's path also crossed the die behind the mux: at
# katsura_bf it ended with seven wire buffers after the mux's last gate and +0.023 ns at ss (run signoff-m,
# rerun from the ECO). Each capture register goes onto the gate that drives its D input, so that the crossing
# falls on the capture-to-reply path, which has the whole next cycle.
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_regs.apod_capture_q* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm D] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "[$inst getName]: no driver on its D input"
  }
  $inst setLocation {*}[$driver getLocation]
  incr moved
}
if {$moved == 0} {
  error "no weight readback capture register u_regs.apod_capture_q* found"
}
puts "Weight readback capture registers placed on their D input's driver: $moved"

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight]}]
}
set core [$block getCoreArea]
puts [format "Utilization at global placement %.2f%%" [expr {100.0 * $placed_area / ([$core dx] * double([$core dy]))}]]


set out $::env(PLACE_DIR)/global
write_db $out.odb
write_def $out.def

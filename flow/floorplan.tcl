# KATSURA-BF floorplan: scan flops, outline, macros, pins and taps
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
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN)

# Scan flops first, so that the outline is sized with them
source $::env(FLOW_DIR)/scan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Instance area
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set halo $::env(MACRO_HALO)
set macro_area 0.0
set blocked_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set macro_area [expr {$macro_area + $width * $height}]
  set blocked_area [expr {$blocked_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
}

# Outline
# Taps cover their width in every 28 um of free row, so they are counted as a share of the core less the keep-outs.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_share [expr {[um [$tap_master getWidth]] / (2.0 * $::env(TAP_DISTANCE))}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area - $tap_share * $blocked_area) / ($utilization - $tap_share)}]

# The die is 3:2, its width puts clk_core on a met2 track, and its height lands on the 5 nm grid.
set aspect $::env(DIE_ASPECT)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set b [expr {$aspect * 2 * $margin_y + 2 * $margin_x}]
set c [expr {4 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4 * $aspect * $c)) / (2 * $aspect)}]
set step [expr {round(($aspect * $die_height - 0.46) / 0.92)}]
while {$step % 3 != 1} {
  incr step
}
set sized_width [expr {0.46 + 0.92 * $step}]
set sized_height [expr {$sized_width / $aspect}]
# The level's outline is fixed (DIE_OUTLINE); the size that the cell area alone would give is printed beside it.
lassign $::env(DIE_OUTLINE) die_width die_height
puts [format "Outline %.2f x %.2f um; the cell area at %s%% alone would size %.2f x %.2f um" \
  $die_width $die_height $::env(CORE_UTILIZATION) $sized_width $sized_height]
if {abs($die_width / $die_height - $aspect) > 0.01} {
  error "outline $die_width x $die_height um is not $aspect:1"
}
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# Macro placement
set site_width 0.46
set row_height 2.72
proc find_macro {unit} {
  set found {}
  foreach inst $::macros {
    if {[string match "$unit.*" [$inst getName]] || [string match "*.$unit.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro under $unit, found [llength $found]"
  }
  return [lindex $found 0]
}
proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# A macro closer to the core edge than a tapped row needs sits flush with it.
proc edge_gap {gap} {
  if {$gap - $::halo < 14.0} {
    return 0.0
  }
  return $gap
}

# Positions snap to sites and rows, away from the neighbour that they were measured from.
proc snap {value origin pitch rounding} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$rounding eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$origin + $pitch * $steps}]
}
proc snap_x {x rounding} {
  return [snap $x $::core_x0 $::site_width $rounding]
}
proc snap_y {y rounding} {
  return [snap $y $::core_y0 $::row_height $rounding]
}

proc put_macro {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set halo [expr {round($::halo * $::dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set dline_channel $::env(DLINE_CHANNEL)
set macro_channel $::env(MACRO_CHANNEL)
set bus_gap [edge_gap $::env(BUS_EDGE_CHANNEL)]
set edge_gap [edge_gap $::env(EDGE_CHANNEL)]

# Delay banks stand upright in a west column, read faces paired in the upper channel and write faces in the lower.
lassign [macro_size [find_macro u_dline0]] dline_width dline_height
set column_x [snap_x [expr {$core_x0 + $::env(INPUT_STAGE_WIDTH)}] up]
set column_height [expr {3 * $dline_height + 2 * $dline_channel}]
set column_y [snap_y [expr {($core_y0 + $core_y1 - $column_height) / 2}] down]
foreach unit {u_dline2 u_dline1 u_dline0} orient {FS N FS} {
  put_macro [find_macro $unit] $column_x $column_y $orient
  set column_y [snap_y [expr {$column_y + $dline_height + $dline_channel}] up]
}

# Edge channels
# The channels between the core edge and the north and south macro rows must each be crossed by a met5 strap of
# both nets, or their met4 straps of one net reach no met5 strap and pdngen repairs the channel with an extra met5
# stripe off the chip grid. Each channel is grown until it holds a whole VDD and a whole VSS strap.
set half_pitch [expr {$::env(POWER_PITCH) / 2.0}]
set strap_half [expr {$::env(POWER_STRAP_WIDTH) / 2.0}]
set south_top [expr {(ceil(($core_y0 + $strap_half) / $half_pitch) + 1) * $half_pitch + $strap_half + 0.5}]
set north_bottom [expr {(floor(($core_y1 - $strap_half) / $half_pitch) - 1) * $half_pitch - $strap_half - 0.5}]
set south_y [snap_y [expr {max($core_y0 + $bus_gap, $south_top + $halo)}] up]
set north_y [expr {min($core_y1 - $bus_gap, $north_bottom - $halo)}]

# History and replica macros line the east half, read ports toward the matched-filter band.
lassign [macro_size [find_macro u_hist0]] hist_width hist_height
lassign [macro_size [find_macro u_rep0]] rep_width rep_height
set hist_x [snap_x [expr {$core_x1 - $edge_gap - $hist_width}] down]
set rep_x [snap_x [expr {$hist_x - $macro_channel - $rep_width}] down]
put_macro [find_macro u_hist0] $hist_x [snap_y [expr {$north_y - $hist_height}] down] FS
put_macro [find_macro u_rep0] $rep_x [snap_y [expr {$north_y - $rep_height}] down] FS
put_macro [find_macro u_hist1] $hist_x $south_y N
put_macro [find_macro u_rep1] $rep_x $south_y N
set south_x $rep_x
if {$::env(DOPPLER_HYPS) == 5} {
  set south_x [snap_x [expr {$rep_x - $macro_channel - $rep_width}] down]
  put_macro [find_macro u_rep2] $south_x $south_y N
}

# Geometry table under the delay generator, a macro channel east of the bank column, read port up and load port
# east toward the register port. The channel east of it, in front of the register port's pins, carries the
# register port's bus, the weights and the table load port, and overflowed in global routing when the table stood
# midway (170 um on each side, run signoff-t); the west gap needs no more than any other pair of macros.
set geo [find_macro u_geo]
lassign [macro_size $geo] geo_width
put_macro $geo [snap_x [expr {$column_x + $dline_width + $macro_channel}] up] $south_y FN

# Macro legality: inside the core, on the grid, upright or flipped, and a channel apart
set apart [expr {round($macro_channel * $dbu)}]
set placed {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro $name was not placed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    error "macro $name is turned by 90 degrees ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] + $apart && [$other_box xMin] < [$box xMax] + $apart &&
        [$box yMin] < [$other_box yMax] + $apart && [$other_box yMin] < [$box yMax] + $apart} {
      error "macros $name and [$other getName] are less than a channel apart"
    }
  }
  lappend placed $inst
}

# Rows and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
source $::env(PLATFORM_DIR)/tapcell.tcl

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set tap_area [expr {$tap_area + [um [$tap_master getWidth]] * [um [$tap_master getHeight]]}]
  }
}
set core_size [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set measured [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_size}]
puts [format "Utilization %.2f%% (cells %.0f, taps %.0f, macros %.0f um2 in %.0f um2)" \
  $measured $cell_area $tap_area $macro_area $core_size]
if {abs($measured - $::env(CORE_UTILIZATION)) > 0.5} {
  error "utilization $measured% misses $::env(CORE_UTILIZATION)%"
}

# Pins
proc port_names {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}
proc span {from to} {
  return [format "%.2f-%.2f" $from $to]
}

set middle_x [expr {$die_width / 2}]
place_pin -pin_name clk_core -layer $::env(VERTICAL_PIN_LAYER) -location [list $middle_x [expr {$die_height - 0.5}]] \
  -pin_size {0.28 1.0}
set_io_pin_constraint -region top:[span [expr {$middle_x + 10}] [expr {$middle_x + 60}]] \
  -pin_names [port_names clk_scan rst_core_n]
set_io_pin_constraint -region top:[span [expr {0.15 * $die_width}] [expr {0.45 * $die_width}]] \
  -pin_names [port_names scan_mode scan_en scan_in* scan_out*] -group -order
set_io_pin_constraint -region left:[span [expr {0.35 * $die_height}] [expr {0.65 * $die_height}]] \
  -pin_names [port_names in_valid in_first in_data*] -group -order
set_io_pin_constraint -region right:[span [expr {0.35 * $die_height}] [expr {0.65 * $die_height}]] \
  -pin_names [port_names det_ready det_valid det_record*] -group -order
set_io_pin_constraint -region bottom:[span [expr {0.35 * $die_width}] [expr {0.65 * $die_width}]] \
  -pin_names [port_names cfg_rdata* cfg_error cfg_ack clk_cfg rst_cfg_n cfg_req cfg_write cfg_addr* cfg_wdata*] \
  -group -order
place_pins -hor_layers $::env(HORIZONTAL_PIN_LAYER) -ver_layers $::env(VERTICAL_PIN_LAYER) \
  -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOORPLAN_DIR)/$::env(DESIGN).odb

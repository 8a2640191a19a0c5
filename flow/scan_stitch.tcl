# KATSURA-BF scan chains, stitched in placement order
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
read_db $::env(SCAN_STITCH_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Root clock of a register, through buffers and regional gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return unclocked
    }
    set inst [$driver getInst]
    switch -glob [$inst getName] {
      u_clk_core_mux.* { return clk_core }
      u_clk_cfg_mux.* { return clk_cfg }
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return unclocked
    }
    set net [$input getNet]
  }
  return unclocked
}

proc flop_q {inst} {
  return [[$inst findITerm Q] getNet]
}

# Scan flops by root clock
set flops {clk_core {} clk_cfg {}}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} {
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $flops $root]} {
      error "scan flop [$inst getName] has no clk_core or clk_cfg root ($root)"
    }
    dict lappend flops $root $inst
  }
}

# A synchronizer's first stage is stitched right ahead of the flop that it feeds, so that its output reaches only
# that flop and a chain never ends on it.
proc is_first_stage {inst} {
  return [regexp {\.stage1_q\$} [$inst getName]]
}
proc is_second_stage {inst} {
  return [regexp {\.stage2_q\$} [$inst getName]]
}
proc has_reset {inst} {
  return [expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}]
}
proc follower {inst} {
  set found {}
  foreach iterm [[flop_q $inst] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "synchronizer stage [$inst getName] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

# Units are single flops or synchronizer pairs, each with its place.
proc make_units {insts} {
  set paired {}
  foreach inst $insts {
    if {[is_first_stage $inst]} {
      dict set paired [follower $inst] $inst
    }
  }
  set units {}
  foreach inst $insts {
    if {[dict exists $paired $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set members [list $inst]
    if {[is_first_stage $inst]} {
      lappend members [follower $inst]
    }
    lappend units [list $x $y $members]
  }
  return $units
}

proc unit_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}

# Serpentine order of one strip: down its west half in bands, back up its east half, so both ends stay north.
proc strip_order {units} {
  if {[llength $units] < 2} {
    return $units
  }
  set by_x [lsort -integer -index 0 $units]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {down up} {
    set xs [lmap unit $side {lindex $unit 0}]
    set ys [lmap unit $side {lindex $unit 1}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band [expr {max(10 * $::dbu, sqrt(double($width) * $height / [llength $side]))}]
    set rows {}
    foreach unit $side {
      dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit
    }
    set bands [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set bands [lreverse $bands]
    }
    set east 0
    foreach index $bands {
      set row [lsort -integer -index 0 [dict get $rows $index]]
      if {$east} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set east [expr {!$east}]
    }
  }
  return $order
}

# Equal strips from west to east, cut by flop count
proc split_strips {units count} {
  set total [unit_count $units]
  set strips {}
  set strip {}
  set taken 0
  foreach unit [lsort -integer -index 0 $units] {
    lappend strip $unit
    incr taken [llength [lindex $unit 2]]
    if {[llength $strips] < $count - 1 && $taken >= round(double($total) * ([llength $strips] + 1) / $count)} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip
  return $strips
}

# Chain ports
# The RTL drives every scan output through a buffer from a tie cell. The buffer next to the tie takes the chain.
proc chain_output {index} {
  set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  while 1 {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    set source "NULL"
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {[[$source getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      [$inst findITerm A] disconnect
      if {[llength [$input getITerms]] == 1} {
        odb::dbInst_destroy $source
        odb::dbNet_destroy $input
      }
      return [$inst findITerm A]
    }
    set net $input
  }
}

set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
proc chain_input {index} {
  set port [$::block findBTerm "scan_in\[$index\]"]
  set buffer [odb::dbInst_create $::block $::buffer_master "scan_input$index"]
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMin] - 20 * $::dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $::block "scan_chain_in$index"]
  [$buffer findITerm X] connect $net
  return $net
}

proc stitch {index flops} {
  set previous [chain_input $index]
  foreach inst $flops {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [flop_q $inst]
  }
  [chain_output $index] connect $previous
}

# Eight clk_core chains and one clk_cfg chain
set chains {}
set core_strips [split_strips [make_units [dict get $flops clk_core]] 8]
foreach strip $core_strips {
  lappend chains clk_core [strip_order $strip]
}
lappend chains clk_cfg [strip_order [make_units [dict get $flops clk_cfg]]]

# A flop whose data or asynchronous set or reset comes from a flop on the other root is the first stage of a
# crossing even without a synchronizer's name, such as the register port's core-in-reset flag. A chain that
# ended on that flag gave its first stage scan_out as a second load, which the crossing check failed (run
# signoff-h).
proc other_root_reaches {net root depth} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  if {[$inst findITerm CLK] ne "NULL"} {
    return [expr {[clock_root [$inst findITerm CLK]] ni [list $root unclocked]}]
  }
  set inputs [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
  }]
  # Repair's buffers and inverters do not count against the depth.
  if {[llength $inputs] > 1} {
    if {$depth == 0} {
      return 0
    }
    incr depth -1
  }
  foreach input $inputs {
    if {[other_root_reaches $input $root $depth]} {
      return 1
    }
  }
  return 0
}
proc is_crossing_stage {inst} {
  set root [clock_root [$inst findITerm CLK]]
  foreach pin {D SET_B RESET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [other_root_reaches [$iterm getNet] $root 3]} {
      return 1
    }
  }
  return 0
}
proc can_end_chain {inst} {
  return [expr {[has_reset $inst] && ![is_first_stage $inst] && ![is_second_stage $inst] &&
    ![is_crossing_stage $inst]}]
}
proc end_candidates {members} {
  set found 0
  foreach inst $members {
    incr found [can_end_chain $inst]
  }
  return $found
}

set chain_members {}
foreach {root units} $chains {
  set members {}
  foreach unit $units {
    lappend members {*}[lindex $unit 2]
  }
  lappend chain_members $root $members
}

# A strip can hold only flops without reset, such as a run of matched-filter lanes. Such a chain takes the flop
# with reset nearest to its end from another chain of the same root that keeps at least one of its own.
for {set index 0} {$index < [llength $chain_members] / 2} {incr index} {
  set root [lindex $chain_members [expr {2 * $index}]]
  set members [lindex $chain_members [expr {2 * $index + 1}]]
  if {[end_candidates $members] > 0} {
    continue
  }
  lassign [[lindex $members end] getLocation] end_x end_y
  set donor -1
  set best 0
  for {set other 0} {$other < [llength $chain_members] / 2} {incr other} {
    set other_members [lindex $chain_members [expr {2 * $other + 1}]]
    if {$other == $index || [lindex $chain_members [expr {2 * $other}]] ne $root || [end_candidates $other_members] < 2} {
      continue
    }
    for {set position 0} {$position < [llength $other_members]} {incr position} {
      set inst [lindex $other_members $position]
      if {[can_end_chain $inst]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$donor < 0 || $distance < $best} {
          set donor $other
          set donor_position $position
          set best $distance
        }
      }
    }
  }
  if {$donor < 0} {
    error "chain $index has no flop with reset to end on, and no other chain can give one"
  }
  set donor_members [lindex $chain_members [expr {2 * $donor + 1}]]
  set inst [lindex $donor_members $donor_position]
  lset chain_members [expr {2 * $donor + 1}] [lreplace $donor_members $donor_position $donor_position]
  lset chain_members [expr {2 * $index + 1}] [concat $members [list $inst]]
  puts [format "Chain %d takes %s from chain %d to end on, %.1f um from its last flop" $index [$inst getName] $donor \
    [expr {double($best) / $dbu}]]
}

file mkdir $::env(SCAN_DIR)
set listing [open $::env(SCAN_DIR)/chains.txt w]
puts $listing "# chain index, root clock, length; then the flops from scan_in to scan_out"
set index 0
foreach {root members} $chain_members {
  # A flop without reset at the end of a chain leaves scan_out unknown after reset until its region's clock
  # runs, which in G_MF is only once a ping starts, and a crossing's stages may feed nothing else. The nearest
  # flop that can end the chain is moved there.
  if {![can_end_chain [lindex $members end]]} {
    lassign [[lindex $members end] getLocation] end_x end_y
    set last -1
    set best 0
    for {set position 0} {$position < [llength $members]} {incr position} {
      set inst [lindex $members $position]
      if {[can_end_chain $inst]} {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$last < 0 || $distance < $best} {
          set last $position
          set best $distance
        }
      }
    }
    if {$last < 0} {
      error "chain $index has no flop with reset to end on"
    }
    set inst [lindex $members $last]
    set members [concat [lreplace $members $last $last] [list $inst]]
    puts [format "Chain %d ends on %s, moved %.1f um" $index [$inst getName] [expr {double($best) / $dbu}]]
  }
  if {[is_first_stage [lindex $members end]] || [is_crossing_stage [lindex $members end]]} {
    error "chain $index ends on the first stage of a crossing"
  }
  stitch $index $members
  puts $listing "chain $index $root [llength $members]"
  foreach inst $members {
    puts $listing [string map {\\ {}} [$inst getName]]
  }
  puts [format "Chain %d on %s: %d flops" $index $root [llength $members]]
  incr index
}
close $listing

# Legalize and buffer the chain ends
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
unset_case_analysis [get_ports {scan_mode scan_en}]

# The functional constraints bound the chain outputs but not the chain inputs, which now reach a flop each.
set_input_delay {*}[at_mean_arrival clk_core] -max 6.25 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -max 25.0 [get_ports {scan_in[8]}]
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0.0 [get_ports {scan_in[8]}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__*edf* */sky130_fd_sc_hd__clkdlybuf*
  */sky130_fd_sc_hd__and2_0}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
detailed_placement
check_placement

write_db $::env(SCAN_STITCH_DIR)/$::env(DESIGN).odb

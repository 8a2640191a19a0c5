# KATSURA-BF clock trunk, regional trees and timing repair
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
read_db $::env(CTS_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__*edf* */sky130_fd_sc_hd__clkdlybuf*
  */sky130_fd_sc_hd__and2_0}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc read_constraints {{free_scan 1}} {
  read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
  # Shift paths are timed on the functional tree with both scan controls free, so that they get hold repair.
  if {$free_scan} {
    unset_case_analysis [get_ports {scan_mode scan_en}]
  }
  # The functional constraints bound the chain outputs but not the chain inputs, which reach a flop each.
  set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}[at_mean_arrival clk_core] -max 6.25 $core_chains
  set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_chains
  set_input_delay {*}[at_mean_arrival clk_cfg] -max 25.0 [get_ports {scan_in[8]}]
  set_input_delay {*}[at_mean_arrival clk_cfg] -min 0.0 [get_ports {scan_in[8]}]
}
read_constraints

# Trunk plan
# Region rows of the plan table give the tap net and the planned latency at ss.
set plan {}
set gate_plan 1.0
foreach line [split [read [open $::env(TRUNK_PLAN)]] "\n"] {
  if {[regexp {^\s*(AON|G_IN|G_DS|G_MF)\s+(\S+)\s+(\S+)\s+([0-9.]+)} $line -> region tap site latency]} {
    dict set plan $region [list $tap $site $latency]
  }
  regexp {^\s*Gates\s+\S+\s+\S+\s+([0-9.]+)} $line -> gate_plan
}
if {[dict size $plan] != 4} {
  error "$::env(TRUNK_PLAN) gives [dict size $plan] of the 4 regions"
}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc place_at {inst x y} {
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
}

# A delay cell ahead of every load of a net, beside its driver. Returns the new cell.
proc insert_ahead {net master_name name} {
  set driver [driver_of $net]
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set head [odb::dbNet_create $::block ${name}_in]
  $head setSigType CLOCK
  $driver disconnect
  $driver connect $head
  [$inst findITerm A] connect $head
  [$inst findITerm X] connect $net
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x [expr {$y - [um 5]}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A delay cell in front of one load pin, beside it
proc insert_before {iterm master_name name} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm X] connect $net
  set box [$iterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  return $inst
}

# Trunk cluster under the clock pin
set pin_box [[$block findBTerm clk_core] getBBox]
set trunk_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set cluster_y [expr {$core_top - 40}]

# The root mux drives the whole trunk, so it takes the strongest mux of the library.
set mux [$block findInst u_clk_core_mux.u_cell]
$mux swapMaster [$db findMaster sky130_fd_sc_hd__mux2_8]
place_at $mux $trunk_x [expr {$core_top - 10}]
set root_net [[$mux findITerm X] getNet]

# The clk_cfg mux goes onto its pin. The port net has no diffusion to drain it, and with the mux placed 100 um
# away the run into its input took a diode (run clock-diodes-a).
set cfg_mux [$block findInst u_clk_cfg_mux.u_cell]
set cfg_pin [[$block findBTerm clk_cfg] getBBox]
place_at $cfg_mux [expr {double([$cfg_pin xMin]) / $dbu}] [expr {double([[$block getCoreArea] yMin]) / $dbu}]

set gates {G_IN u_gate_in.u_cell G_DS u_gate_ds.u_cell G_MF u_gate_mf.u_cell}
set offset -30
dict for {region name} $gates {
  place_at [$block findInst $name] [expr {$trunk_x + $offset}] $cluster_y
  incr offset 15
}

# The always-on tap takes every sink of the root net but the gates.
lassign [dict get $plan AON] aon_net aon_site
set aon_tap [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_16] $aon_site]
place_at $aon_tap [expr {$trunk_x + $offset}] $cluster_y
set aon [odb::dbNet_create $block $aon_net]
$aon setSigType CLOCK
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [$inst getName] in [dict values $gates]} {
    continue
  }
  $iterm disconnect
  $iterm connect $aon
}
[$aon_tap findITerm A] connect $root_net
[$aon_tap findITerm X] connect $aon

# A gate alone would drive the long run from the cluster to its tree, so each gets a strong buffer beside it.
set cluster [list $mux $cfg_mux $aon_tap]
set tap_buffers [dict create AON $aon_tap]
dict for {region name} $gates {
  set tap [lindex [dict get $plan $region] 0]
  dict set tap_buffers $region [insert_ahead [$block findNet $tap] sky130_fd_sc_hd__clkbuf_16 ${tap}_tap]
  lappend cluster [$block findInst $name] [dict get $tap_buffers $region]
}
detailed_placement
foreach inst $cluster {
  $inst setPlacementStatus FIRM
}

# The tree builder gives SRAM clock pins a tree of their own, which lands far from the register tree. They are
# taken off the tap nets here and get leaf buffers of their own afterwards.
set tap_nets [lmap region {AON G_IN G_DS G_MF} {lindex [dict get $plan $region] 0}]
set macro_pins {}
foreach region {AON G_IN G_DS G_MF} tap $tap_nets {
  foreach iterm [[$block findNet $tap] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $region $iterm]
      $iterm disconnect
    }
  }
}

# Regional trees
set cfg_root [[[$block findInst u_clk_cfg_mux.u_cell] findITerm X] getNet]
clock_tree_synthesis -clk_nets [concat $tap_nets [list [$cfg_root getName]]] \
  -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc is_tree_cell {inst} {
  return [regexp {__(clk)?(buf|inv|dlybuf)} [[$inst getMaster] getName]]
}

# Leaf buffers of a tree: tree cells that drive registers
proc leaf_cells {net} {
  set leaves {}
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_cells $output]
      }
    } else {
      set drives_sink 1
    }
  }
  if {$drives_sink} {
    lappend leaves [[driver_of $net] getInst]
  }
  return $leaves
}
set macro_count 0
foreach entry $macro_pins {
  lassign $entry region iterm
  set leaves [leaf_cells [$block findNet [lindex [dict get $plan $region] 0]]]
  set pin_x [[$iterm getBBox] xMin]
  set pin_y [[$iterm getBBox] yMin]
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  # A buffer of its own, driven from the level above that leaf, gives the pin the depth of the registers.
  set buffer [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_8] \
    clk_macro_leaf[incr macro_count]]
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  set net [odb::dbNet_create $block clk_macro_leaf${macro_count}_out]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
}
detailed_placement
write_db $::env(CTS_DIR)/$::env(DESIGN).tree.odb

# Branch splitting
# The last branch level of a tree can drive a dozen leaf buffers across the region, and its slew then adds up
# to a nanosecond at ss. Such a branch gets a buffer of the same size beside it for each group of at most four
# leaves, so the wire above it does not grow.
proc bisect {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}
proc split_branches {net} {
  set loads {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_tree_cell [$iterm getInst]]} {
      lappend loads $iterm
    } else {
      incr sinks
    }
  }
  foreach iterm $loads {
    set output [output_net [$iterm getInst]]
    if {$output ne "NULL"} {
      split_branches $output
    }
  }
  # An SRAM's leaf buffer sits at the macro's clock pin and can be far from the register leaves that share its
  # branch: at katsura_bf_h4 the leaf of u_hist0, 840 um up the die, shared one split buffer with three register
  # leaves, which drove 0.361 pF in 0.667 ns and put 33 sinks of G_DS up to 3.640 ns (run signoff-m). Each SRAM
  # leaf therefore gets a buffer of its own at this level, and the register leaves are grouped without them.
  set macro_loads {}
  set register_loads {}
  foreach iterm $loads {
    if {[string match clk_macro_leaf* [[$iterm getInst] getName]]} {
      lappend macro_loads [list $iterm]
    } else {
      lappend register_loads $iterm
    }
  }
  if {[llength $register_loads] <= 4 && [llength $macro_loads] == 0} {
    return
  }
  set driver [[driver_of $net] getInst]
  if {[$driver findITerm A] eq "NULL"} {
    # A clock gate or the root mux drives this net: it has no twin to split off.
    return
  }
  set input [[$driver findITerm A] getNet]
  # Registers hung on this level stay with the first group.
  set groups {}
  if {[llength $register_loads] > 0} {
    set groups [bisect $register_loads 4]
  }
  set groups [concat $groups $macro_loads]
  if {[llength $groups] <= 1} {
    return
  }
  foreach group [lrange $groups 1 end] {
    set buffer [odb::dbInst_create $::block [$driver getMaster] [$driver getName]_split[incr ::split_count]]
    set branch [odb::dbNet_create $::block [$buffer getName]_out]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $branch
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
  }
  puts "  [$driver getName]: [llength $loads] branches in [llength $groups] groups"
}
set split_count 0
foreach tap $tap_nets {
  split_branches [$block findNet $tap]
}
detailed_placement

# Registers on upper branches
# The tree builder hangs a few registers on a branch that also drives buffers. In run signoff-g such a pin
# hung on a net driven from 220 um away, saw the clock 0.3 ns early with 254 ps of slew, and antenna repair
# loaded that net with diodes. Each such register moves to the nearest leaf buffer of its own tree.
proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_tree_cell $inst] && [output_net $inst] ne "NULL"} {
      return 1
    }
  }
  return 0
}
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_tree_cell $inst] && [output_net $inst] ne "NULL"} {
      lappend nets {*}[tree_nets [output_net $inst]]
    }
  }
  return $nets
}
proc move_hung_sinks {root} {
  set leaves {}
  set hung {}
  foreach net [tree_nets $root] {
    set sinks {}
    set macro 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [is_tree_cell $inst]} {
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        set macro 1
      }
      lappend sinks $iterm
    }
    if {[llength $sinks] == 0} {
      continue
    }
    if {[drives_buffers $net]} {
      lappend hung {*}$sinks
    } elseif {!$macro} {
      lappend leaves [[driver_of $net] getInst]
    }
  }
  foreach iterm $hung {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best ne "" && $best_distance <= $::env(CTS_CLUSTER_DIAMETER) * $::dbu} {
      $iterm disconnect
      $iterm connect [output_net $best]
      puts [format "  %s to %s, %.0f um away" $name [$best getName] [expr {double($best_distance) / $::dbu}]]
      continue
    }
    # With no leaf within a cluster's reach, the register gets a leaf buffer of its own.
    set buffer [insert_before $iterm sky130_fd_sc_hd__clkbuf_4 clk_own_leaf[incr ::own_leaf_count]]
    puts "  $name behind its own leaf [$buffer getName]"
  }
  return [llength $hung]
}
set own_leaf_count 0
proc move_all_hung_sinks {} {
  set moved 0
  foreach root [concat $::tap_nets [list [$::cfg_root getName]]] {
    incr moved [move_hung_sinks [$::block findNet $root]]
  }
  puts "Registers moved from branches to leaves: $moved"
  detailed_placement
}
move_all_hung_sinks

# Wide leaves
# The tree builder's clusters overrun their diameter now and then. At the derivative one leaf of 25 registers
# spread over 320 um and gave 163 ps of clock slew at tt (run signoff-h). A leaf wider than one and a half
# diameters is halved, the far half behind a buffer of the same size, driven from the same branch and placed at
# the half's centre, until every leaf keeps to that width.
proc sink_spread {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}
proc split_wide_leaf {leaf} {
  set net [output_net $leaf]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $sinks] < 2 || [sink_spread $sinks] <= 1.5 * $::env(CTS_CLUSTER_DIAMETER) * $::dbu} {
    return 0
  }
  lassign [bisect $sinks [expr {([llength $sinks] + 1) / 2}]] near far
  set buffer [odb::dbInst_create $::block [$leaf getMaster] [$leaf getName]_wide[incr ::wide_leaf_count]]
  set branch [odb::dbNet_create $::block [$buffer getName]_out]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm X] connect $branch
  set xs {}
  set ys {}
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  $buffer setPlacementStatus PLACED
  return [expr {1 + [split_wide_leaf $leaf] + [split_wide_leaf $buffer]}]
}
set wide_leaf_count 0
foreach tap $tap_nets {
  foreach net [tree_nets [$block findNet $tap]] {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [drives_buffers $net]} {
      continue
    }
    set leaf [$driver getInst]
    if {![is_tree_cell $leaf] || [string match clk_macro_leaf* [$leaf getName]]} {
      continue
    }
    set added [split_wide_leaf $leaf]
    if {$added} {
      puts "  [$leaf getName]: $added leaf buffers added"
    }
  }
}
puts "Leaf buffers added for wide leaves: $wide_leaf_count"
detailed_placement


# Latency at ss
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      # The tree builder's dummy loads drive nothing.
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend sinks {*}[tree_sinks $output]
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Arrivals are read without the derates, so the figures are the tree's own delay at ss.
proc region_latency {region} {
  set sinks [tree_sinks [$::block findNet [lindex [dict get $::plan $region] 0]]]
  set arrivals [lmap pin $sinks {arrival $pin}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $sinks $arrivals]
}
proc report_latency {title} {
  estimate_parasitics -placement
  unset_timing_derate
  # Free scan controls would let unclocked arrivals through the root mux and the gates into the figures.
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  puts "$title"
  set gate_pins [lmap name [dict values $::gates] {string cat $name /CLK}]
  set gate_arrivals [lmap pin $gate_pins {arrival $pin}]
  set ::gate_latency [expr {[tcl::mathop::+ {*}$gate_arrivals] / [llength $gate_arrivals]}]
  puts [format "  root mux at %.3f ns, gates at %.3f ns" [arrival u_clk_core_mux.u_cell/X] $::gate_latency]
  foreach region {AON G_IN G_DS G_MF} {
    dict set ::measured $region [region_latency $region]
    lassign [dict get $::measured $region] mean low high sinks
    puts [format "  %-4s %5d sinks, mean %.3f ns, %.3f to %.3f ns" $region [llength $sinks] $mean $low $high]
    set order [lsort -real -indices [lindex [dict get $::measured $region] 4]]
    foreach index [concat [lrange $order 0 2] [lrange $order end-2 end]] {
      puts [format "       %s %.3f" [lindex $sinks $index] [lindex [dict get $::measured $region] 4 $index]]
    }
  }
}
report_latency "Latency at ss before the trunk delay"

# Delay cells and the delay that each adds at ss in front of a clock buffer. A slow delay cell also slows the
# buffer behind it, so fine steps are taken with plain clock buffers.
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s25_1 0.60 sky130_fd_sc_hd__clkbuf_2 0.18}
proc pick_delay {need} {
  foreach {master step} $::delay_cells {
    if {$need >= 0.9 * $step} {
      return $master
    }
  }
  return ""
}
set count 0

# Leaves that see the clock more than 0.3 ns before the latest one of their region get delay cells ahead of
# their buffer. The tree builder also hangs a few registers near its root on an upper level, and those get a delay
# cell each. SRAM clock pins have leaves of their own.
foreach region {AON G_IN G_DS G_MF} {
  lassign [dict get $measured $region] mean low high sinks arrivals
  # A few late sinks would pull the whole region up, so the reference is the 95th percentile.
  set high [lindex [lsort -real $arrivals] [expr {int(0.95 * ([llength $arrivals] - 1))}]]
  set groups {}
  foreach pin $sinks value $arrivals {
    lassign [split $pin /] name port
    set iterm [[$block findInst $name] findITerm $port]
    dict lappend groups [[driver_of [$iterm getNet]] getInst] $value
  }
  dict for {leaf values} $groups {
    set need [expr {$high - 0.3 - [tcl::mathfunc::max {*}$values]}]
    if {$need < 0.2} {
      continue
    }
    puts [format "  %s: %d sinks %.3f ns early" [$leaf getName] [llength $values] $need]
    # An upper-level buffer also drives the rest of the tree, so there each register gets its own delay.
    set pins [list [$leaf findITerm A]]
    foreach iterm [[output_net $leaf] getITerms] {
      if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
        set pins [lmap iterm [[output_net $leaf] getITerms] {
          expr {[$iterm isOutputSignal] || [is_tree_cell [$iterm getInst]] ? [continue] : $iterm}
        }]
        break
      }
    }
    foreach pin $pins {
      set remaining $need
      while {[set master [pick_delay $remaining]] ne ""} {
        insert_before $pin $master trunk_delay[incr count]
        set remaining [expr {$remaining - [dict get $delay_cells $master]}]
      }
    }
  }
}
detailed_placement
report_latency "Latency at ss with the leaf delays"

# Trunk delay
# Delay goes in at the root until the gates reach their planned arrival, unless a region would then pass its own
# plan or push its latest sink past 3.45 ns. Each region then gets its own delay right behind its gate or tap.
proc region_need {region} {
  lassign [dict get $::measured $region] mean low high
  return [expr {min([lindex [dict get $::plan $region] 2] - $mean, 3.45 - $high)}]
}
for {set round 0} {$round < 12} {incr round} {
  set root_need [expr {$gate_plan - $gate_latency}]
  foreach region {AON G_IN G_DS G_MF} {
    set root_need [expr {min($root_need, [region_need $region])}]
  }
  set inserted 0
  set master [pick_delay $root_need]
  if {$master ne ""} {
    insert_ahead $root_net $master trunk_delay[incr count]
    set inserted 1
  } else {
    foreach region {AON G_IN G_DS G_MF} {
      set master [pick_delay [region_need $region]]
      if {$master ne ""} {
        insert_before [[dict get $tap_buffers $region] findITerm A] $master trunk_delay[incr count]
        set inserted 1
      }
    }
  }
  if {!$inserted} {
    break
  }
  report_latency "Latency at ss after trunk round $round"
}

report_latency "Latency at ss with the trunk"

# clk_cfg tree
# clk_cfg has no latency target in func, where it is asynchronous to clk_core. In scan shift both roots carry
# clk_scan, whose net from the north edge to the clk_cfg root at the south edge already delays that tree by about
# as much as the trunk delays the clk_core trees. Sizing a root delay in func therefore made the register port's
# registers 1.5 ns late in shift (port skew, run signoff-g). The tree is measured in shift instead, in a session
# of its own with the shift constraints, and gets delay at its root only while its mean lies more than 0.1 ns
# below the AON mean there.
proc cfg_latency {} {
  set sinks [tree_sinks $::cfg_root]
  set arrivals [lmap pin $sinks {arrival $pin}]
  return [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] [llength $sinks]]
}
proc shift_means {} {
  set probe $::env(CTS_DIR)/shift_probe
  write_db $probe.odb
  set listing [open $probe.sinks w]
  puts $listing [list clk_cfg [tree_sinks $::cfg_root]]
  puts $listing [list AON [tree_sinks [$::block findNet [lindex [dict get $::plan AON] 0]]]]
  close $listing
  set output [exec env SHIFT_DB=$probe.odb SHIFT_SINKS=$probe.sinks openroad -no_init -no_splash -exit \
    -threads $::env(THREADS) -log $probe.log $::env(FLOW_DIR)/shift_latency.tcl 2>@1]
  if {![regexp {shift means: clk_cfg ([0-9.]+) AON ([0-9.]+)} $output -> cfg aon]} {
    error "no shift latencies in $probe.log"
  }
  return [list $cfg $aon]
}
lassign [cfg_latency] cfg_mean cfg_low cfg_high cfg_sinks
puts [format "clk_cfg tree in func: %d sinks, mean %.3f ns, %.3f to %.3f ns" $cfg_sinks $cfg_mean $cfg_low $cfg_high]
lassign [shift_means] cfg_shift aon_shift
puts [format "Shift at ss: clk_cfg mean %.3f ns, AON mean %.3f ns" $cfg_shift $aon_shift]
set cfg_need [expr {$aon_shift - 0.1 - $cfg_shift}]
set cfg_delays 0
while {[set master [pick_delay $cfg_need]] ne ""} {
  insert_ahead $cfg_root $master trunk_delay[incr count]
  set cfg_need [expr {$cfg_need - [dict get $delay_cells $master]}]
  incr cfg_delays
}
if {$cfg_delays} {
  detailed_placement
  lassign [shift_means] cfg_shift aon_shift
  puts [format "Shift at ss with %d root delay cells: clk_cfg mean %.3f ns, AON mean %.3f ns" $cfg_delays \
    $cfg_shift $aon_shift]
} else {
  puts "clk_cfg root: no delay cells"
}

# Timing repair after the tree
read_constraints
estimate_parasitics -placement
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement

estimate_parasitics -placement
report_latency "Latency at ss after repair"

# Window over all regions
# Each region was balanced on its own, so a leaf can still sit below the window. Such a leaf gets delay cells up to
# 2.95 ns, as long as its latest sink stays under 3.45 ns.
proc drives_tree {inst} {
  foreach iterm [[output_net $inst] getITerms] {
    if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}
# Delay cells for a leaf that is early by need but may move by at most room. A step may overshoot by half, since
# room bounds it.
proc add_window_delay {iterm need room} {
  set inserted 0
  foreach {master step} {sky130_fd_sc_hd__clkdlybuf4s25_1 0.60 sky130_fd_sc_hd__clkbuf_2 0.18} {
    while {$need >= 0.5 * $step && $room >= $step} {
      insert_before $iterm $master trunk_delay[incr ::count]
      set need [expr {$need - $step}]
      set room [expr {$room - $step}]
      incr inserted
    }
  }
  return $inserted
}
proc balance_window {} {
  set groups {}
  dict for {region values} $::measured {
    foreach pin [lindex $values 3] value [lindex $values 4] {
      lassign [split $pin /] name port
      set iterm [[$::block findInst $name] findITerm $port]
      dict lappend groups [[driver_of [$iterm getNet]] getInst] $value
    }
  }
  set inserted 0
  dict for {leaf values} $groups {
    if {![is_tree_cell $leaf]} {
      continue
    }
    # Registers hung on an upper level get a delay each, since a delay at that buffer would move its subtree too.
    if {[drives_tree $leaf]} {
      foreach iterm [[output_net $leaf] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [is_tree_cell $inst]} {
          continue
        }
        set value [arrival [$inst getName]/[[$iterm getMTerm] getName]]
        incr inserted [add_window_delay $iterm [expr {2.95 - $value}] [expr {3.45 - $value}]]
      }
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set added [add_window_delay [$leaf findITerm A] [expr {2.95 - $low}] [expr {3.45 - $high}]]
    if {$added} {
      puts [format "  %s: %d sinks from %.3f ns, %d delay cells" [$leaf getName] [llength $values] $low $added]
    }
    incr inserted $added
  }
  return $inserted
}
for {set round 0} {$round < 2} {incr round} {
  if {[balance_window] == 0} {
    break
  }
  detailed_placement
  report_latency "Latency at ss after window round $round"
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement
report_latency "Latency at ss after the window"
read_constraints 0
estimate_parasitics -placement
puts [format "Worst setup slack %.3f ns (ss), TNS %.3f ns, worst hold slack %.3f ns (ff)" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 -format end -corner ss
report_checks -path_delay min -group_path_count 5 -format end -corner ff

# No register may be left on a branch by the delay and repair steps above.
move_all_hung_sinks

write_db $::env(CTS_DIR)/$::env(DESIGN).odb

# KATSURA-BF ECO on the routed block, one step a session (ECO_STEP)
set_thread_count $::env(ROUTE_THREADS)
set step $::env(ECO_STEP)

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
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set out $::env(ECO_DIR)

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__*edf* */sky130_fd_sc_hd__clkdlybuf*
  */sky130_fd_sc_hd__and2_0}]

source $::env(FLOW_DIR)/clock_guides.tcl

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side in every step's
# legalization. Only the antenna step had it: in run signoff-m the electrical step put a new cell
# against a conb_1, which stopped katsura_bf's antenna step on the padding check and left one npc.2
# marker in the derivative's GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
# A pin's place in microns
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [$::block getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc report_slack {title} {
  puts [format "%s: worst setup slack %.3f ns (ss), TNS %.3f ns, worst hold slack %.3f ns (ff)" $title \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

# Parasitics of the routed wires, max rules at ss and min rules at ff. Extraction drops the router's patches, so
# it runs in a session of its own, ahead of each repair, and the repair reads its SPEF files.
if {$step eq "extract"} {
  extract_parasitics -ext_model_file $::env(RC_MAX)
  write_spef $out/$::env(ECO_NEXT).ss.spef
  extract_parasitics -ext_model_file $::env(RC_MIN)
  write_spef $out/$::env(ECO_NEXT).ff.spef
  exit
}
if {$step ne "antenna"} {
  read_spef -corner ss $out/$step.ss.spef
  read_spef -corner ff $out/$step.ff.spef
  set ::clock_tree_built 1
}

# Every net's pins and their places, to find the nets that a repair touches
proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set key {}
    foreach iterm [$net getITerms] {
      lappend key [[$iterm getInst] getName]/[[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $key]
  }
  return $pins
}

# Detailed routing on the repaired block
# New cells next to routed ones can leave the router with faults that it cannot clear in its worker
# windows, or stop it on DRT-1231 when it tears up a net that no repair touched and finds one of that net's
# pins without an access point. In run signoff-r the clock step stopped so at both levels, and routed past
# that stop it kept 24 and 55 faults to its last iteration. Each net in a fault, or the net of that pin,
# then loses its wires and is routed whole from its guides in another run of the router, at most three
# runs in all (runs/eco-h.rst).
proc route_repaired {report} {
  for {set attempt 1} {1} {incr attempt} {
    file delete $report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1} message]
    set output [utl::teeStringEnd]
    set names {}
    if {$failed} {
      if {$message ne "DRT-1231" || $attempt == 3 ||
          ![regexp {Pin (\S+)/(\S+) does not have access point} $output -> inst_name pin_name]} {
        error $message
      }
      lappend names [[[[$::block findInst $inst_name] findITerm $pin_name] getNet] getName]
      set outcome "stopped on DRT-1231"
    } else {
      set faults [lindex [regexp -all -inline {Number of violations = (\d+)} $output] end]
      if {$faults eq "" || $faults == 0} {
        return
      }
      if {$attempt == 3} {
        puts "Detailed route, run $attempt: $faults faults left"
        return
      }
      set file [open $report]
      foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
        lappend names $name
      }
      close $file
      set outcome "$faults faults"
    }

    # The report escapes brackets in names as the database does, but not always.
    set count 0
    foreach name [lsort -unique $names] {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        set net [$::block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
    puts "Detailed route, run $attempt: $outcome, $count nets routed again whole"
    if {$count == 0} {
      return
    }
  }
}

# Placed cells stay where they are while the new and resized ones are legalized, and every net whose pins
# changed is routed again.
proc start_repair {} {
  set ::before [net_pins]
  set ::placed {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend ::placed [list $inst [[$inst getMaster] getName]]
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental
}
proc finish_repair {} {
  foreach entry $::placed {
    lassign $entry inst master
    if {[[$inst getMaster] getName] ne $master} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach entry $::placed {
    [lindex $entry 0] setPlacementStatus PLACED
  }
  check_placement
  set rerouted {}
  dict for {name key} [net_pins] {
    if {![dict exists $::before $name] || [dict get $::before $name] ne $key} {
      set wire [[$::block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend rerouted $name
    }
  }
  puts "Nets routed again after repair: [llength $rerouted]"
  global_route -end_incremental

  # Clock branches that were routed again get their combs back.
  set grid [$::block getGCellGrid]
  set blocked [macro_cells $::block [$grid getGridX] [$grid getGridY]]
  set combed 0
  foreach net [branch_clock_nets $::block] {
    if {[$net getName] in $rerouted} {
      incr combed [comb_guides $::block $net $blocked]
    }
  }
  puts "Comb routes on clock branch nets routed again: $combed"
  route_repaired $::out/route_drc.$::step.rpt
}

if {$step eq "clock"} {
  # Region latency on the routed wires
  # The tree was balanced on placement estimates, which put the clock wires about 0.35 ns slower at ss than the
  # extracted routing. Each region gets delay cells in front of its tap buffer until its mean reaches the plan,
  # as long as its latest sink stays under 3.45 ns.
  read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
  unset_timing_derate
  set plan {}
  foreach line [split [read [open $::env(TRUNK_PLAN)]] "\n"] {
    if {[regexp {^\s*(AON|G_IN|G_DS|G_MF)\s+(\S+)\s+(\S+)\s+([0-9.]+)} $line -> region tap site latency]} {
      dict set plan $region [list $tap $latency]
    }
  }
  proc is_tree_cell {inst} {
    return [regexp {__(clk)?(buf|inv|dlybuf)} [[$inst getMaster] getName]]
  }
  proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [string match *__diode_* [[$inst getMaster] getName]]} {
        continue
      }
      if {[is_tree_cell $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend sinks {*}[tree_sinks [$output getNet]]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    return $sinks
  }
  proc delay_ahead {buffer master name} {
    set iterm [$buffer findITerm A]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    [$inst findITerm X] connect $net
    $inst setLocation {*}[$buffer getLocation]
    $inst setPlacementStatus PLACED
  }
  start_repair
  set count 0
  dict for {region entry} $plan {
    lassign $entry tap latency
    set arrivals [lmap pin [tree_sinks [$block findNet $tap]] {get_property [get_pins $pin] arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set high [tcl::mathfunc::max {*}$arrivals]
    set need [expr {$latency - $mean}]
    set room [expr {3.45 - $high}]
    puts [format "%-4s routed mean %.3f ns, latest %.3f ns, short of the plan by %.3f ns" $region $mean $high $need]
    set tap_buffer [$block findInst ${tap}_tap]
    foreach {master delay} {sky130_fd_sc_hd__clkdlybuf4s25_1 0.60 sky130_fd_sc_hd__clkbuf_2 0.18} {
      while {$need >= 0.5 * $delay && $room >= $delay} {
        delay_ahead $tap_buffer $master eco_trunk_delay[incr count]
        set need [expr {$need - $delay}]
        set room [expr {$room - $delay}]
      }
    }
  }
  puts "Trunk delay cells added: $count"

  # Window over all sinks
  # The tree's own window pass worked on placement estimates, and one G_DS leaf still came out at 2.843 ns
  # on the routed wires (run signoff-b). A clock buffer that drives a register whose clock arrives below
  # 2.95 ns gets a clock buffer ahead of it, as long as the latest sink below it stays under 3.45 ns. The
  # clk_cfg tree has no window and keeps its own root delay.
  set cfg_sinks {}
  foreach inst [$block getInsts] {
    if {[string match u_clk_cfg_mux.* [$inst getName]]} {
      foreach pin [tree_sinks [[$inst findITerm X] getNet]] {
        dict set cfg_sinks $pin 1
      }
    }
  }
  if {[dict size $cfg_sinks] == 0} {
    error "no clk_cfg sinks found below u_clk_cfg_mux"
  }
  set leaf_count 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {![is_tree_cell $inst] || $output eq "NULL" || [$output getNet] eq "NULL" ||
        [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set direct 0
    foreach iterm [[$output getNet] getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && ![is_tree_cell $load] && ![string match *__diode_* [[$load getMaster] getName]]} {
        incr direct
      }
    }
    if {$direct == 0} {
      continue
    }
    set sinks [tree_sinks [$output getNet]]
    if {[dict exists $cfg_sinks [lindex $sinks 0]]} {
      continue
    }
    set arrivals [lmap pin $sinks {get_property [get_pins $pin] arrival_max_rise}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    while {$low < 2.95 && $high + 0.18 < 3.45} {
      delay_ahead $inst sky130_fd_sc_hd__clkbuf_2 eco_leaf_delay[incr leaf_count]
      puts [format "%s: earliest sink %.3f ns, latest %.3f ns, one clock buffer ahead" [$inst getName] $low $high]
      set low [expr {$low + 0.18}]
      set high [expr {$high + 0.18}]
    }
  }
  puts "Leaf delay cells added: $leaf_count"
  finish_repair
}

if {$step eq "electrical"} {
  # Slew and capacitance on the routed wires
  # Func hold is left to the repair at global route, which met it at ff in run signoff-a. This step runs after the
  # shift hold repair, so its first report also shows what that repair cost func setup. It also runs after the
  # antenna diodes, which load the long nets, and the margin covers the gap between this extraction and the
  # signoff command's, which left 51 pins at 1.50 to 1.52 ns without it (run eco-d). At a 10% margin run
  # signoff-l still left 27 pins at 1.52 to 1.63 ns at katsura_bf: a scan-enable leaf (buf_2, 26 flops) and
  # a long wire-buffered net, so the margin is 20% and the repair runs again after the setup repair, whose
  # upsizing loads the nets just repaired.
  # The scan controls are constant in func, and repair_design then leaves their nets alone: the scan-enable
  # leaves' flops kept 1.31 to 1.42 ns of slew at their SCE pins through this step (run signoff-m, rerun from the
  # ECO). As in placement and global route, the electrical repairs see them free; setup repair sees func.
  read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
  report_slack "Routed, func"
  start_repair
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  report_slack "After electrical repair"

  # Setup on the routed wires
  # The repair at global route works on estimates. On the register port's weight readback they were 0.07 ns
  # kinder than this extraction, and that path reached this step at -0.022 ns (run signoff-h).
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  report_slack "After setup repair"
  unset_case_analysis [get_ports {scan_mode scan_en}]
  repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)

  # Routed runs that repair does not see
  # repair_design buffers a net along its estimated route. Where the routed wire is much longer, it reports the
  # violation and leaves it: in run signoff-m (rerun from the ECO) a two-pin net of 342 um between buffers had
  # been routed 3 mm round the SRAM mouths (1.817 ns at its load), and an SRAM read data pin drove 160 um of wire
  # to its first buffer (30.47 fF against the macro's 27.56 fF). Each load still over the slew limit less the
  # margin on a net of one load gets a buffer halfway between it and its driver, each driver still over its
  # capacitance limit a buffer at its pin, and the touched nets are routed again below. Other violators stay in
  # the log and go to the sign-off report.
  set_max_transition [expr {1.5 * (1.0 - $::env(ELECTRICAL_MARGIN) / 100.0)}] [current_design]
  report_check_types -max_slew -max_capacitance -violators > $out/electrical.violators.rpt
  set_max_transition 1.5 [current_design]
  set section ""
  set handled {}
  set routed_fixes 0
  foreach line [split [read [open $out/electrical.violators.rpt]] "\n"] {
    if {[regexp -nocase {^\s*max slew} $line]} {
      set section slew
    } elseif {[regexp -nocase {^\s*max capacitance} $line]} {
      set section cap
    } elseif {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> name]} {
      if {[dict exists $handled $name]} {
        continue
      }
      dict set handled $name 1
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "electrical violator $name: no such pin"
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        error "electrical violator $name: no such instance pin"
      }
      set net [$iterm getNet]
      set driver [driver_iterm $net]
      if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        puts "Electrical violator $name ($section) on a net without a signal driver, left to the report"
        continue
      }
      lassign [iterm_xy $driver] dx dy
      if {$section eq "slew" && ![$iterm isOutputSignal] && [llength [$net getITerms]] == 2} {
        lassign [iterm_xy $iterm] lx ly
        insert_buffer -load_pins [list $pin] -buffer_cell sky130_fd_sc_hd__buf_8 \
          -location [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]] \
          -buffer_name eco_routed_buf -net_name eco_routed_net
        incr routed_fixes
        puts "Slew at $name: a buf_8 halfway from [[$driver getInst] getName]"
      } elseif {$section eq "cap" && [$iterm isOutputSignal]} {
        insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
          -location [list $dx $dy] -buffer_name eco_routed_buf -net_name eco_routed_net
        incr routed_fixes
        puts "Capacitance at $name: a buf_4 at the pin"
      } else {
        puts "Electrical violator $name ($section) left to the report"
      }
    }
  }
  puts "Buffers on routed runs that repair left: $routed_fixes"
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  report_slack "After the second electrical repair"
  finish_repair
}

if {$step eq "shift_hold"} {
  # Shift hold
  # In scan shift both roots carry clk_scan, and the held port inputs reach some clk_cfg registers too early.
  # The margin stays small, since a delay cell on a port input serves func paths too. At 0.1 ns the repair put
  # a 1.2 ns cell behind det_ready for 0.096 ns of shift hold at ready_q, and func setup at ss fell to -0.795 ns
  # (run eco-c).
  read_sdc $::env(CONSTRAINTS_DIR)/scan_shift.sdc
  report_slack "Routed, scan_shift"
  puts "Hold from the input ports before the repair:"
  report_checks -path_delay min -from [all_inputs] -group_path_count 3 -format end

  # The port nets and the nets behind the port buffers carry func paths with the tightest budgets (det_ready has
  # 4.0 ns), so no hold cell may go on them.
  set port_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend port_nets $net
    foreach iterm [$net getITerms] {
      if {![string match sky130_fd_sc_hd__buf_* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      set output [[$iterm getInst] getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend port_nets [$output getNet]
      }
    }
  }
  foreach net $port_nets {
    $net setDoNotTouch 1
  }
  puts "Nets held out of hold repair at the input ports: [llength $port_nets]"

  start_repair
  repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
  report_slack "After shift hold repair"
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
  finish_repair
  puts "Hold from the input ports after the repair:"
  report_checks -path_delay min -from [all_inputs] -group_path_count 3 -format end
}

if {$step eq "antenna"} {
  # The global router finds clock nets only through the timer, and without constraints it routed a rerouted
  # clock branch on met1 and met2, 416 um of it, which then took diodes (run signoff-g).
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_DIR)/func.sdc

  # Guides of the repaired nets
  # repair_antennas routes every net that it touches again in the global router and writes new guides, which
  # no longer follow the detailed wires. In run signoff-n this moved 63 nets, net5096 from a met3 run to 35 um
  # of met1, and the detailed router then kept 119 shorts and spacing faults on them for 60 iterations, or
  # stopped on DRT-1231 when it tore up a neighbour. Each net gets its old guides back, with li1 and met1
  # added out to each diode that they miss.
  proc guide_list {net} {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    return $guides
  }
  proc saved_guides {} {
    set saved [dict create]
    foreach net [$::block getNets] {
      if {![$net isSpecial]} {
        dict set saved [$net getName] [guide_list $net]
      }
    }
    return $saved
  }
  proc restore_guides {saved} {
    set tech [ord::get_db_tech]
    set li1 [$tech findLayer li1]
    set met1 [$tech findLayer met1]
    set met2 [$tech findLayer met2]
    set grid [$::block getGCellGrid]
    set xs [concat [$grid getGridX] [[$::block getDieArea] xMax]]
    set ys [concat [$grid getGridY] [[$::block getDieArea] yMax]]
    set restored 0
    set joined 0
    dict for {name old} $saved {
      set net [$::block findNet $name]
      if {[guide_list $net] eq $old} {
        continue
      }
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach entry $old {
        lassign $entry layer via x0 y0 x1 y1 congested jumper term
        set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $term
      }
      incr restored

      # A diode outside the old li1 and met1 guides is joined to the nearest of them.
      foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
          continue
        }
        set cell [[$iterm getInst] getBBox]
        set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
        set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
        set nearest {}
        set best inf
        foreach entry $old {
          lassign $entry layer via x0 y0 x1 y1
          if {[$layer getName] ni {li1 met1}} {
            continue
          }
          set distance [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
          if {$distance < $best} {
            set best $distance
            set nearest [list $x0 $y0 $x1 $y1]
          }
        }
        if {$best == 0 || $nearest eq ""} {
          continue
        }
        set i [lsearch -bisect -integer $xs $x]
        set j [lsearch -bisect -integer $ys $y]
        lassign $nearest x0 y0 x1 y1
        set box [odb::new_Rect [expr {min($x0, [lindex $xs $i])}] [expr {min($y0, [lindex $ys $j])}] \
          [expr {max($x1, [lindex $xs $i+1])}] [expr {max($y1, [lindex $ys $j+1])}]]
        [odb::dbGuide_create $net $li1 $met1 $box 0] setIsConnectedToTerm 1
        odb::dbGuide_create $net $met1 $met2 $box 0
        incr joined
      }
    }
    puts "Nets given their guides back: $restored, diodes joined by new guides: $joined"
  }

  # Antennas
  # Some long nets still break the ratio after the router's last iteration. Each round puts diodes beside the
  # gates and routes the touched nets again. Nothing else may move, since every other wire is final.
  for {set round 1} {$round <= $::env(ECO_ANTENNA_ROUNDS)} {incr round} {
    set violations [check_antennas -report_file $out/antenna.$round.rpt]
    puts "Antenna round $round: $violations nets"
    if {$violations == 0} {
      break
    }
    set saved [saved_guides]
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    check_placement
    restore_guides $saved
    route_repaired $out/route_drc.$round.rpt
  }
  check_antennas -report_file $out/antenna.rpt
}

write_db $out/$step.odb

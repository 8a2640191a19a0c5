# Nets into the SRAMs, antenna diodes and electrical misses
proc report_macro_nets {title} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Longest net into each macro, traced back through the buffer beside the pin
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set longest 0
    set longest_net ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} {
        continue
      }
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver ne "" && [string match sram_input* [[$driver getInst] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        set box [$other getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
      set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
      if {$length > $longest} {
        set longest $length
        set longest_net [$net getName]
      }
    }
    puts [format "%s: longest net into %s %.0f um (%s)" $title [$inst getName] $longest $longest_net]
  }

  # Diodes per signal net
  set diodes 0
  set most 0
  set over_four 0
  set with_diodes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set count 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
        incr count
      }
    }
    incr diodes $count
    if {$count > 0} {
      incr with_diodes
    }
    if {$count > 4} {
      incr over_four
    }
    set most [expr {max($most, $count)}]
  }
  puts [format "%s: %d diodes on %d signal nets, %d nets carry more than four, at most %d on one net" \
    $title $diodes $with_diodes $over_four $most]
  puts [format "%s: %d slew and %d capacitance misses" $title [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Antenna diodes on clock nets
proc report_clock_diodes {title} {
  set diodes 0
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__diode_2"} {
      continue
    }
    set net [[$inst findITerm DIODE] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr diodes
      dict incr nets [$net getName]
    }
  }
  puts "$title: $diodes diodes on [dict size $nets] clock nets[expr {$diodes ? " ([join [dict keys $nets] {, }])" : ""}]"
}

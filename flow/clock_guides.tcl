# Comb routes for the clock branches
# A branch net of the tree drives a few clock buffers up to a millimetre apart. The global router gives it
# Steiner routes whose met3 runs end at a buffer input and join the driver only through met4, so at the met3
# etch such a run is charged to the gates it reaches, with no diffusion to drain it. Runs of 250 um or more
# broke the side-area ratio of met3 at the clock buffers. Each branch net is routed instead as a comb: one met3
# spine, either on the driver's row and joined to the driver below it, or on a clear row that every pin joins
# by a met4 drop. No met3 run then reaches a gate without the driver, and the whole net meets only on met4,
# the last layer, where the driver's diffusion counts for it. The spine keeps off the macros, which block met1
# to met4, and a net with no clear row keeps the router's own route.

# Clock nets driven by a cell whose loads are all clock buffers, inverters, gates or muxes
proc branch_clock_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver 0
    set loads 0
    set branch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr driver
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sky130_fd_sc_hd__diode_2"} {
        continue
      }
      incr loads
      if {[$master isBlock] || ![regexp {__(clk)?(buf|inv)|__s?dlclkp|__mux2} [$master getName]]} {
        set branch 0
        break
      }
    }
    if {$branch && $driver == 1 && $loads > 0} {
      lappend nets $net
    }
  }
  return $nets
}

# Index of the grid cell that holds a coordinate
proc gcell_index {lines value} {
  set low 0
  set high [expr {[llength $lines] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high + 1) / 2}]
    if {[lindex $lines $middle] <= $value} {
      set low $middle
    } else {
      set high [expr {$middle - 1}]
    }
  }
  return $low
}

# Grid cells under the macros, which block met1 to met4
proc macro_cells {block xs ys} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set i0 [gcell_index $xs [$box xMin]]
    set i1 [gcell_index $xs [$box xMax]]
    set j0 [gcell_index $ys [$box yMin]]
    set j1 [gcell_index $ys [$box yMax]]
    for {set i $i0} {$i <= $i1} {incr i} {
      for {set j $j0} {$j <= $j1} {incr j} {
        dict set cells $i,$j 1
      }
    }
  }
  return $cells
}

# A spine row for the comb: the driver's own row if it is clear, else the nearest clear row that holds no pin,
# so that the driver as well as the loads join the spine on met4. Returns -1 when no row is clear.
proc spine_row {blocked driver loads rows} {
  set reach $rows
  lassign $driver di dj
  set pins [concat [list $driver] $loads]
  set columns [lmap pin $pins {lindex $pin 0}]
  set pin_rows [lmap pin $pins {lindex $pin 1}]
  set i0 [tcl::mathfunc::min {*}$columns]
  set i1 [tcl::mathfunc::max {*}$columns]
  for {set step 0} {$step <= $reach} {incr step} {
    foreach row [lsort -unique [list [expr {$dj - $step}] [expr {$dj + $step}]]] {
      if {$row < 0 || $row >= $rows} {
        continue
      }
      # Away from the driver's row the spine keeps a free row from every pin, or the router joins a load to it
      # on met3 across the gap.
      set near 0
      foreach pin_row $pin_rows {
        if {$row != $dj && abs($row - $pin_row) <= 1} {
          set near 1
        }
      }
      if {$near} {
        continue
      }
      set clear 1
      for {set i $i0} {$i <= $i1 && $clear} {incr i} {
        if {[dict exists $blocked $i,$row]} {
          set clear 0
        }
      }
      foreach pin $pins {
        lassign $pin pi pj
        if {$row == $dj && $pin eq $driver} {
          continue
        }
        for {set j [expr {min($pj, $row)}]} {$j <= max($pj, $row) && $clear} {incr j} {
          if {$j != $pj && [dict exists $blocked $pi,$j]} {
            set clear 0
          }
        }
      }
      if {$clear} {
        return $row
      }
    }
  }
  return -1
}

proc comb_guides {block net blocked} {
  set tech [[$block getDataBase] getTech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set die [$block getDieArea]
  foreach name {li1 met1 met2 met3 met4} {
    set layer($name) [$tech findLayer $name]
  }

  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} {
      continue
    }
    set box [$iterm getBBox]
    set cell [list [gcell_index $xs [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [gcell_index $ys [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$iterm isOutputSignal]} {
      set driver $cell
    } else {
      lappend loads $cell
    }
  }
  set row [spine_row $blocked $driver $loads [llength $ys]]
  if {$row < 0} {
    return 0
  }

  set guides {}
  set columns {}
  foreach pin [concat [list $driver] $loads] {
    lassign $pin i j
    lappend columns $i
    lappend guides [list li1 met1 $i $j $i $j] [list met1 met2 $i $j $i $j] [list met2 met3 $i $j $i $j]
    if {$j != $row || ($pin ne $driver && $row != [lindex $driver 1])} {
      lappend guides [list met3 met4 $i $j $i $j] [list met4 met4 $i [expr {min($j, $row)}] $i [expr {max($j, $row)}]]
      lappend guides [list met3 met4 $i $row $i $row]
    }
  }
  lappend guides [list met3 met3 [tcl::mathfunc::min {*}$columns] $row [tcl::mathfunc::max {*}$columns] $row]

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  lappend xs [$die xMax]
  lappend ys [$die yMax]
  foreach guide [lsort -unique $guides] {
    lassign $guide from to i0 j0 i1 j1
    set box [odb::new_Rect [lindex $xs $i0] [lindex $ys $j0] [lindex $xs [expr {$i1 + 1}]] [lindex $ys [expr {$j1 + 1}]]]
    set created [odb::dbGuide_create $net $layer($from) $layer($to) $box 0]
    if {$from eq "li1"} {
      $created setIsConnectedToTerm 1
    }
  }
  return 1
}

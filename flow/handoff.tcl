# KATSURA-BF hand-off views of the routed block at one corner (HANDOFF_CORNER) in one mode (MODE)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# One corner a session: with several loaded, the fast model takes the slow corner's clock-to-output.
set corner $::env(HANDOFF_CORNER)
set mode $::env(MODE)
set liberty [dict create ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)]
read_liberty [dict get $liberty $corner]
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$::env(DESIGN).odb
set out $::env(HANDOFF_DIR)/$::env(DESIGN)
set work $::env(HANDOFF_DIR)/work
file mkdir $work

# Parasitics
# The func session extracts them and the scan_shift session reads its file, so that both models rest on the
# SPEF that is handed off.
set rc_rules [dict create ss $::env(RC_MAX) tt $::env(RC_NOM) ff $::env(RC_MIN)]
if {$mode eq "func"} {
  extract_parasitics -ext_model_file [dict get $rc_rules $corner]
  write_spef $out.$corner.spef
}
read_spef $out.$corner.spef

# Constraints without drivers and loads
# write_timing_model counts an input's driving cell into every arc of that input (the clock's into every arc),
# and an output's load into every entry of its table, on top of the load that the table adds. The chip's own
# drivers and loads take their place.
set file [open $::env(CONSTRAINTS_DIR)/$mode.sdc]
set text [read $file]
close $file
if {[regsub -all -line {^set_driving_cell .*$} $text {} text] != 1} {
  error "$mode.sdc must set its driving cell in exactly one line"
}
if {[regsub -all -line {^set_load .*$} $text {} text] == 0} {
  error "$mode.sdc sets no output load"
}
set sdc $work/$mode.$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $sdc

# Timing model
write_timing_model -library_name $::env(DESIGN)_${mode}_$corner -cell_name $::env(DESIGN) $out.$mode.$corner.lib

# Views without a corner, from the slow session
if {$corner ne "ss"} {
  exit
}
write_sdc -no_timestamp $out.$mode.sdc
if {$mode ne "func"} {
  exit
}

# Abstract
# Bloating blocks every occupied layer over the whole die. met5 holds only the supply straps, which are pins
# and where the chip grid lands, so its blockage is taken out again.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef
set file [open $work/abstract.lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set section ""
set dropped 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "OBS"} {
    set section obs
  } elseif {$section ne "" && [lindex $words 0] eq "END"} {
    set section ""
  } elseif {$section ne "" && [lindex $words 0] eq "LAYER"} {
    set section [expr {[lindex $words 1] eq "met5" ? "met5" : "obs"}]
    incr dropped [expr {$section eq "met5"}]
  }
  if {$section ne "met5"} {
    lappend kept $line
  }
}
if {$dropped != 1} {
  error "expected one met5 blockage in the abstract, found $dropped"
}

# Antenna figures
# The Tcl API cannot return a pin's antenna areas or a layer's thickness (their getters fill an argument by
# reference), so they are read from the text of the LEFs that this session loaded.
proc read_antenna_figures {path figures_name} {
  upvar $figures_name figures
  set file [open $path]
  set master ""
  set layer ""
  foreach line [split [read $file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      MACRO { set master [lindex $words 1] }
      PIN { set pin [lindex $words 1] }
      LAYER { set layer [lindex $words 1] }
      THICKNESS {
        if {$master eq ""} {
          dict set figures thickness $layer [lindex $words 1]
        }
      }
      ANTENNAGATEAREA - ANTENNADIFFAREA { dict set figures [lindex $words 0] $master/$pin [lindex $words 1] }
    }
  }
  close $file
}

set figures [dict create]
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
  read_antenna_figures $lef figures
}

# Gate and diffusion area on each pin's net, and its wiring by layer
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scale [$block getDbUnitsPerMicron]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set antenna [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set net [$bterm getNet]
  set gate 0.0
  set diffusion 0.0
  foreach iterm [$net getITerms] {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $figures ANTENNAGATEAREA $key]} {
      set gate [expr {$gate + [dict get $figures ANTENNAGATEAREA $key]}]
    }
    if {[dict exists $figures ANTENNADIFFAREA $key]} {
      set diffusion [expr {$diffusion + [dict get $figures ANTENNADIFFAREA $key]}]
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "the net of pin $name has no routed wire"
  }
  set shapes [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        dict lappend shapes [[$shape getTechLayer] getName] \
          [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }

  # Overlapping segments and via pads are merged before their area and outline are measured.
  set metal {}
  set side {}
  set cut {}
  foreach tech_layer [$tech getLayers] {
    set layer [$tech_layer getName]
    if {![dict exists $shapes $layer]} {
      continue
    }
    set rects [dict get $shapes $layer]
    set region [odb::newSetFromRect {*}[lindex $rects 0]]
    foreach rect [lrange $rects 1 end] {
      set region [odb::orSet $region [odb::newSetFromRect {*}$rect]]
    }
    set area 0
    foreach rect [odb::getRectangles $region] {
      incr area [expr {[$rect dx] * [$rect dy]}]
    }
    set area [expr {double($area) / $scale / $scale}]
    if {[$tech_layer getType] eq "CUT"} {
      lappend cut [format "    ANTENNAPARTIALCUTAREA %.6f LAYER %s ;" $area $layer]
      continue
    }
    set perimeter 0
    foreach polygon [odb::getPolygons $region] {
      set previous [lindex [odb::getPoints $polygon] end]
      foreach point [odb::getPoints $polygon] {
        incr perimeter [expr {abs([$point x] - [$previous x]) + abs([$point y] - [$previous y])}]
        set previous $point
      }
    }
    set side_area [expr {double($perimeter) / $scale * [dict get $figures thickness $layer]}]
    lappend metal [format "    ANTENNAPARTIALMETALAREA %.6f LAYER %s ;" $area $layer]
    lappend side [format "    ANTENNAPARTIALMETALSIDEAREA %.6f LAYER %s ;" $side_area $layer]
  }

  # Statement order of the LEF reference: partial areas, diffusion, then the oxide model and its gate area
  set lines [concat $metal $side $cut]
  if {$diffusion > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.6f ;" $diffusion]
  }
  if {$gate > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "    ANTENNAGATEAREA %.6f ;" $gate]
  }
  dict set antenna $name $lines
}

# The figures close each pin, after its ports.
set written {}
set pin ""
foreach line $kept {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "PIN"} {
    set pin [lindex $words 1]
  } elseif {$words eq [list END $pin] && [dict exists $antenna $pin]} {
    lappend written {*}[dict get $antenna $pin]
    dict unset antenna $pin
  }
  lappend written $line
}
if {[dict size $antenna] != 0} {
  error "no pin in the abstract for [join [dict keys $antenna] {, }]"
}
set file [open $out.lef w]
puts -nonewline $file [join $written "\n"]
close $file

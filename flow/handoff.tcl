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
set file [open $out.lef w]
puts -nonewline $file [join $kept "\n"]
close $file

# clk_core insertion delay of the routed block at ss against the trunk plan
set window_low 2.9
set window_high 3.5
set skew_limit 0.6
set mean_tolerance 0.2

proc fail_run {message} {
  puts "FAIL  cannot run, $message"
  exit 2
}

if {[catch {
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  read_liberty $::env(SLOW_LIB)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_db $::env(LATENCY_DB)
  read_spef $::env(LATENCY_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
} message]} {
  fail_run "cannot load the routed block: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne $::env(DESIGN)} {
  fail_run "$::env(LATENCY_DB) holds the block [$block getName], not $::env(DESIGN)"
}

# Unannotated drivers, which no net of the tree may have
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail_run "cannot read the parasitic annotation"
}
set unannotated_pins [regexp -all -inline -line {^\s*(\S+/\S+)\s*$} $annotation]

# Plan rows
set plan_file $::env(TRUNK_PLAN)
set text [read [open $plan_file]]
set plan {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(Gates|AON|G_IN|G_DS|G_MF|All)\s+\S+\s+(\S+)\s+([0-9.]+)} $line -> row driver latency]} {
    dict set plan $row [list $driver $latency]
  }
}
foreach row {Gates AON G_IN G_DS G_MF All} {
  if {![dict exists $plan $row]} {
    fail_run "$plan_file has no $row row"
  }
}

# Sinks by region, traced from the root mux through tree cells and regional gates
set gate_region {}
foreach row {G_IN G_DS G_MF} {
  dict set gate_region [lindex [dict get $plan $row] 0] $row
}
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
proc trace {net region} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set ::tree_drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
      continue
    }
    set inst [$iterm getInst]
    set wrapper [lindex [split [$inst getName] .] 0]
    if {[is_tree_cell $inst]} {
      set output [output_net $inst]
      if {$output ne "NULL"} {
        trace $output $region
      }
    } elseif {[string match *__diode_* [[$inst getMaster] getName]]} {
      # Antenna diodes load the clock nets but clock nothing.
      continue
    } elseif {[dict exists $::gate_region $wrapper]} {
      lappend ::gate_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      trace [[$inst findITerm GCLK] getNet] [dict get $::gate_region $wrapper]
    } else {
      dict lappend ::sinks $region "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set gate_pins {}
set sinks {}
set tree_drivers {}
set root [[[$block findInst u_clk_core_mux.u_cell] findITerm X] getNet]
trace $root AON
foreach {line pin} $unannotated_pins {
  if {[dict exists $tree_drivers $pin]} {
    fail_run "clock net driven by $pin has no extracted parasitics"
  }
}

# Arrivals without the derates, so that the figures are the tree's own delay at ss
unset_timing_derate
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $value]} {
      fail_run "no clock arrival at $pin"
    }
    lappend values $value
  }
  return $values
}
proc summary {values} {
  return [list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set measured {}
set failed 0
if {[llength $gate_pins] != 3} {
  fail_run "found [llength $gate_pins] of the 3 regional gates on the clk_core trunk"
}
lassign [summary [arrivals $gate_pins]] mean low high
set target [lindex [dict get $plan Gates] 1]
set pass [expr {abs($mean - $target) <= $mean_tolerance}]
puts [format "%s  Gates mean %.3f ns against a plan of %.2f ns, 3 gates from %.3f to %.3f ns" \
  [expr {$pass ? "PASS" : "FAIL"}] $mean $target $low $high]
dict set measured Gates [list $mean $low $high [expr {$pass ? "pass" : "fail"}]]
set failed [expr {$failed || !$pass}]

set all_pins {}
set all_values {}
foreach row {AON G_IN G_DS G_MF} {
  if {![dict exists $sinks $row]} {
    fail_run "no sinks found in $row"
  }
  set pins [dict get $sinks $row]
  set values [arrivals $pins]
  lappend all_pins {*}$pins
  lappend all_values {*}$values
  lassign [summary $values] mean low high
  set target [lindex [dict get $plan $row] 1]
  set pass [expr {abs($mean - $target) <= $mean_tolerance}]
  puts [format "%s  %-4s mean %.3f ns against a plan of %.2f ns, %d sinks from %.3f to %.3f ns" \
    [expr {$pass ? "PASS" : "FAIL"}] $row $mean $target [llength $pins] $low $high]
  dict set measured $row [list $mean $low $high [expr {$pass ? "pass" : "fail"}]]
  set failed [expr {$failed || !$pass}]
}

lassign [summary $all_values] mean low high
set outside 0
foreach pin $all_pins value $all_values {
  if {$value < $window_low || $value > $window_high} {
    if {$outside < 10} {
      puts [format "      %s at %.3f ns" $pin $value]
    }
    incr outside
  }
}
set pass [expr {$outside == 0}]
puts [format "%s  every sink within %.1f to %.1f ns: %d of %d outside" [expr {$pass ? "PASS" : "FAIL"}] \
  $window_low $window_high $outside [llength $all_pins]]
set skew [expr {$high - $low}]
set skew_pass [expr {$skew <= $skew_limit}]
puts [format "%s  skew %.3f ns, at most %.1f ns" [expr {$skew_pass ? "PASS" : "FAIL"}] $skew $skew_limit]
set pass [expr {$pass && $skew_pass}]
dict set measured All [list $mean $low $high [expr {$pass ? "pass" : "fail"}]]
set failed [expr {$failed || !$pass}]

# Measured columns into the plan table, aligned under its borders
set lines [split $text "\n"]
set border [lsearch -inline -regexp $lines {^\s*=+(\s+=+){7}\s*$}]
set starts [lmap run [regexp -all -inline -indices {=+} $border] {lindex $run 0}]
set updated {}
foreach line $lines {
  if {[regexp {^\s*(Gates|AON|G_IN|G_DS|G_MF|All)\s} $line -> row]} {
    set cells [lrange [regexp -all -inline {\S+} $line] 0 3]
    foreach value [dict get $measured $row] {
      if {[string is double -strict $value]} {
        set value [format %.2f $value]
      }
      lappend cells $value
    }
    set line ""
    foreach cell $cells start $starts {
      set line [format "%-*s%s" $start $line $cell]
    }
  }
  lappend updated $line
}

# Where the figures go
# TRUNK_LATENCY is the plan itself at katsura_bf. The derivative gets a file of its own with the table alone, so
# that the tree stage reads one set of planned rows and the two levels, signed off side by side, never write
# one file.
set latency_file $::env(TRUNK_LATENCY)
if {[file normalize $latency_file] ne [file normalize $plan_file]} {
  set first [lsearch -regexp $updated {^\.\. table::}]
  set last -1
  set borders 0
  for {set index [expr {$first + 1}]} {$first >= 0 && $index < [llength $updated]} {incr index} {
    if {[regexp {^\s*=+(\s+=+){7}\s*$} [lindex $updated $index]] && [incr borders] == 3} {
      set last $index
      break
    }
  }
  if {$last < 0} {
    fail_run "cannot find the table in $plan_file"
  }
  set caption ".. table:: Trunk plan and measured latency of $::env(DESIGN) at ss"
  set header ".. Generated by checks/clock_latency.tcl from the routed $::env(DESIGN) and the planned columns."
  set updated [list $header "" $caption {*}[lrange $updated [expr {$first + 1}] $last] ""]
}

# Written beside the target and renamed over it, since the other level's make may read the plan meanwhile
set partial $latency_file.[pid]
set file [open $partial w]
puts -nonewline $file [join $updated "\n"]
close $file
file rename -force $partial $latency_file

exit $failed

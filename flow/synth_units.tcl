# Logic cells by unit, against the flat netlist
yosys -import
source $::env(FLOW_DIR)/synth_flat.tcl
set flat_cells [logic_cells $top]

# Each unit kept whole, with its wrappers of macros, clock cells and synchronizers left in the top level
design -reset
read_design --keep-hierarchy
set units {}
foreach line [split [tee -q -s result.string ls] \n] {
  if {[regexp "^\\s+((\\w+)\\\$$top\\.(u_\\w+))\$" $line -> module kind unit] &&
      ![regexp {^(sram_|clock_|reset_sync|sync_2ff)} $kind]} {
    dict set units $unit $module
    setattr -mod -set keep_hierarchy 1 $module
  }
}
synth -top $top -flatten -noabc
map_cells

set report [open $out_dir/units.rpt w]
puts $report [format "%-12s %-28s %12s" unit module "logic cells"]
set total 0
foreach unit [lsort [dict keys $units]] {
  set module [dict get $units $unit]
  set count [logic_cells $module]
  incr total $count
  puts $report [format "%-12s %-28s %12d" $unit [lindex [split $module \$] 0] $count]
}
set count [logic_cells $top]
incr total $count
puts $report [format "%-12s %-28s %12d" "top level" "wrappers and glue" $count]
puts $report [format "%-12s %-28s %12d" total "" $total]
puts $report [format "%-12s %-28s %12d" "flat netlist" "" $flat_cells]
close $report

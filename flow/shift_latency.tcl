# Mean clock arrival of two trees in scan shift at ss, for the tree step
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(SHIFT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/scan_shift.sdc
estimate_parasitics -placement
# Arrivals without the derates, as the trunk plan counts them
unset_timing_derate

set listing [open $::env(SHIFT_SINKS)]
set means {}
foreach line [split [string trim [read $listing]] "\n"] {
  set tree [lindex $line 0]
  set arrivals {}
  foreach pin [lindex $line 1] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      error "$pin has no clk_scan arrival in shift"
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    error "the $tree tree has no sinks"
  }
  lappend means $tree [format %.3f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
close $listing
puts "shift means: $means"

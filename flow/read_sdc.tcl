# Constraints of one mode, read strictly
# A get_* that matches nothing is an error here rather than a warning.
if {[info commands ::sta::sta_warn_only] eq ""} {
  rename ::sta::sta_warn ::sta::sta_warn_only
  proc ::sta::sta_warn {id message} {
    if {$id in {349 351 353 354 355 356 357 359 361 363 366}} {
      ::sta::sta_error $id $message
    }
    ::sta::sta_warn_only $id $message
  }
}

read_sdc $::env(CONSTRAINTS_DIR)/$::env(MODE).sdc

with_output_to_variable unchecked {
  check_setup -verbose -unconstrained_endpoints -no_output_delay -no_clock -multiple_clock -loops -generated_clocks
}
if {[string trim $unchecked] ne ""} {
  puts $unchecked
  error "$::env(MODE).sdc leaves endpoints or registers unconstrained"
}

# check_setup takes an output with only a hold bound as constrained, so setup paths to outputs are counted here.
with_output_to_variable unchecked {
  report_checks -to [all_outputs] -path_delay max -unconstrained -path_group unconstrained -format end \
    -group_path_count 100000 -endpoint_path_count 1
}
set outputs [regexp -all -inline -line {^\S+(?= \(output\))} $unchecked]
if {[llength $outputs]} {
  error "$::env(MODE).sdc leaves setup to [llength $outputs] outputs unconstrained, first [lindex $outputs 0]"
}

# Worst det_* and in_* port paths of one sign-off mode and corner, in a session set up as sign-off's
if {[catch {
  foreach name {PORT_LIBS PORT_DB PORT_SPEF PORT_SDC PORT_SIDE PORT_REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set side $::env(PORT_SIDE)
  set reports $::env(PORT_REPORTS)
  file mkdir $reports

  # Libraries and the routed block
  suppress_message STA 1212
  foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(PORT_DB)

  # Constraints as sign-off held them
  # effective.sdc was written with capacitance in fF and carries no units of its own, so the
  # units are set first. Read under the Liberty's pF, every port load would be 1,000 times too large.
  set_cmd_units -time ns -capacitance fF -resistance kohm
  read_sdc $::env(PORT_SDC)
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # Parasitics, once the port loads are set
  set spef $::env(PORT_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # Worst path of every group, to hold against sign-off's reports
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $reports/groups.rpt

  # Port groups
  set detection_outputs [get_ports {det_valid det_record[*]}]
  set element_inputs [get_ports {in_valid in_first in_data[*]}]
  report_checks -path_delay $side -to $detection_outputs -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $reports/det_outputs.rpt
  report_checks -path_delay $side -from [get_ports det_ready] -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $reports/det_ready.rpt
  report_checks -path_delay $side -from $element_inputs -group_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $reports/in_inputs.rpt
} message]} {
  puts "Error: $message"
  exit 1
}
puts "PORT PATHS WRITTEN"

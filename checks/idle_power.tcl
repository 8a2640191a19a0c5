# Power of one activity window at the typical corner, for check-idle-power
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)

# Cells without a Liberty model
puts "UNMODELED_BEGIN"
set unmodeled {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "NULL"} {
    dict incr unmodeled [get_property $cell ref_name]
  }
}
dict for {name count} $unmodeled {
  puts "$name $count"
}
puts "UNMODELED_END"

read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "PARASITICS_BEGIN"
  puts "nets [llength [get_nets *]]"
  report_parasitic_annotation
  puts "PARASITICS_END"
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "ACTIVITY_BEGIN"
report_activity_annotation
puts "ACTIVITY_END"

# Power by group
puts "POWER_BEGIN"
report_power -digits 6
puts "POWER_END"

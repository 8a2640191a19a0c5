# Full timing of the handed-off netlist, parasitics and constraints, in the terms of a timing model
proc figure {args} {
  puts $::out [join $args " "]
}
proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

set out [open $::env(TIMING_OUT) w]
read_liberty $::env(TIMING_LIBERTY)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(DESIGN)
read_spef $::env(TIMING_SPEF)
read_sdc $::env(TIMING_SDC)

# Output loads of the sign-off constraints, set before the first timing update, since a later one is timed wrongly
set file [open $::env(TIMING_LOADS)]
set loads 0
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_load } $line]} {
    eval $line
    incr loads
  }
}
close $file
if {$loads == 0} {
  error "no set_load in $::env(TIMING_LOADS)"
}
foreach port [all_outputs] {
  figure load [get_full_name $port] [format %.6f [expr {[sta::port_ext_pin_cap $port max] * 1e12}]]
}

# The model carries no derate.
unset_timing_derate

# Parasitics
# A driver without parasitics is allowed only on a net that has no load.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "cannot read the parasitic annotation"
}
set loaded 0
foreach name [regexp -all -inline -line {^\s*\S+/\S+\s*$} $annotation] {
  set pin [sta::find_pin [string trim $name]]
  if {$pin eq "NULL"} {
    error "cannot find the unannotated driver [string trim $name]"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    figure unannotated [get_full_name $pin]
    incr loaded
  }
}
figure annotation $unannotated $loaded

# Port list
foreach port [get_ports *] {
  figure port [get_full_name $port] [get_property $port direction]
}

# Setup and hold from each input: data delay from the port, clock latency at the capture pin and the library margin
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 1] {
      if {[$end is_unconstrained] || [$end is_output_delay]} {
        continue
      }
      # As in the model, only checks against a clock edge count.
      set target [$end target_clk_edge]
      if {$target eq "NULL"} {
        continue
      }
      set edge [expr {[$target transition] eq "^" ? "rise" : "fall"}]
      set clock [get_name [$end target_clk]]
      set path [$end path]
      set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
      set latency [$end target_clk_delay]
      set endpoint [get_full_name [$end pin]]
      if {[$end min_max] eq "max"} {
        figure check $name $clock $edge setup $rf [ns [expr {$delay - $latency + [$end margin]}]] $endpoint
      } else {
        figure check $name $clock $edge hold $rf [ns [expr {$latency - $delay + [$end margin]}]] $endpoint
      }
    }
  }
}

# Clock to output, from the launching clock edge
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_to $port -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1000] {
      if {[$end is_unconstrained]} {
        continue
      }
      set tag [[$end path] tag]
      if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } $tag -> clock mark]} {
        error "cannot read the launching clock of a path to $name from '$tag'"
      }
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      set launch [[sta::find_clock $clock] time $edge]
      figure output $name $clock $edge $rf [ns [expr {[$end data_arrival_time] - $launch}]]
    }
  }
}

# Clock insertion
with_output_to_variable latency {
  report_clock_latency -digits 5
}
figure clock_latency_report
puts $out $latency
figure end
close $out

# Antenna diodes on clock nets in a routed database: the count and the nets that carry them. Our query on the
# database, not a sign-off figure.
#   ODB=build/signoff/LEVEL/layout/final.odb openroad -no_init -no_splash -exit scripts/clock_diodes.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(ODB): no block"
}
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    incr clock_nets
  }
}
if {$clock_nets == 0} {
  error "$::env(ODB): no net of type CLOCK, so no count can be given"
}
set diodes 0
set count 0
set nets {}
foreach inst [$block getInsts] {
  if {![string match *__diode_* [[$inst getMaster] getName]]} {
    continue
  }
  incr diodes
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      incr count
      dict incr nets [$net getName]
    }
  }
}
puts "clock nets: $clock_nets, diodes: $diodes"
dict for {name n} $nets {
  puts [format "  %-48s %d" $name $n]
}
puts "clock-net diodes: $count on [dict size $nets] nets"

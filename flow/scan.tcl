# Mux-D scan replacement of every flop
set block [ord::get_db_block]
set library [ord::get_db]

# Each flop becomes its scan twin of the same drive (dfrtp_1 to sdfrtp_1), which keeps the pins of the flop.
# Until the chains are stitched, each flop shifts its own output, so placement already sees a short net on SCD.
set shift_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__e?df} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set scan_flops {}
foreach inst $flops {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set twin [$library findMaster [regsub {__} $master {__s}]]
  if {$twin eq "NULL"} {
    error "flop $name ($master) has no scan twin"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $shift_enable
  [$scan_flop findITerm SCD] connect [dict get $nets [expr {[dict exists $nets Q] ? "Q" : "Q_N"}]]
  lappend scan_flops $scan_flop
}

# Chains are stitched per root clock: 8 on clk_core and 1 on clk_cfg.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst [$driver getInst]
    if {[string match u_clk_*_mux.* [$inst getName]]} {
      return [lindex [split [$inst getName] .] 0]
    }
    set net [[$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
  }
  return unclocked
}

set domains {}
foreach inst $scan_flops {
  dict incr domains [clock_root [$inst findITerm CLK]]
}
dict for {root count} $domains {
  puts "Scan flops behind $root: $count"
}

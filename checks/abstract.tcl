# Outline, pins, supply metal and macro layers of the routed database, for the check of its abstract
proc figure {args} {
  puts $::out [join $args " "]
}

set out [open $::env(ABSTRACT_OUT) w]
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]

figure dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
figure die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set core [$block getCoreArea]
figure core [$core xMin] [$core yMin] [$core xMax] [$core yMax]

# Pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  figure pin $name [$bterm getSigType] [$bterm getIoType] [llength [$bterm getBPins]]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      figure shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Supply metal on met5
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "met5"} {
        figure strap [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# Masters with met5 metal of their own
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
      figure master_met5 $name
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "met5"} {
          figure master_met5 $name
        }
      }
    }
  }
}
figure end
close $out

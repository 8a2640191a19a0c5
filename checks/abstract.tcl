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

figure block [$block getName]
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

# Cell pins and metal on each signal pin's net, via pads and the pin's own shapes included
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    figure net_term $name [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      figure net_shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        figure net_shape $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      foreach box [$via getBoxes] {
        figure net_shape $name [[$box getTechLayer] getName] [expr {[$point x] + [$box xMin]}] \
          [expr {[$point y] + [$box yMin]}] [expr {[$point x] + [$box xMax]}] [expr {[$point y] + [$box yMax]}]
      }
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

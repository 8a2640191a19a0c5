# KATSURA-BF power grid: met1 rails, met4 straps, met5 straps on the chip's 90 um grid
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(FLOORPLAN_DIR)/$::env(DESIGN).odb
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The chip grid centres a VDD strap on every multiple of 90 um from the die's south edge and a VSS strap halfway.
# pdngen counts the offset to the first strap's centre from the core edge.
set pitch $::env(POWER_PITCH)
set width $::env(POWER_STRAP_WIDTH)
set core_y0 [expr {double([[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron]}]
set first [expr {round(ceil(($core_y0 + $width / 2) / ($pitch / 2)))}]
set offset [expr {$first * $pitch / 2 - $core_y0}]

define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with [expr {$first % 2 ? "GROUND" : "POWER"}]
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width $width -pitch $pitch -spacing [expr {$pitch / 2 - $width}] -offset $offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Each SRAM's met4 supply stripes meet the met5 straps that cross it.
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_cells [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $macro_cells] -orient {R0 R180 MX MY} \
  -halo [lrepeat 4 $::env(MACRO_HALO)] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Every supply pin on its net, and every net whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(PDN_DIR)/$net.errors.rpt
}

write_db $::env(PDN_DIR)/$::env(DESIGN).odb
write_def $::env(PDN_DIR)/$::env(DESIGN).def

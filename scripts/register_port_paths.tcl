# The five worst func setup paths at ss from the register port's command, select, index and write-strobe
# registers, and the five worst into reply_rdata and mag_shift, on a signoff run's folder: its final
# database, its ss SPEF and its effective func SDC. The slacks are OpenSTA's on the run's own files, as
# the signoff command's timing check reads them; our query, not a sign-off figure.
#   RUN=build/signoff/LEVEL openroad -no_init -exit scripts/register_port_paths.tcl
set run $::env(RUN)
suppress_message STA 1212
foreach lib [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
               $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib] {
  read_liberty $lib
}
read_db $run/layout/final.odb
set spef $run/parasitics/ss_100C_1v60.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
read_sdc $run/timing/func/ss_100C_1v60/effective.sdc

set starts [get_cells -quiet {apod_index* table_addr* u_regs.cmd_addr_q* u_regs.cmd_write_q* u_regs.sel_* u_regs.write_*}]
if {![llength $starts]} { error "no register port start registers found" }
puts "start registers: [llength $starts]"
foreach {label filter} [list "from the port's registers" [list -from $starts] \
                             "into reply_rdata and mag_shift" [list -to [get_cells {reply_rdata* mag_shift*}]]] {
  puts "== $label"
  set found 0
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$filter] {
    if {[$end check_role] ne "setup" || $found == 5} continue
    incr found
    puts [format "PATH %+.3f %s %s" [expr {[$end slack] * 1e9}] [sta::get_full_name [sta::get_property $end startpoint]] \
      [sta::get_full_name [$end pin]]]
  }
  if {!$found} { error "no setup path $label" }
}

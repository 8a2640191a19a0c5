# KATSURA-BF hand-off views of the routed block, one corner a session (HANDOFF_CORNER ss or ff)
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set corner $::env(HANDOFF_CORNER)
if {$corner eq "ss"} {
  read_liberty $::env(SLOW_LIB)
  set rc_rules $::env(RC_MAX)
} else {
  read_liberty $::env(FAST_LIB)
  set rc_rules $::env(RC_MIN)
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(FINAL_DIR)/$::env(DESIGN).odb
set out $::env(HANDOFF_DIR)/$::env(DESIGN)

# Parasitics
extract_parasitics -ext_model_file $rc_rules
write_spef $out.$corner.spef

# Timing model at the pins
# With several corners loaded, the fast model would take the slow clock-to-output, so each corner has a session.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/func.sdc
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $out.$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out.lef
  write_verilog $out.v
  write_sdc $out.func.sdc
}

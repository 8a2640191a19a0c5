# KATSURA-BF functional mode
set core_period 12.5
set cfg_period 50.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Functional: both root muxes pass clk_core and clk_cfg.
set_case_analysis 0 [get_ports scan_mode]
# Functional: no shift, so every regional gate follows its enable and every flop takes D.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
# The image-memory writer sits across the die.
set_load 0.030 [get_ports {det_valid det_record[*]}]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Slew
# The SRAM views' 0.04 ns limit on address pins is met by no cell, so those pins are held to this one.
set_max_transition 1.5 [current_design]

source /opt/signoff/sdc.tcl

# clk_core: element input, west edge
set core_outside [at_mean_arrival clk_core]
set element_inputs [get_ports {in_valid in_first in_data[*]}]
set_input_delay {*}$core_outside -max 5.6 $element_inputs
set_input_delay {*}$core_outside -min 0.0 $element_inputs

# clk_core: detection output, east edge
set_input_delay {*}$core_outside -max 8.1 [get_ports det_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports det_ready]
set detection_outputs [get_ports {det_valid det_record[*]}]
set_output_delay {*}$core_outside -max 8.1 $detection_outputs
set_output_delay {*}$core_outside -min 0.0 $detection_outputs

# clk_core: outputs of the core scan chains, which carry no function but are driven by flops once stitched
set core_chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_chain_outputs
set_output_delay {*}$core_outside -min 0.0 $core_chain_outputs

# clk_core: inputs of the core scan chains, which feed the first flop of each chain once stitched
set core_chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_chain_inputs
set_input_delay {*}$core_outside -min 0.0 $core_chain_inputs

# clk_cfg: register port, south edge
set cfg_outside [at_mean_arrival clk_cfg]
set request_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_outside -max 20.0 $request_inputs
set_input_delay {*}$cfg_outside -min 0.0 $request_inputs
set reply_outputs [get_ports {cfg_ack cfg_error cfg_rdata[*]}]
set_output_delay {*}$cfg_outside -max 20.0 $reply_outputs
set_output_delay {*}$cfg_outside -min 0.0 $reply_outputs

# clk_cfg: input of the register port's scan chain
set_input_delay {*}$cfg_outside -max [expr {$cfg_period / 2}] [get_ports {scan_in[8]}]
set_input_delay {*}$cfg_outside -min 0.0 [get_ports {scan_in[8]}]

# clk_cfg: output of the register port's scan chain
set_output_delay {*}$cfg_outside -max [expr {$cfg_period / 2}] [get_ports {scan_out[8]}]
set_output_delay {*}$cfg_outside -min 0.0 [get_ports {scan_out[8]}]

# clk_core and clk_cfg crossings
# Request and acknowledge levels pass two-flop synchronizers and their fields are held, so a core cycle bounds them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Asynchronous clocks: the bound above replaces the hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Request and acknowledge levels pass two-flop synchronizers and their fields are held, so a core cycle bounds them.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# Asynchronous clocks: the bound above replaces the hold check.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]

# Asynchronous resets
set resets [get_ports {rst_core_n rst_cfg_n}]
# The exceptions below end at the registers' data and asynchronous pins. Without -to, every load that
# the resets reach, the antenna diodes on their nets too, was an endpoint of them, so their count
# moved with each routing (2,356 endpoints in run signoff-i, 2,364 in signoff-k at katsura_bf).
set reset_ends [concat [all_registers -data_pins] [all_registers -async_pins]]
# Resets assert asynchronously and release through reset synchronizers, so only their delay is bounded.
set_max_delay -ignore_clock_latency $core_period -from $resets -to $reset_ends
# Resets are asynchronous: the bound above replaces the removal check.
set_false_path -hold -from $resets -to $reset_ends

# CFR engine, functional mode

# Clocks
create_clock -name core_clk -period 889 -waveform {0 444.5} [get_ports core_clk]
create_clock -name cfg_clk -period 1778 -waveform {0 889} [get_ports cfg_clk]

# Uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Add the 10 ps allowed between the core_clk and cfg_clk pins of an instance to every path between the two clocks
set_clock_uncertainty -from core_clk -to cfg_clk -setup 37
set_clock_uncertainty -from cfg_clk -to core_clk -setup 37
set_clock_uncertainty -from core_clk -to cfg_clk -hold 18
set_clock_uncertainty -from cfg_clk -to core_clk -hold 18

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs by 10 % instead, because their Liberty views are typical only
set srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x34 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $srams
set_timing_derate -late -cell_delay 1.10 $srams

# Scan enable
# The layout stages set SCAN_EN_FREE to leave scan_en without case analysis, so that shift paths get hold repair too.
if {![info exists ::env(SCAN_EN_FREE)] || $::env(SCAN_EN_FREE) != 1} {
    # Hold scan_en low, so that every scan flip-flop takes D and every clock gate follows its enable
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" s_axis_*]
set_load 12 [get_ports -filter "direction == output" m_axis_*]
set_load 8 [get_ports -filter "direction == output" s_axil_*]
set_load 8 [get_ports irq]
set_load 8 [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# Input stream
set stream_in [get_ports -filter "direction == input" s_axis_*]
set stream_in_ready [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core -max 355 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 355 $stream_in_ready
set_output_delay {*}$core -min 0 $stream_in_ready

# Output stream
set stream_out [get_ports -filter "direction == output" m_axis_*]
set stream_out_ready [get_ports -filter "direction == input" m_axis_*]
set_input_delay {*}$core -max 445 $stream_out_ready
set_input_delay {*}$core -min 0 $stream_out_ready
set_output_delay {*}$core -max 445 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# AXI4-Lite and interrupt
set axil_in [get_ports -filter "direction == input" s_axil_*]
set axil_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$cfg -max 980 $axil_in
set_input_delay {*}$cfg -min 0 $axil_in
set_output_delay {*}$cfg -max 980 $axil_out
set_output_delay {*}$cfg -min 0 $axil_out

# Resets
set_input_delay {*}$core -max 445 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$cfg -max 980 [get_ports cfg_rst_n]
set_input_delay {*}$cfg -min 0 [get_ports cfg_rst_n]

# Scan ports, chains 0 to 6 on core_clk and chain 7 on cfg_clk
set scan_core [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set scan_cfg [get_ports {scan_in[7]}]
set scan_out_core [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_out_cfg [get_ports {scan_out[7]}]
set_input_delay {*}$core -max 445 $scan_core
set_input_delay {*}$core -min 0 $scan_core
set_input_delay {*}$cfg -max 980 $scan_cfg
set_input_delay {*}$cfg -min 0 $scan_cfg
set_output_delay {*}$core -max 445 $scan_out_core
set_output_delay {*}$core -min 0 $scan_out_core
set_output_delay {*}$cfg -max 980 $scan_out_cfg
set_output_delay {*}$cfg -min 0 $scan_out_cfg

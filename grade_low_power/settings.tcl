# Low-power 1.25 GHz grade layout settings

# Grid, port buffers and hold floor of the 1.25 GHz grade
source [file join [file dirname [file normalize [info script]]] .. grade settings.tcl]

# Clock tree: each SRAM's clock gate stands beside its SRAM behind a tap buffer of its own
set sram_clock_gate ICGx8DC_ASAP7_75t_L
set sram_gate_tap_buffer BUFx12f_ASAP7_75t_L

# Clock tree: register skew at ss at most 1.2's 21.4 ps at this stage and a few ps for the taps
set register_skew_limit 25

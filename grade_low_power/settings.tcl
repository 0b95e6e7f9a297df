# Low-power 1.25 GHz grade layout settings

# Grid, port buffers and hold floor of the 1.25 GHz grade
source [file join [file dirname [file normalize [info script]]] .. grade settings.tcl]

# Clock tree: each SRAM's clock gate is its tap cell
set sram_clock_gate ICGx8DC_ASAP7_75t_L

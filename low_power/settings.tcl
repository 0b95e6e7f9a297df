# Low-power part layout settings

# Clock tree: each SRAM's clock gate is its tap cell, aimed at release 1.1's arrivals
# The aims are 1.1's arrivals at this stage, with the same estimated wires, since the estimate reads up to 56 ps
# later than the extracted layout on the long SRAM taps.
set sram_clock_gate ICGx8DC_ASAP7_75t_L
set sram_arrival_aims [file join [file dirname [info script]] sram_reference.txt]

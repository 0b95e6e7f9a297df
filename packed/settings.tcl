# Packed part layout settings

# Everything of the spare-cell part: the low-power grade's tree, taps and repair, and the spare field
source [file join [file dirname [file normalize [info script]]] .. spares settings.tcl]

# Libraries: the tone table in two register files, the twiddle table in a 256 x 64 and a 256 x 32 SRAM
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram_256x64 fakeram7_256x32 fakeregfile_64x64}

# Libraries: clock and enable pins of each macro
# Each register file has a read clock and a write clock, each behind its own gate.
set macro_clocks {
    fakeram_256x128 {clk ce_in}
    fakeram7_256x34 {clk ce_in}
    fakeram_256x64 {clk ce_in}
    fakeram7_256x32 {clk ce_in}
    fakeregfile_64x64 {rclk ren_in wclk wen_in}
}
set macro_clock_inputs {
    fakeregfile_64x64 {rclk {raddr_in* ren_in} wclk {waddr_in* wdata_in* wmask_in* wen_in}}
}

# Floorplan: an outline of its own, derived at 53% starting utilization and frozen at the part's RTL freeze
# The aspect ratio sets the core's height to 177.12 um, the first multiple of the 2.16 um row and track grid above
# the 176.04 um that SB0 and SB1 need with their halos. From 7,176.0 um2 of synthesized cells and 7,235.2 um2 of
# macros, the first placement derived a core of 153.414 x 177.12 um, which is kept.
set aspect_ratio 1.155
set frozen_core {153.414 177.12}

# Floorplan: macros by role, as {master instance-pattern orientation}
# The twiddle macros and the register files face west, into the multiplier and gradient channels.
set macro_plan [file normalize [file join [file dirname [info script]] macro_plan.tcl]]
set macro_roles {
    symbol_buffer_0 {fakeram_256x128 {^u_symbol_buffer_0[./]u_macro$} MY}
    symbol_buffer_1 {fakeram_256x128 {^u_symbol_buffer_1[./]u_macro$} MY}
    symbol_buffer_2 {fakeram_256x128 {^u_symbol_buffer_2[./]u_macro$} R0}
    bank_0          {fakeram7_256x34 {^u_bank_0[./]u_macro$} MY}
    bank_1          {fakeram7_256x34 {^u_bank_1[./]u_macro$} R0}
    bank_2          {fakeram7_256x34 {^u_bank_2[./]u_macro$} MY}
    bank_3          {fakeram7_256x34 {^u_bank_3[./]u_macro$} R0}
    twiddle_table_0 {fakeram_256x64 {^u_twiddle_table[./]u_macro_0$} R0}
    twiddle_table_1 {fakeram7_256x32 {^u_twiddle_table[./]u_macro_1$} R0}
    tone_table_0    {fakeregfile_64x64 {^u_tone_table[./]u_macro_0$} R0}
    tone_table_1    {fakeregfile_64x64 {^u_tone_table[./]u_macro_1$} R0}
}
set gradient_roles {tone_table_0 tone_table_1}
set north_pin_end_role tone_table_0

# Global placement: the spare field's grid at a pitch under 14 um x sqrt(2)
# A cell in the middle of a grid square then lies 12.7 um from its four groups.
set spare_pitch 18.0

# Clock tree: an SRAM tap may take the tree net that it taps to 70 ps of estimated slew, not 75
# Six of the thirteen taps of the first build met on one upper tree net, which global route then read at 80.3 ps
# against the 80 ps limit, where the tree stage's estimate had held it under 80.
set tap_slew_aim 70

# CFR layout settings

# Libraries
set cell_vts {L SL}
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram7_64x256}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* ICGx* SDFL*}
set slvt_cells {*_ASAP7_75t_SL}
set tap_master TAPCELL_ASAP7_75t_L

# Floorplan: outline
set target_utilization 0.53
set aspect_ratio 1.18
set aspect_range {1.0 1.4}
set core_margin 2.16
# Core width and height in um, frozen at RTL freeze from the netlist at 53% utilization
set frozen_core {157.626 185.76}

# Floorplan: macro columns and channels, west to east
set west_strip 12.0
set buffer_channel 27.0
set peak_channel 14.0
set permutation_channel 14.0
set butterfly_row 20.0
set gradient_channel 20.0
set min_channel 10.0
set macro_halo 2.0
set row_grid_y 2.16

# Floorplan: macros by role, as {master instance-pattern orientation}
set macro_roles {
    symbol_buffer_0 {fakeram_256x128 {^u_symbol_buffer_0[./]u_macro$} MY}
    symbol_buffer_1 {fakeram_256x128 {^u_symbol_buffer_1[./]u_macro$} MY}
    symbol_buffer_2 {fakeram_256x128 {^u_symbol_buffer_2[./]u_macro$} R0}
    bank_0          {fakeram7_256x34 {^u_bank_0[./]u_macro$} MY}
    bank_1          {fakeram7_256x34 {^u_bank_1[./]u_macro$} R0}
    bank_2          {fakeram7_256x34 {^u_bank_2[./]u_macro$} MY}
    bank_3          {fakeram7_256x34 {^u_bank_3[./]u_macro$} R0}
    twiddle_table   {fakeram_256x128 {^u_twiddle_table[./]u_macro$} R0}
    tone_table      {fakeram7_64x256 {^u_tone_table[./]u_macro$} R0}
}

# Floorplan: pins
set pin_order_file [file join [file dirname [info script]] pin_order.txt]
set pin_corner_keepout 3.0
set pin_macro_keepout 2.0

# Floorplan: taps
# Each row gets a tap every 2 x 25 um, staggered against its neighbours, so that no site is more than 25 um
# from a tap in its own row, inside the 30 um well-tie rule.
set tap_distance 25.0

# Power grid: rails, straps and the top mesh
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.30}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set m7_strap {width 0.544 spacing 0.32 pitch 21.6 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Routing layers
set signal_layers M2-M7
set clock_layers M5-M7

# Scan
set scan_chains_core 7
set scan_chains_cfg 1
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Global placement
set place_density 0.62
set place_seed 1

# Placement repair
set setup_margin 0
set max_slvt_share 0.35
set max_placed_utilization 0.70

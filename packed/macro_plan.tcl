# Packed part macro places

# Macro sizes
foreach {role name} {symbol_buffer_0 buffer bank_0 bank twiddle_table_0 twiddle_wide twiddle_table_1 twiddle_narrow
                     tone_table_0 tone} {
    set master [[dict get $macros $role] getMaster]
    set width($name) [expr {[$master getWidth] / double($dbu)}]
    set height($name) [expr {[$master getHeight] / double($dbu)}]
}

# Place the symbol buffers: SB0 and SB1 face the buffer channel from the west, SB2 from the east
set buffer_x [expr {$core_x0 + $west_strip}]
set buffer2_x [expr {$buffer_x + $width(buffer) + $buffer_channel}]
place symbol_buffer_0 $buffer_x [expr {$core_y1 - $height(buffer)}]
place symbol_buffer_1 $buffer_x $core_y0
place symbol_buffer_2 $buffer2_x $core_y0

# Stack the two register files of the tone table in the north-east corner, facing the gradient unit
# Two halos apart they keep no row between them.
set stack_gap [expr {2 * $macro_halo}]
set tone_x [expr {$core_x1 - $width(tone)}]
place tone_table_0 $tone_x [expr {$core_y1 - $height(tone)}]
set tone_y [expr {$core_y1 - 2 * $height(tone) - $stack_gap}]
place tone_table_1 $tone_x $tone_y

# Stack the two twiddle macros on the east edge below, about the spine, facing the multipliers
set spine_y [expr {($core_y0 + $tone_y) / 2}]
place twiddle_table_0 [expr {$core_x1 - $width(twiddle_wide)}] [expr {$spine_y + $stack_gap / 2}]
place twiddle_table_1 [expr {$core_x1 - $width(twiddle_narrow)}] \
    [expr {$spine_y - $stack_gap / 2 - $height(twiddle_narrow)}]

# Place the banks as two facing pairs, with the butterfly row between the pairs
set bank_west_x [expr {$buffer2_x + $width(buffer) + $peak_channel}]
set bank_east_x [expr {$bank_west_x + $width(bank) + $permutation_channel}]
set bank_north_y [expr {$spine_y + $butterfly_row / 2}]
set bank_south_y [expr {$spine_y - $butterfly_row / 2 - $height(bank)}]
place bank_0 $bank_west_x $bank_north_y
place bank_1 $bank_east_x $bank_north_y
place bank_2 $bank_west_x $bank_south_y
place bank_3 $bank_east_x $bank_south_y

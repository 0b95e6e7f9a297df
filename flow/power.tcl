# CFR power grid

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
read_db $build_dir/2_floorplan.odb
puts "power: read $build_dir/2_floorplan.odb"

# Connect the supply pins of cells, taps and macros
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Add a strap pattern to a grid
proc add_straps {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] \
        -offset [dict get $settings offset]
}

# Build the core grid: M1 and M2 rails, M5 to M7 straps, and the M8 and M9 mesh with the supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_straps core M5 $m5_strap
add_straps core M6 $m6_strap
add_straps core M7 $m7_strap
add_straps core M8 $m8_strap
add_straps core M9 $m9_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $m6_m7_cut_pitch $m6_m7_cut_pitch]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $m8_m9_cut_pitch $m8_m9_cut_pitch]

# Land the M5 straps on the SRAMs' M4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

# Build and check the grid
pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/power_$net.rpt
}

# Check that every cell and macro has both supplies
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open]} {
    fail "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
}

# Check that each SRAM's M4 supply pins have vias up to the M5 straps
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set vias 0
        foreach swire [[$block findNet $net] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                if {$via eq "NULL"} {
                    set via [$sbox getTechVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                    incr vias
                }
            }
        }
        if {$vias == 0} {
            fail "[$inst getName] has no via on its $net pins"
        }
    }
}

# Count the grid's shapes by layer
set report [open $report_dir/power.txt w]
foreach net {VDD VSS} {
    set count [dict create]
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                dict incr count via
            } else {
                dict incr count [[$sbox getTechLayer] getName]
            }
        }
    }
    puts $report "$net $count"
    puts "power: $net shapes by layer: $count"
}
close $report

# Write the checkpoint
write_db $build_dir/3_power.odb
puts "power: wrote $build_dir/3_power.odb in [expr {[clock seconds] - $start}] s"

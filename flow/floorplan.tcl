# CFR floorplan

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]

# Read the netlist
puts "floorplan: reading $build_dir/1_synth.v"
read_verilog $build_dir/1_synth.v
link_design cfr
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master and instance name
set macro_area 0.0
set macros [dict create]
foreach {role entry} $macro_roles {
    lassign $entry master pattern orientation
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] instances of $master match $pattern for $role"
    }
    dict set macros $role [lindex $found 0]
    set master [[lindex $found 0] getMaster]
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch [dict values $macros] $inst] < 0} {
        fail "macro [$inst getName] has no role in the floorplan"
    }
}

# Size the core from the synthesized cell area and the macros, unless the outline is frozen
lassign [cell_summary] cell_count cell_area
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set site_width 0.054
if {[llength $frozen_core] == 2} {
    lassign $frozen_core core_width core_height
    puts "floorplan: the outline is frozen"
} else {
    set core_width [expr {round(sqrt($core_area / $aspect_ratio) / $site_width) * $site_width}]
    set core_height [expr {round($core_width * $aspect_ratio / $row_grid_y) * $row_grid_y}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d cells, %.1f um2 of cells, %.1f um2 of macros" $cell_count $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, utilization %.1f %%" \
    $core_width $core_height $die_width $die_height [expr {$core_height / $core_width}] [expr {100 * $utilization}]]

# Make the rows and tracks
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Snap a macro corner to the site grid in x and to the row and M4 track grid in y
proc snap {value grid origin} {
    return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# Place one macro by its lower-left corner
proc place {role x y} {
    global macros macro_roles dbu site_width row_grid_y core_x0 core_y0
    set inst [dict get $macros $role]
    set orientation [lindex [dict get $macro_roles $role] 2]
    set x [snap $x $site_width $core_x0]
    set y [snap $y $row_grid_y $core_y0]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-16s %-16s %-3s at %8.3f %8.3f" $role [[$inst getMaster] getName] $orientation $x $y]
}

# Place the macros by the part's plan, 1.0's unless its settings name another
if {![info exists macro_plan]} {
    set macro_plan $flow_dir/macro_plan.tcl
}
source $macro_plan

# Collect the macro boxes in microns
proc box {inst} {
    global dbu
    set bbox [$inst getBBox]
    return [list [expr {[$bbox xMin] / double($dbu)}] [expr {[$bbox yMin] / double($dbu)}] \
        [expr {[$bbox xMax] / double($dbu)}] [expr {[$bbox yMax] / double($dbu)}]]
}
set boxes [dict create]
dict for {role inst} $macros {
    dict set boxes $role [box $inst]
}

# Check that each macro lies in the core, on the grids, and clear of the others
dict for {role bounds} $boxes {
    lassign $bounds x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
        fail "$role lies outside the core: $bounds"
    }
    set inst [dict get $macros $role]
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$role has orientation [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {round($x - $core_x0 * $dbu) % round($site_width * $dbu) != 0 ||
        round($y - $core_y0 * $dbu) % round($row_grid_y * $dbu) != 0} {
        fail "$role is off the site, row and track grid"
    }
    dict for {other others} $boxes {
        lassign $others u0 v0 u1 v1
        if {$other ne $role && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            fail "$role overlaps $other"
        }
    }
}

# Measure the free channel in front of each pin face, up to the next macro or the core edge
# The tone table's pin face looks into the gradient unit, which needs a wider channel.
if {![info exists gradient_roles]} {
    set gradient_roles {tone_table}
}
set channels [dict create]
dict for {role bounds} $boxes {
    lassign $bounds x0 y0 x1 y1
    set east_facing [expr {[[dict get $macros $role] getOrient] eq "MY"}]
    set free [expr {$east_facing ? $core_x1 - $x1 : $x0 - $core_x0}]
    dict for {other others} $boxes {
        lassign $others u0 v0 u1 v1
        if {$other eq $role || $v1 <= $y0 || $v0 >= $y1} continue
        if {$east_facing && $u0 >= $x1} {
            set free [expr {min($free, $u0 - $x1)}]
        } elseif {!$east_facing && $u1 <= $x0} {
            set free [expr {min($free, $x0 - $u1)}]
        }
    }
    set needed [expr {$role in $gradient_roles ? $gradient_channel : $min_channel}]
    puts [format "floorplan: %-16s pin channel %6.2f um" $role $free]
    if {$free < $needed - 0.2} {
        fail "$role has a pin channel of $free um, under $needed um"
    }
    dict set channels $role $free
}

# Put soft blockages into gaps under the least channel width, between macros and to the core edge
# Gaps within both halos hold no rows and need none.
set halo_gap [expr {2 * $macro_halo}]
set gaps {}
dict for {role bounds} $boxes {
    lassign $bounds x0 y0 x1 y1
    set edges [list [list core_west $core_x0 $y0 $core_x0 $y1] [list core_east $core_x1 $y0 $core_x1 $y1] \
        [list core_south $x0 $core_y0 $x1 $core_y0] [list core_north $x0 $core_y1 $x1 $core_y1]]
    dict for {other others} $boxes {
        if {$other ne $role} {
            lappend edges [concat $other $others]
        }
    }
    foreach edge $edges {
        lassign $edge other u0 v0 u1 v1
        set overlap_y [expr {min($y1, $v1) - max($y0, $v0)}]
        set overlap_x [expr {min($x1, $u1) - max($x0, $u0)}]
        if {$overlap_y > 0 && $u0 >= $x1 - 1e-6 && $u0 - $x1 > $halo_gap && $u0 - $x1 < $min_channel} {
            lappend gaps [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
        }
        if {$overlap_x > 0 && $v0 >= $y1 - 1e-6 && $v0 - $y1 > $halo_gap && $v0 - $y1 < $min_channel} {
            lappend gaps [list [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
        }
        if {$other eq "core_west" && $overlap_y > 0 && $x0 - $core_x0 > $halo_gap && $x0 - $core_x0 < $min_channel} {
            lappend gaps [list $core_x0 $y0 $x0 $y1]
        }
        if {$other eq "core_south" && $overlap_x > 0 && $y0 - $core_y0 > $halo_gap && $y0 - $core_y0 < $min_channel} {
            lappend gaps [list $x0 $core_y0 $x1 $y0]
        }
    }
}
foreach gap [lsort -unique $gaps] {
    lassign [lmap value $gap {expr {round($value * $dbu)}}] x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setSoft
    puts [format "floorplan: soft blockage %.2f %.2f %.2f %.2f" {*}$gap]
}

# Read the pin order
set pins {west {} north {}}
set stream [open $pin_order_file]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line edge layer name
    dict lappend pins $edge [list $layer $name]
}
close $stream
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set ordered [lmap entry [concat [dict get $pins west] [dict get $pins north]] {lindex $entry 1}]
set missing [lmap name $ports {expr {$name in $ordered ? [continue] : $name}}]
set unknown [lmap name $ordered {expr {$name in $ports ? [continue] : $name}}]
if {[llength $missing] || [llength $unknown]} {
    fail "pin order and netlist differ: missing [lrange $missing 0 9], unknown [lrange $unknown 0 9]"
}

# Snap a pin coordinate to the nearest track of its layer
proc on_track {layer_name value axis} {
    global block dbu
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set pattern [expr {$axis eq "y" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0]}]
    lassign $pattern origin count step
    set index [expr {round(($value * $dbu - $origin) / double($step))}]
    set index [expr {max(0, min($count - 1, $index))}]
    return [expr {($origin + $index * $step) / double($dbu)}]
}

# Place the west pins, north to south, evenly over the edge
set west [dict get $pins west]
set top [expr {$core_y1 - $pin_corner_keepout}]
set pitch [expr {($top - $core_y0 - $pin_corner_keepout) / ([llength $west] - 1)}]
set index 0
foreach entry $west {
    lassign $entry layer name
    set y [on_track $layer [expr {$top - $index * $pitch}] y]
    place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
    incr index
}
puts [format "floorplan: %d west pins at a pitch of %.3f um" [llength $west] $pitch]

# Place the north pins, west to east, between SB0 and the tone table
set north [dict get $pins north]
if {![info exists north_pin_end_role]} {
    set north_pin_end_role tone_table
}
set left [expr {[lindex [dict get $boxes symbol_buffer_0] 2] + $pin_macro_keepout}]
set right [expr {[lindex [dict get $boxes $north_pin_end_role] 0] - $pin_macro_keepout}]
set pitch [expr {($right - $left) / ([llength $north] - 1)}]
set index 0
foreach entry $north {
    lassign $entry layer name
    set x [on_track $layer [expr {$left + $index * $pitch}] x]
    place_pin -pin_name $name -layer $layer -location [list $x $die_height] -force_to_die_boundary
    incr index
}
puts [format "floorplan: %d north pins at a pitch of %.3f um" [llength $north] $pitch]

# Insert taps and end caps, after cutting the rows around each macro by its halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check that every row has a tap, including the short rows beside macros, and how far a site is from one
set taps_by_row [dict create]
set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set bbox [$inst getBBox]
        dict lappend taps_by_row [$bbox yMin] [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        incr tap_count
    }
}
set short_rows 0
set worst_tap_distance 0.0
foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox xMax] - [$bbox xMin] < 14 * $dbu} {
        incr short_rows
    }
    set centres {}
    if {[dict exists $taps_by_row [$bbox yMin]]} {
        foreach x [dict get $taps_by_row [$bbox yMin]] {
            if {$x >= [$bbox xMin] && $x <= [$bbox xMax]} {
                lappend centres $x
            }
        }
    }
    if {[llength $centres] == 0} {
        fail "row [$row getName] has no tap"
    }
    set centres [lsort -integer $centres]
    set gaps [list [expr {[lindex $centres 0] - [$bbox xMin]}] [expr {[$bbox xMax] - [lindex $centres end]}]]
    foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
        lappend gaps [expr {($right - $left) / 2}]
    }
    set worst_tap_distance [expr {max($worst_tap_distance, [tcl::mathfunc::max {*}$gaps] / double($dbu))}]
}
puts [format "floorplan: %d taps, %d rows (%d under 14 um wide), every row tapped, farthest site %.1f um from a tap" \
    $tap_count [llength [$block getRows]] $short_rows $worst_tap_distance]
if {$worst_tap_distance > 30.0} {
    fail "a site lies $worst_tap_distance um from the nearest tap in its row, over 30 um"
}

# Swap every flip-flop for its scan twin
source $flow_dir/scan_swap.tcl

# Report
set placed_utilization [report_utilization "floorplan"]
set report [open $report_dir/floorplan.json w]
puts $report "\{"
puts $report [format "  \"cell_area_um2\": %.3f," $cell_area]
puts $report [format "  \"macro_area_um2\": %.3f," $macro_area]
puts $report [format "  \"core\": \[%.3f, %.3f, %.3f, %.3f\]," $core_x0 $core_y0 $core_x1 $core_y1]
puts $report [format "  \"die\": \[0, 0, %.3f, %.3f\]," $die_width $die_height]
puts $report [format "  \"target_utilization\": %.4f," $target_utilization]
puts $report [format "  \"utilization\": %.4f," $utilization]
puts $report [format "  \"utilization_with_scan_and_taps\": %.4f," $placed_utilization]
puts $report "  \"channels\": \{[join [lmap {role free} $channels {format {"%s": %.3f} $role $free}] {, }]\}"
puts $report "\}"
close $report

# Write the checkpoint
write_db $build_dir/2_floorplan.odb
puts "floorplan: wrote $build_dir/2_floorplan.odb in [expr {[clock seconds] - $start}] s"

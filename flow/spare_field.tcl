# Spare cell field

# Spare groups go in after the first global placement and before the scan stitch, so that their flip-flops join the
# chains of their clock. Each group is legalized at the free sites nearest its point and fixed there. The sites taken
# by taps, end caps, blockages and earlier groups count as occupied; the other cells are only globally placed here and
# are legalized around the groups later.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_start [clock seconds]

# Group mix, as role, master and count
set spare_gates {inv INVx2 2 buf BUFx2 1 nand NAND2xp5 2 nor NOR2xp33 2 aoi AOI22xp5 1 oai OAI22xp5 1
                 xor XOR2xp5 1 ao AO22x1 1}
proc spare_master {name} {
    global db spare_flavour
    set master [$db findMaster ${name}$spare_flavour]
    if {$master eq "NULL"} {
        fail "spare field: no master ${name}$spare_flavour"
    }
    return $master
}

# Find the input port behind a net, through buffers, inverters and clock gates
proc spare_port_of {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
            continue
        }
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Collect the functional registers with their clocks, places and scan enable nets
# Global placement buffers scan_en, so each spare flip-flop takes the SE net of the nearest functional one.
set registers {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set clock [spare_port_of [[$inst findITerm CLK] getNet]]
    if {$clock ni {core_clk cfg_clk}} {
        fail "spare field: [$inst getName] is clocked from '$clock'"
    }
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [spare_port_of $enable] ne "scan_en"} {
        fail "spare field: the SE pin of [$inst getName] is not reached from scan_en"
    }
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $clock $enable]
}
puts "spare field: [llength $registers] functional registers"

# Collect the rows and what already stands in them
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
set row_base [lindex $rows 0 0]
set taken [dict create]
proc spare_take {x0 y0 x1 y1} {
    global taken row_base row_height
    set first [expr {max(0, ($y0 - $row_base) / $row_height)}]
    set last [expr {($y1 - 1 - $row_base) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
        dict lappend taken $index [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Index the rows by their place, so that a row's number gives its entry
set row_at [dict create]
foreach row $rows {
    dict lappend row_at [expr {([lindex $row 0] - $row_base) / $row_height}] $row
}

# Find the free place nearest a point for a cell of a given width, as {x y orient distance row}, or {} if none
proc spare_site {px py width} {
    global row_at taken row_base row_height
    set best {}
    set centre_row [expr {int(($py - $row_base) / $row_height)}]
    for {set offset 0} {$offset < 40} {incr offset} {
        foreach index [lsort -unique [list [expr {$centre_row - $offset}] [expr {$centre_row + $offset}]]] {
            if {![dict exists $row_at $index]} continue
            foreach row [dict get $row_at $index] {
                lassign $row y0 y1 x0 x1 site orient
                set dy [expr {($y0 + $y1) / 2.0 - $py}]
                if {$best ne "" && abs($dy) >= [lindex $best 3]} continue
                set busy [expr {[dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {}}]
                set free {}
                set cursor $x0
                foreach span $busy {
                    lassign $span a b
                    if {$a > $cursor} {
                        lappend free [list $cursor [expr {min($a, $x1)}]]
                    }
                    set cursor [expr {max($cursor, $b)}]
                }
                if {$cursor < $x1} {
                    lappend free [list $cursor $x1]
                }
                foreach span $free {
                    lassign $span a b
                    set low [expr {$x0 + (($a - $x0 + $site - 1) / $site) * $site}]
                    set high [expr {$x0 + (($b - $width - $x0) / $site) * $site}]
                    if {$high < $low} continue
                    set x [expr {$x0 + round(($px - $width / 2.0 - $x0) / double($site)) * $site}]
                    set x [expr {min(max($x, $low), $high)}]
                    set dx [expr {$x + $width / 2.0 - $px}]
                    set distance [expr {hypot($dx, $dy)}]
                    if {$best eq "" || $distance < [lindex $best 3]} {
                        set best [list $x $y0 $orient $distance $index]
                    }
                }
            }
        }
        if {$best ne "" && [lindex $best 3] < $offset * $row_height} break
    }
    return $best
}

# Place one spare cell at the free sites nearest a point, fix it and take its sites
proc spare_place {inst px py} {
    global taken
    set width [[$inst getMaster] getWidth]
    set site [spare_site $px $py $width]
    if {$site eq ""} {
        fail "spare field: no free site near ([expr {$px / 1000.0}], [expr {$py / 1000.0}]) for [$inst getName]"
    }
    lassign $site x y orient distance index
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $index [list $x [expr {$x + $width}]]
}

# Count the functional registers of each clock within reach of a point, and take the majority, core_clk on a tie
proc spare_majority {px py} {
    global registers spare_reach
    set counts [dict create core_clk 0 cfg_clk 0]
    foreach register $registers {
        lassign $register x y clock
        if {hypot($x - $px, $y - $py) <= $spare_reach} {
            dict incr counts $clock
        }
    }
    set clock [expr {[dict get $counts cfg_clk] > [dict get $counts core_clk] ? "cfg_clk" : "core_clk"}]
    return [list $clock [dict get $counts core_clk] [dict get $counts cfg_clk]]
}

# Make a tie cell and its net for a group
# The net takes a name of its own, since a netlist reader refuses a cell and a wire of one name.
proc spare_tie {group role} {
    global block
    set tie [odb::dbInst_create $block [spare_master TIELOx1] "spare_${group}_$role"]
    set net [odb::dbNet_create $block "spare_${group}_${role}_low"]
    [$tie findITerm L] connect $net
    $tie setDoNotTouch 1
    return [list $tie $net]
}

# Make a spare flip-flop on a clock, with D tied and SE on scan_en, and leave SI and QN to the stitch
proc spare_flop {name clock tie_net px py} {
    global block registers
    set flop [odb::dbInst_create $block [spare_master SDFHx1] $name]
    [$flop findITerm CLK] connect [$block findNet $clock]
    [$flop findITerm D] connect $tie_net
    set best 1e9
    foreach register $registers {
        set distance [expr {hypot([lindex $register 0] - $px, [lindex $register 1] - $py)}]
        if {$distance < $best} {
            set best $distance
            set enable [lindex $register 3]
        }
    }
    [$flop findITerm SE] connect $enable
    return $flop
}

# Make a group's gates, every input on its tie net and every output left open
proc spare_gates {group tie_net} {
    global block spare_gates
    set cells {}
    foreach {role name count} $spare_gates {
        for {set index 0} {$index < $count} {incr index} {
            set suffix [expr {$count > 1 ? $index : ""}]
            set gate [odb::dbInst_create $block [spare_master $name] "spare_${group}_$role$suffix"]
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            $gate setDoNotTouch 1
            lappend cells [list $gate $role]
        }
    }
    return $cells
}

# Build, place and record one group at a point in um
set record {}
set groups {}
proc spare_group {group kind px py {flops 1} {clock ""}} {
    global dbu record groups
    if {$clock eq ""} {
        lassign [spare_majority $px $py] clock core_count cfg_count
    } else {
        lassign [spare_majority $px $py] - core_count cfg_count
    }
    lassign [spare_tie $group tie] tie tie_net
    set cells [list [list $tie tie]]
    set flop_tie_net $tie_net
    if {$flops > 1} {
        lassign [spare_tie $group tie_ff] flop_tie flop_tie_net
        lappend cells [list $flop_tie tie_ff]
    }
    for {set index 0} {$index < $flops} {incr index} {
        set name [expr {$flops > 1 ? [format "spare_%s_ff%02d" $group $index] : "spare_${group}_ff"}]
        lappend cells [list [spare_flop $name $clock $flop_tie_net $px $py] ff]
    }
    set cells [concat $cells [spare_gates $group $tie_net]]
    $tie_net setDoNotTouch 1
    $flop_tie_net setDoNotTouch 1

    # Place the widest cells first, nearest the point
    set x [expr {round($px * $dbu)}]
    set y [expr {round($py * $dbu)}]
    set box {}
    foreach entry [lsort -decreasing -command {apply {{a b} {
            expr {[[[lindex $a 0] getMaster] getWidth] - [[[lindex $b 0] getMaster] getWidth]}}}} $cells] {
        lassign $entry inst role
        spare_place $inst $x $y
        set cell_box [$inst getBBox]
        if {$box eq ""} {
            set box [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, [$cell_box xMin])}] [expr {min($y0, [$cell_box yMin])}] \
                [expr {max($x1, [$cell_box xMax])}] [expr {max($y1, [$cell_box yMax])}]]
        }
        lassign [$inst getLocation] cell_x cell_y
        lappend record [format "cell %s %s %s %s %d %d %s %s" [$inst getName] [[$inst getMaster] getName] $group \
            $role $cell_x $cell_y [expr {[$inst getOrient] eq "MX" ? "FS" : "N"}] [expr {$role eq "ff" ? $clock : "-"}]]
    }
    lappend record [format "group %s %s %.2f %.2f %s %d %d" $group $kind $px $py $clock $core_count $cfg_count]
    lappend groups [list $group $kind {*}[lmap value $box {expr {$value / double($dbu)}}]]
}

# Find the strips and channels narrower than the pitch, between facing macros or a macro and the core edge
# Each is a box in um with its long direction; macros count with their halos.
# The SRAMs' pins lie on their west edge in R0 and on their east edge when mirrored.
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
set obstacles {}
set pin_faces {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] / double($dbu) - $macro_halo}] \
        [expr {[$box yMin] / double($dbu) - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}] \
        [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    lappend pin_faces [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set sides [list [list $core_x0 -1e9 $core_x0 1e9] [list $core_x1 -1e9 $core_x1 1e9] \
    [list -1e9 $core_y0 1e9 $core_y0] [list -1e9 $core_y1 1e9 $core_y1]]
proc spare_clear {x0 y0 x1 y1} {
    global obstacles
    foreach box $obstacles {
        lassign $box a0 b0 a1 b1
        if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
            return 0
        }
    }
    return 1
}
set strips {}
foreach first $obstacles {
    foreach second [concat $obstacles $sides] {
        lassign $first a0 b0 a1 b1
        lassign $second c0 d0 c1 d1
        foreach {axis gap_start gap_end low high} [list \
                x $a1 $c0 [expr {max($b0, $d0)}] [expr {min($b1, $d1)}] \
                x $c1 $a0 [expr {max($b0, $d0)}] [expr {min($b1, $d1)}] \
                y $b1 $d0 [expr {max($a0, $c0)}] [expr {min($a1, $c1)}] \
                y $d1 $b0 [expr {max($a0, $c0)}] [expr {min($a1, $c1)}]] {
            set gap [expr {$gap_end - $gap_start}]
            if {$gap <= 1.0 || $gap >= $spare_pitch || $high - $low < 1.0} continue
            if {$axis eq "x"} {
                set strip [list $gap_start [expr {max($low, $core_y0)}] $gap_end [expr {min($high, $core_y1)}] y]
            } else {
                set strip [list [expr {max($low, $core_x0)}] $gap_start [expr {min($high, $core_x1)}] $gap_end x]
            }
            if {[spare_clear {*}[lrange $strip 0 3]] && $strip ni $strips} {
                lappend strips $strip
            }
        }
    }
}

# Put a line of points at most a pitch apart along the centre of each strip, half a spacing in from its ends
set points {}
foreach strip $strips {
    lassign $strip x0 y0 x1 y1 direction
    set length [expr {$direction eq "y" ? $y1 - $y0 : $x1 - $x0}]
    set count [expr {max(1, int(ceil($length / $spare_pitch)))}]
    for {set index 0} {$index < $count} {incr index} {
        set along [expr {($index + 0.5) * $length / $count}]
        if {$direction eq "y"} {
            lappend points [list strip [expr {($x0 + $x1) / 2.0}] [expr {$y0 + $along}]]
        } else {
            lappend points [list strip [expr {$x0 + $along}] [expr {($y0 + $y1) / 2.0}]]
        }
    }
    puts [format "spare field: strip x %.1f..%.1f um, y %.1f..%.1f um, groups %d" $x0 $x1 $y0 $y1 $count]
}

# Move a point that falls on a macro or its halo to the nearest open edge, or give {} if that is over half a pitch
# A point moved to a pin face stands clear of the band where the SRAM's pin wires fan out.
proc spare_open_point {x y} {
    global obstacles pin_faces core_x0 core_y0 core_x1 core_y1 spare_pitch spare_pin_face_clearance
    foreach box $obstacles face $pin_faces {
        lassign $box a0 b0 a1 b1
        if {$x <= $a0 || $x >= $a1 || $y <= $b0 || $y >= $b1} continue
        set west [expr {$face eq "west" ? $spare_pin_face_clearance : 0.5}]
        set east [expr {$face eq "east" ? $spare_pin_face_clearance : 0.5}]
        set best {}
        foreach candidate [list [list [expr {$a0 - $west}] $y] [list [expr {$a1 + $east}] $y] \
                               [list $x [expr {$b0 - 0.5}]] [list $x [expr {$b1 + 0.5}]]] {
            lassign $candidate cx cy
            if {$cx < $core_x0 || $cx > $core_x1 || $cy < $core_y0 || $cy > $core_y1} continue
            if {![spare_clear $cx $cy $cx $cy]} continue
            set shift [expr {hypot($cx - $x, $cy - $y)}]
            if {$shift <= $spare_pitch / 2.0 && ($best eq "" || $shift < [lindex $best 2])} {
                set best [list $cx $cy $shift]
            }
        }
        return [lrange $best 0 1]
    }
    return [list $x $y]
}

# Lay the grid over the core, centred, and keep the points that fall in the open area outside every strip
# A point on a macro moves to the macro's nearest open edge, since the rows along the macros would otherwise be
# half a pitch or more from the next point.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $spare_pitch))}]
set lines [expr {int(ceil(($core_y1 - $core_y0) / $spare_pitch))}]
set grid_x0 [expr {$core_x0 + ($core_x1 - $core_x0 - ($columns - 1) * $spare_pitch) / 2.0}]
set grid_y0 [expr {$core_y0 + ($core_y1 - $core_y0 - ($lines - 1) * $spare_pitch) / 2.0}]
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$grid_x0 + $column * $spare_pitch}]
        set y [expr {$grid_y0 + $line * $spare_pitch}]
        set point [spare_open_point $x $y]
        if {$point eq ""} continue
        lassign $point x y
        set in_strip 0
        foreach strip $strips {
            lassign $strip x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set in_strip 1
            }
        }
        if {!$in_strip} {
            lappend points [list grid $x $y]
        }
    }
}

# Sample the placed standard cells, one sample for each um square that holds any
set occupied [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
    if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    dict set occupied [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] 1
}
set samples {}
dict for {x column} $occupied {
    foreach y [dict keys $column] {
        lappend samples [list [expr {$x + 0.5}] [expr {$y + 0.5}]]
    }
}

# Place the grid and strip groups that have a placed cell within reach
# A point with none, such as the empty corners beside the SRAMs, would only add a spare flip-flop far from any leaf
# of the clock tree.
set count 0
set empty 0
foreach point $points {
    lassign $point kind x y
    set covers 0
    for {set column [expr {int($x - $spare_reach)}]} {$column <= int($x + $spare_reach) && !$covers} {incr column} {
        if {![dict exists $occupied $column]} continue
        foreach row [dict keys [dict get $occupied $column]] {
            if {hypot($column + 0.5 - $x, $row + 0.5 - $y) <= $spare_reach} {
                set covers 1
                break
            }
        }
    }
    if {!$covers} {
        incr empty
        puts [format "spare field: no placed cell within reach of the %s point (%.1f, %.1f) um, left out" $kind $x $y]
        continue
    }
    spare_group [format "g%03d" [incr count]] $kind $x $y
}

# Find the distance from each sample to the nearest group
proc spare_reach_of {x y box} {
    lassign $box - - x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    return [expr {hypot($dx, $dy)}]
}
set nearest {}
foreach sample $samples {
    set best 1e9
    foreach box $groups {
        set best [expr {min($best, [spare_reach_of {*}$sample $box])}]
    }
    lappend nearest $best
}

# Add a group at the farthest sample while any lies beyond the planning reach
set fill 0
while {1} {
    set worst 0.0
    set worst_index -1
    set index 0
    foreach distance $nearest {
        if {$distance > $worst} {
            set worst $distance
            set worst_index $index
        }
        incr index
    }
    if {$worst <= $spare_plan_reach} break
    lassign [lindex $samples $worst_index] x y
    spare_group [format "g%03d" [incr count]] fill $x $y
    incr fill
    set box [lindex $groups end]
    set index 0
    foreach sample $samples {
        lset nearest $index [expr {min([lindex $nearest $index], [spare_reach_of {*}$sample $box])}]
        incr index
    }
}
puts [format "spare field: %d grid and %d strip points, %d of them left out, %d fill groups, farthest cell %.1f um from a group" \
    [llength [lsearch -all -index 0 $points grid]] [llength [lsearch -all -index 0 $points strip]] $empty $fill $worst]

# Place the register cluster at the middle of the cfg_clk registers
set cfg_x {}
set cfg_y {}
foreach register $registers {
    lassign $register x y clock
    if {$clock eq "cfg_clk"} {
        lappend cfg_x $x
        lappend cfg_y $y
    }
}
set cluster_x [lindex [lsort -real $cfg_x] [expr {[llength $cfg_x] / 2}]]
set cluster_y [lindex [lsort -real $cfg_y] [expr {[llength $cfg_y] / 2}]]
spare_group c0 cluster [expr {$cluster_x - 3.0}] $cluster_y $spare_cluster_flops cfg_clk
spare_group c1 cluster [expr {$cluster_x + 3.0}] $cluster_y $spare_cluster_flops core_clk
puts [format "spare field: register cluster at (%.1f, %.1f) um, %d cfg_clk and %d core_clk flip-flops" \
    $cluster_x $cluster_y $spare_cluster_flops $spare_cluster_flops]

# Connect the supplies of the new cells
global_connect

# Write the record
set stream [open $report_dir/spare_cells.txt w]
puts $stream "# Spare cells, written by flow/spare_field.tcl"
puts $stream "# group <group> <kind> <x_um> <y_um> <clock> <core_clk registers within reach> <cfg_clk registers within reach>"
puts $stream "# cell <instance> <master> <group> <role> <x_dbu> <y_dbu> <orient> <clock>"
foreach line $record {
    puts $stream $line
}
close $stream

# Report
set cells [llength [lsearch -all $record {cell *}]]
set flops [llength [lsearch -all $record {cell * ff *}]]
set area 0.0
foreach line [lsearch -all -inline $record {cell *}] {
    set master [$db findMaster [lindex $line 2]]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spare field: %d groups, %d cells (%d flip-flops), %.1f um2, in %d s; wrote %s" [llength $groups] \
    $cells $flops $area [expr {[clock seconds] - $spare_start}] $report_dir/spare_cells.txt]

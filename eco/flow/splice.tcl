# Step-scale ECO: splice the synthesized patch into the 1.0 final layout
#
# Finds every register that the patch reads or rewires by name, adds the patch's cells and nets, moves the D pin of
# each changed register to the patch, places the new cells in free sites near their pins with every start cell
# locked, clocks each new flip-flop from a leaf net of its clock's tree, and stitches the new flip-flops into a scan
# chain of their clock.

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
read_db $build_dir/0_start.odb
puts "splice: read $build_dir/0_start.odb"
set block [ord::get_db_block]
set db [ord::get_db]
source $build_dir/patch/patch.tcl
source [file join [file dirname $eco_dir] logic taps.tcl]
set registers [register_table]

# Where each start cell stands, to show at the end that none moved
set start_places [dict create]
foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}

# Resolve the taps: each patch port bit to a net of the layout, and the place of the register it belongs to
set port_nets [dict create]
set anchors [dict create]
set rewired {}
set clock_groups [dict create]
set clones {}
set clone_places [dict create]
set touched [dict create]
foreach tap $taps {
    lassign $tap kind bit target
    if {$kind eq "clock"} {
        dict set clock_groups $bit $target
        continue
    }
    if {![dict exists $registers $target]} {
        fail "no register $target for patch port $bit"
    }
    set register [dict get $registers $target]
    dict set anchors $bit [$register getLocation]
    switch $kind {
        qn - d {
            set pin [expr {$kind eq "qn" ? "QN" : "D"}]
            set net [[$register findITerm $pin] getNet]
            if {$net eq "NULL"} {
                fail "$target has no net on $pin"
            }
            dict set port_nets $bit $net
        }
        dnew {
            set net [odb::dbNet_create $block [layout_name "eco_$bit"]]
            dict set port_nets $bit $net
            lappend rewired [list $register $net]
        }
        clone {
            # a copy of the register, on its D net and its leaf, whose QN serves the patch alone
            regsub {_clone[0-9]+$} [$register getName] {} base
            for {set index 1} {[$block findInst "${base}_clone$index"] ne "NULL"} {incr index} {}
            set copy [odb::dbInst_create $block [$register getMaster] "${base}_clone$index"]
            foreach pin {D CLK} {
                set net [[$register findITerm $pin] getNet]
                [$copy findITerm $pin] connect $net
                dict set touched [$net getName] 1
            }
            set net [odb::dbNet_create $block [layout_name "eco_$bit"]]
            [$copy findITerm QN] connect $net
            dict set port_nets $bit $net
            lappend clones $copy
            dict set clone_places [$copy getName] [$register getLocation]
        }
        default {
            fail "tap $bit has an unknown kind $kind"
        }
    }
}

# Check the taps against the patch's ports, bit by bit
foreach port $patch_ports {
    lassign $port name direction width
    for {set index 0} {$index < $width} {incr index} {
        set bit [expr {$width == 1 ? $name : "$name\[$index\]"}]
        if {![dict exists $port_nets $bit] && ![dict exists $clock_groups $bit]} {
            fail "patch port $bit has no tap"
        }
    }
}

# Add the cells and their nets
# A flip-flop is made as its scan twin, with the register's name from synthesis, and the other cells get the
# prefix eco_.
set new_cells $clones
set new_flops $clones
set flop_clock [dict create]
foreach entry $patch_cells {
    lassign $entry name master_name pins
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix]} {
        fail "patch cell $name has an unknown master $master_name"
    }
    set flop [dict exists $scan_flop_map $cell]
    if {$flop} {
        set master_name [dict get $scan_flop_map $cell]$suffix
    } else {
        set name "eco_$name"
    }
    set name [layout_name $name]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
        fail "the layout already has a cell $name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_cells $inst
    if {$flop} {
        lappend new_flops $inst
    }
    foreach {pin net_name} $pins {
        if {[dict exists $clock_groups $net_name]} {
            dict set flop_clock [$inst getName] $net_name
            continue
        }
        if {![dict exists $port_nets $net_name]} {
            dict set port_nets $net_name [odb::dbNet_create $block [layout_name "eco_$net_name"]]
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$master_name has no pin $pin"
        }
        set net [dict get $port_nets $net_name]
        $iterm connect $net
        dict set touched [$net getName] 1
    }
}

# Move each changed register's D pin to the patch's output; its old D net now feeds the patch
foreach entry $rewired {
    lassign $entry register net
    set iterm [$register findITerm D]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect $net
}
puts "splice: [llength $new_cells] patch cells added, [llength $new_flops] of them flip-flops;\
    [llength $rewired] registers take their D from the patch"

# Give each tapped register output a buffer of its own beside the register, so that its start net takes one small
# load on a short wire and the buffer drives the patch
set tap_buffer BUFx2_ASAP7_75t_L
set tap_buffers 0
set pinned [dict create]
dict for {name place} $clone_places {
    dict set pinned $name $place
}
foreach tap $taps {
    lassign $tap kind bit target
    if {$kind ne "qn"} continue
    set net [dict get $port_nets $bit]
    set loads [lmap iterm [$net getITerms] {
        expr {[lsearch -exact $new_cells [$iterm getInst]] >= 0 ? $iterm : [continue]}}]
    if {[llength $loads] == 0} continue
    set buffer [odb::dbInst_create $block [$db findMaster $tap_buffer] "eco_tap_buffer_[incr tap_buffers]"]
    set buffered [odb::dbNet_create $block "eco_tap_$tap_buffers"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    lappend new_cells $buffer
    dict set pinned [$buffer getName] [dict get $anchors $bit]
    dict set touched [$buffered getName] 1
}
puts "splice: $tap_buffers tapped nets buffered"

# Place each new cell where its pins pull it
# Each tapped port bit stands at its register. A cell starts at the mean of its ports' places, or of all ports if it
# has none, and then moves to the mean of its neighbours, new and tapped, for a number of rounds.
set net_members [dict create]
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict lappend net_members [$net getName] [$inst getName]
        }
    }
}
set net_anchor [dict create]
dict for {bit net} $port_nets {
    if {[dict exists $anchors $bit]} {
        dict lappend net_anchor [$net getName] [dict get $anchors $bit]
    }
}
proc mean {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]
}
set all_anchors [concat {*}[dict values $net_anchor]]
set place [dict create]
set neighbours [dict create]
foreach inst $new_cells {
    set name [$inst getName]
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set net_name [$net getName]
        if {[dict exists $net_anchor $net_name]} {
            lappend fixed {*}[dict get $net_anchor $net_name]
        }
        foreach other [dict get $net_members $net_name] {
            if {$other ne $name} {
                lappend moving $other
            }
        }
    }
    dict set neighbours $name [list $fixed $moving]
    if {[dict exists $pinned $name]} {
        dict set place $name [dict get $pinned $name]
    } else {
        dict set place $name [mean [expr {[llength $fixed] ? $fixed : $all_anchors}]]
    }
}
for {set round 0} {$round < 40} {incr round} {
    set next [dict create]
    dict for {name entry} $neighbours {
        if {[dict exists $pinned $name]} {
            dict set next $name [dict get $pinned $name]
            continue
        }
        lassign $entry fixed moving
        set points $fixed
        foreach other $moving {
            lappend points [dict get $place $other]
        }
        dict set next $name [expr {[llength $points] ? [mean $points] : [dict get $place $name]}]
    }
    set place $next
}

# Legalize the new cells into free sites, every start cell locked; the fill gives its sites and comes back after
set fill [take_fill_out]
set movable [dict create]
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    dict set movable [$inst getName] 1
}
set moved [legalize_only $movable]
if {[llength $moved] > 0} {
    fail "legalizing the new cells moved [llength $moved] start cells, such as [lindex $moved 0]"
}
set displacement 0.0
set worst_displacement 0.0
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    lassign [$inst getLocation] lx ly
    set distance [expr {(abs($lx - $x) + abs($ly - $y)) / 1000.0}]
    set displacement [expr {$displacement + $distance}]
    set worst_displacement [expr {max($worst_displacement, $distance)}]
}
puts [format "splice: new cells legalized, %.1f um from their targets on average, %.1f um at most" \
    [expr {$displacement / [llength $new_cells]}] $worst_displacement]

# Clock each new flip-flop from a leaf net of its clock's tree ahead of any clock gate: the leaf with a sink nearest
# to the flip-flop, with a few new sinks at most on each leaf and a total a little over the tree's clusters, so that
# no leaf buffer drives much more, or much farther, than the tree gave it
set max_new_sinks 6
set max_sinks 30
proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The leaf nets of the tree of a clock port, found by walking its buffers and inverters and stopping at clock gates,
# each with the places of its flip-flop sinks
proc tree_leaves {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "no clock port $port"
    }
    set leaves [dict create]
    set queue [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|CKINV|INV|HB)} $name]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[$master isSequential] && ![regexp {^ICG} $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict lappend leaves [$net getName] [$inst getLocation]
            }
        }
    }
    return $leaves
}

set port_leaves [dict create]
dict for {port clock} $clock_groups {
    if {![dict exists $port_leaves $clock]} {
        dict set port_leaves $clock [tree_leaves $clock]
        puts "splice: the $clock tree has [dict size [dict get $port_leaves $clock]] leaf nets ahead of the clock gates"
    }
}
set leaf_choice [dict create]
set leaf_reach [dict create]
set sink_place [dict create]
set leaf_sinks [dict create]
foreach inst $new_flops {
    if {[lsearch -exact $clones $inst] >= 0} continue
    set name [$inst getName]
    if {![dict exists $flop_clock $name]} {
        fail "new flip-flop $name has no clock port in the patch"
    }
    set clock [dict get $clock_groups [dict get $flop_clock $name]]
    set best ""
    set best_distance 0
    dict for {net_name sinks} [dict get $port_leaves $clock] {
        if {![dict exists $leaf_sinks $net_name]} {
            dict set leaf_sinks $net_name [llength $sinks]
        }
        set taken [expr {[dict exists $leaf_choice $net_name] ? [llength [dict get $leaf_choice $net_name]] : 0}]
        if {$taken >= $max_new_sinks || [dict get $leaf_sinks $net_name] + $taken >= $max_sinks} continue
        foreach sink $sinks {
            set d [distance $sink [$inst getLocation]]
            if {$best eq "" || $d < $best_distance} {
                set best $net_name
                set best_distance $d
                set best_sink $sink
            }
        }
    }
    if {$best eq ""} {
        fail "every leaf net of $clock is full ($max_new_sinks new or $max_sinks sinks)"
    }
    [$inst findITerm CLK] connect [$block findNet $best]
    dict set touched $best 1
    dict lappend leaf_choice $best $name
    dict set sink_place $name $best_sink
}

# Move each new flip-flop beside the nearest sink of its leaf, where clock wire is dearer than data wire, and
# legalize the new cells again with every start cell locked
foreach inst $new_flops {
    if {[dict exists $sink_place [$inst getName]]} {
        $inst setLocation {*}[dict get $sink_place [$inst getName]]
    }
}
set moved [legalize_only $movable]
if {[llength $moved] > 0} {
    fail "legalizing the new flip-flops beside their leaves moved [llength $moved] start cells"
}
dict for {net names} $leaf_choice {
    foreach name $names {
        dict lappend leaf_reach $net [expr {[distance [dict get $sink_place $name] \
            [[$block findInst $name] getLocation]] / 1000.0}]
    }
}
puts "splice: the new flip-flops hang on [dict size $leaf_choice] leaf nets"

# Read the start's scan chains: chain, clock and flip-flops in shift order
proc read_chains {path} {
    set stream [open $path]
    set chains {}
    set header {}
    foreach line [split [read $stream] "\n"] {
        if {[string match "#*" $line]} {
            lappend header $line
        } elseif {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+) (\d+)$} $line -> chain clock length in out inv]} {
            lappend chains [list $chain $clock $in $out {}]
        } elseif {[regexp {^  (\S+)$} $line -> name]} {
            set last [lindex $chains end]
            lset chains end 4 [concat [lindex $last 4] [list $name]]
        } elseif {$line ne ""} {
            fail "cannot read the chain list line: $line"
        }
    }
    close $stream
    return [list $header $chains]
}
lassign [read_chains $build_dir/reports/start_scan_chains.txt] chain_header chains

# Stitch the new flip-flops of each clock into the chain of that clock that passes nearest to them, after the chain
# flip-flop nearest to their middle, in nearest-neighbour order from there
set clock_of_leaf [dict create]
set by_clock [dict create]
foreach inst $new_flops {
    set clock_net [[$inst findITerm CLK] getNet]
    # the clock is that of the start registers on the same leaf net
    set clock ""
    foreach iterm [$clock_net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [[$other getMaster] isSequential]} {
            set other_name [$other getName]
            foreach chain $chains {
                if {[lsearch -exact [lindex $chain 4] $other_name] >= 0} {
                    set clock [lindex $chain 1]
                    break
                }
            }
            if {$clock ne ""} break
        }
    }
    if {$clock eq ""} {
        fail "no chain flip-flop shares the leaf net of [$inst getName]"
    }
    dict lappend by_clock $clock $inst
}
# Spread the new flip-flops of each clock over the chains of that clock, each to the nearest chain with room, where
# room is twice an equal share, so that no chain grows much and no scan wire runs far; stitch each chain's share in
# after the chain flip-flop nearest to the share's middle, in nearest-neighbour order from there
set insertions {}
set scan_nets 0
dict for {clock flops} $by_clock {
    set numbers {}
    foreach chain $chains {
        if {[lindex $chain 1] eq $clock} {
            lappend numbers [lindex $chain 0]
        }
    }
    set quota [expr {2 * (([llength $flops] + [llength $numbers] - 1) / [llength $numbers])}]
    set members_at [dict create]
    foreach number $numbers {
        dict set members_at $number [lmap name [lindex [lindex $chains $number] 4] {
            set member [$block findInst $name]
            if {$member eq "NULL"} {
                fail "chain $number lists $name, which the layout lacks"
            }
            $member getLocation
        }]
    }
    set shares [dict create]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
        set ranked {}
        foreach number $numbers {
            set nearest -1
            foreach location [dict get $members_at $number] {
                set d [distance $location [$inst getLocation]]
                if {$nearest < 0 || $d < $nearest} {
                    set nearest $d
                }
            }
            lappend ranked [list $number $nearest]
        }
        foreach entry [lsort -integer -index 1 $ranked] {
            set number [lindex $entry 0]
            if {![dict exists $shares $number] || [llength [dict get $shares $number]] < $quota} {
                dict lappend shares $number $inst
                break
            }
        }
    }
    dict for {number share} $shares {
        set members [lindex [lindex $chains $number] 4]
        set middle [mean [lmap inst $share {$inst getLocation}]]
        set index -1
        set best -1
        set locations [dict get $members_at $number]
        for {set i 0} {$i < [llength $members] - 1} {incr i} {
            set d [distance [lindex $locations $i] $middle]
            if {$best < 0 || $d < $best} {
                set best $d
                set index $i
            }
        }
        set after [$block findInst [lindex $members $index]]
        set before [$block findInst [lindex $members [expr {$index + 1}]]]

        set order {}
        set here [$after getLocation]
        set left $share
        while {[llength $left]} {
            set pick 0
            set pick_distance -1
            for {set i 0} {$i < [llength $left]} {incr i} {
                set d [distance [[lindex $left $i] getLocation] $here]
                if {$pick_distance < 0 || $d < $pick_distance} {
                    set pick $i
                    set pick_distance $d
                }
            }
            set inst [lindex $left $pick]
            lappend order $inst
            set here [$inst getLocation]
            set left [lreplace $left $pick $pick]
        }

        # the net that fed the next chain flip-flop's SI now feeds the first new one
        set si [$before findITerm SI]
        set previous [$si getNet]
        set enable [[$after findITerm SE] getNet]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $enable
            dict set touched [$previous getName] 1
            set qn [$inst findITerm QN]
            if {[$qn getNet] eq "NULL"} {
                $qn connect [odb::dbNet_create $block "eco_scan_${clock}_[incr scan_nets]"]
            }
            set previous [$qn getNet]
        }
        $si disconnect
        $si connect $previous
        dict set touched [$previous getName] 1
        dict set touched [$enable getName] 1
        set new_members [concat [lrange $members 0 $index] [lmap inst $order {$inst getName}] \
            [lrange $members [expr {$index + 1}] end]]
        lset chains $number 4 $new_members
        set reach [format "%.1f %.1f" [expr {[distance [$after getLocation] [[lindex $order 0] getLocation]] / 1000.0}] \
            [expr {[distance [[lindex $order end] getLocation] [$before getLocation]] / 1000.0}]]
        lappend insertions [list $number $clock [llength $order] [$after getName] [$before getName] [$enable getName] \
            $reach]
        puts "splice: [llength $order] $clock flip-flops stitched into chain $number after [$after getName]"
    }
}

# Write the new chain list in the start's form
set stream [open $report_dir/scan_chains.txt w]
puts $stream "# Scan chains of the step-scale ECO: the 1.0 chains with the new flip-flops stitched in by\
    eco/flow/splice.tcl, in shift order"
puts $stream "# chain clock length scan_in scan_out inversions"
foreach chain $chains {
    lassign $chain number clock in out members
    set length [llength $members]
    puts $stream "chain $number $clock $length $in $out $length"
    foreach name $members {
        puts $stream "  $name"
    }
}
close $stream

# Put the fill back: the start's fill cells under their own names where their sites are free, new fill in the gaps
set lost [put_fill_back $fill eco_splice_fill_]
puts "splice: [expr {[llength $fill] - [llength $lost]}] start fill cells back in place, [llength $lost] gave their\
    sites to new cells"

# Check that no start cell moved, changed or went missing, fill aside
set problems {}
dict for {name state} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "$name was removed"
    } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $state} {
        lappend problems "$name moved or changed"
    }
}
if {[llength $problems]} {
    fail "[llength $problems] start cells changed, such as [lindex $problems 0]"
}

# Write the checkpoint, its netlist for an equivalence check ahead of routing, the nets to route again and the report
write_db $build_dir/1_splice.odb
set physical_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $build_dir/1_splice.v
set stream [open $build_dir/1_splice_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $stream $name
}
close $stream
set stream [open $build_dir/1_splice_cells.txt w]
foreach inst $new_cells {
    puts $stream [$inst getName]
}
close $stream
set counts [dict create]
foreach inst $new_cells {
    dict incr counts [[$inst getMaster] getName]
}
set report [open $report_dir/splice.txt w]
puts $report "Step-scale ECO splice, from 0_start.odb (the 1.0 final database)"
puts $report ""
puts $report "cells added: [llength $new_cells], of them flip-flops: [llength $new_flops]"
dict for {master count} $counts {
    puts $report [format "  %-28s %5d" $master $count]
}
puts $report "registers that take their D from the patch: [llength $rewired]"
foreach entry $rewired {
    puts $report "  [[lindex $entry 0] getName]"
}
puts $report [format "placement: %.1f um from the targets on average, %.1f um at most" \
    [expr {$displacement / [llength $new_cells]}] $worst_displacement]
puts $report "start cells moved, resized or removed: 0 (fill aside)"
puts $report "start fill cells that gave their sites: [llength $lost]"
foreach name $lost {
    puts $report "  $name"
}
puts $report "leaf nets that clock new flip-flops (flip-flop sinks before, new sinks, um from each new sink to the\
    nearest old one):"
dict for {net names} $leaf_choice {
    puts $report "  $net: [dict get $leaf_sinks $net] + [llength $names], [dict get $leaf_reach $net]"
}
puts $report "scan insertions (chain, clock, new flip-flops, after, before, scan enable net, um from after to the first\
    and from the last to before):"
foreach entry $insertions {
    puts $report "  $entry"
}
puts $report "nets to route again: [dict size $touched]"
puts $report "run time: [expr {[clock seconds] - $start}] s"
close $report
puts "splice: wrote $build_dir/1_splice.odb, [dict size $touched] nets to route again"
puts "splice: done in [expr {[clock seconds] - $start}] s"

# Scan chain order by clock leaf

# Chains are stitched by location before the tree exists, so neighbours in a chain often hang on different leaves of
# the tree and their shift paths need hold buffers. Once the tree stands, each chain keeps its flip-flops but visits
# them a leaf at a time, so that most shift paths start and end under one leaf buffer. The first and last flip-flop
# of each chain keep their places, since they join the scan ports.
set block [ord::get_db_block]

# Find the scan input that a net drives, through buffers and inverters
# Placement repair buffers some flip-flop outputs, also with pairs of inverters, so the next scan input of a chain can
# sit behind a buffer tree. Repair keeps the logic, so that input sees the flip-flop's output as it is.
proc next_scan_input {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $iterm
                }
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [[[$iterm getInst] findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# Trace each chain in shift order from its scan_in port
set chains {}
for {set chain 0} {$chain < $scan_chains_core + $scan_chains_cfg} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan reorder: no net on scan_in\[$chain\]"
    }
    set flops {}
    set input [next_scan_input [$bterm getNet]]
    while {$input ne ""} {
        set inst [$input getInst]
        if {[llength $flops] > 20000} {
            fail "scan reorder: chain $chain does not end"
        }
        lappend flops $inst
        set input [next_scan_input [[$inst findITerm QN] getNet]]
    }
    if {[llength $flops] == 0} {
        fail "scan reorder: chain $chain has no flip-flop"
    }
    set clock [expr {$chain < $scan_chains_core ? "core_clk" : "cfg_clk"}]
    lappend chains [list $chain $clock $flops]
}

# Measure a chain's wire as the sum of distances between neighbours
proc chain_length {flops} {
    set length 0
    set previous ""
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            lassign $previous previous_x previous_y
            incr length [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        }
        set previous [list $x $y]
    }
    return $length
}

# Visit the flip-flops of each leaf together, leaves in the order the chain first meets them, nearest first within one
proc leaf_order {flops} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    set here [[lindex $flops 0] getLocation]
    dict for {leaf members} $groups {
        while {[llength $members] > 0} {
            set best 0
            set best_distance ""
            for {set index 0} {$index < [llength $members]} {incr index} {
                lassign [[lindex $members $index] getLocation] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$best_distance eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            set inst [lindex $members $best]
            lappend order $inst
            set here [$inst getLocation]
            set members [lreplace $members $best $best]
        }
    }
    return $order
}

# Stitch each chain again in the new order, from its first flip-flop's output to its last flip-flop's scan input
set dbu [$block getDbUnitsPerMicron]
set report [open $report_dir/scan_chains.txt w]
puts $report "# Scan chains, written by flow/scan_stitch.tcl and put in leaf order by flow/scan_reorder.tcl, in shift order"
puts $report "# chain clock length scan_in scan_out inversions"
foreach entry $chains {
    lassign $entry chain clock flops
    set count [llength $flops]
    set before [chain_length $flops]
    if {$count > 3} {
        set flops [concat [lrange $flops 0 0] [leaf_order [lrange $flops 1 end-1]] [lrange $flops end end]]
    }
    for {set index 1} {$index < $count} {incr index} {
        set input [[lindex $flops $index] findITerm SI]
        set previous [[[lindex $flops [expr {$index - 1}]] findITerm QN] getNet]
        if {$previous eq "NULL"} {
            fail "scan reorder: [[lindex $flops [expr {$index - 1}]] getName] has no output net"
        }
        $input disconnect
        $input connect $previous
    }
    set leaves [llength [lsort -unique [lmap inst $flops {[[$inst findITerm CLK] getNet] getName}]]]
    puts [format "scan reorder: chain %d on %s, %d flip-flops under %d leaves, neighbour distance %.0f to %.0f um" \
        $chain $clock $count $leaves [expr {$before / double($dbu)}] [expr {[chain_length $flops] / double($dbu)}]]
    puts $report "chain $chain $clock $count scan_in\[$chain\] scan_out\[$chain\] $count"
    foreach inst $flops {
        puts $report "  [$inst getName]"
    }
}
close $report
puts "scan reorder: removed [remove_idle_buffers] buffers and inverters that drove only scan inputs"

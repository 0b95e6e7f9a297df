# Register cloning by location

# A register of the transform engine or the sequencer may drive 32 endpoints, counted through buffers and
# inverters. The budget here is 31, because scan stitching later adds the SI pin of the next flip-flop.
set block [ord::get_db_block]
set clone_units {u_transform u_sequencer}
set fanout_budget 31
set pass_through {^(BUF|INV|HB|CKINV)}

# Give the place of an endpoint, a pin or a port, in DBU
proc endpoint_location {object} {
    if {[string match {*dbBTerm*} $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    lassign [$object getAvgXY] found x y
    if {!$found} {
        set box [[$object getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Follow a register's output through buffers and inverters
# Returns {endpoints cells nets}. Each endpoint is {object x y inverted}, where inverted tells whether an odd
# number of inverters lies between the register and the endpoint. The first net is the register's own.
proc fanout_tree {inst} {
    global pass_through
    set pending {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [list [$iterm getNet] 0]
        }
    }
    set endpoints {}
    set cells {}
    set nets {}
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inverted
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {![regexp $pass_through $master]} {
                lappend endpoints [list $iterm {*}[endpoint_location $iterm] $inverted]
                continue
            }
            lappend cells $load
            set flip [expr {$inverted ^ [string match {*INV*} $master]}]
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $flip]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend endpoints [list $bterm {*}[endpoint_location $bterm] $inverted]
            }
        }
    }
    return [list $endpoints $cells $nets]
}

# List the registers of the units that drive more endpoints than the budget, as {inst count}
proc registers_over_budget {} {
    global block clone_units fanout_budget
    set pattern "^([join $clone_units |])\[./\]"
    set over {}
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] || ![regexp $pattern [$inst getName]]} continue
        set count [llength [lindex [fanout_tree $inst] 0]]
        if {$count > $fanout_budget} {
            lappend over [list $inst $count]
        }
    }
    return [lsort -integer -decreasing -index 1 $over]
}

# Cut endpoints into a number of shares by recursive bisection across the wider spread
# A share of a part never gets more than its part of the endpoints, rounded up, so each share keeps to the
# budget whenever the whole does.
proc split_by_location {endpoints shares} {
    if {$shares <= 1} {
        return [list $endpoints]
    }
    set xs [lsort -integer [lmap endpoint $endpoints {lindex $endpoint 1}]]
    set ys [lsort -integer [lmap endpoint $endpoints {lindex $endpoint 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $endpoints]
    set first [expr {$shares / 2}]
    set cut [expr {[llength $sorted] * $first / $shares}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                [split_by_location [lrange $sorted $cut end] [expr {$shares - $first}]]]
}

# Average the places of endpoints
proc centroid {endpoints} {
    set x 0
    set y 0
    foreach endpoint $endpoints {
        incr x [lindex $endpoint 1]
        incr y [lindex $endpoint 2]
    }
    return [list [expr {$x / [llength $endpoints]}] [expr {$y / [llength $endpoints]}]]
}

# Put a cell with its centre on a point inside the core
proc place_at {inst point} {
    global block
    set core [$block getCoreArea]
    set master [$inst getMaster]
    lassign $point x y
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Make a cell or net under a name that is still free
proc new_inst {master name} {
    global block
    if {[$block findInst $name] ne "NULL"} {
        fail "clone registers: an instance $name exists already"
    }
    return [odb::dbInst_create $block $master $name]
}
proc new_net {name} {
    global block
    if {[$block findNet $name] ne "NULL"} {
        fail "clone registers: a net $name exists already"
    }
    return [odb::dbNet_create $block $name]
}

# Find the next free clone name of a register, also for a clone that is split again
proc clone_name {inst} {
    global block
    regsub {_clone[0-9]+$} [$inst getName] {} base
    for {set index 1} {[$block findInst "${base}_clone$index"] ne "NULL"} {incr index} {}
    return "${base}_clone$index"
}

# Find the scan enable net of the flip-flop nearest to a cell
# The flip-flops and their SE nets are listed once, since cloning changes neither.
proc nearest_scan_enable {cell} {
    global block scan_enables
    if {![info exists scan_enables]} {
        set scan_enables {}
        foreach inst [$block getInsts] {
            if {![string match {SDF*} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm SE] getNet]
            if {$net ne "NULL"} {
                lappend scan_enables [list {*}[$inst getLocation] $net]
            }
        }
    }
    lassign [$cell getLocation] x y
    set best ""
    foreach entry $scan_enables {
        lassign $entry other_x other_y other_net
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set net $other_net
        }
    }
    return $net
}

# Split one register into copies, each with its own share of the endpoints
# The buffers and inverters between the register and its endpoints are removed, and each copy gets its own
# inverter where endpoints need the complement, so that every endpoint keeps its polarity.
# Returns the copies, the register first.
proc clone_register {inst} {
    global fanout_budget
    lassign [fanout_tree $inst] endpoints cells nets
    set count [llength $endpoints]
    set shares [split_by_location $endpoints [expr {($count + $fanout_budget - 1) / $fanout_budget}]]
    set root [lindex $nets 0]
    set outputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [[$iterm getMTerm] getName] : [continue]}
    }]
    if {[llength $outputs] != 1} {
        fail "clone registers: [plain_name [$inst getName]] drives from [llength $outputs] pins, not one"
    }
    set output_pin [lindex $outputs 0]
    set inverter ""
    foreach cell $cells {
        if {[string match {*INV*} [[$cell getMaster] getName]]} {
            set inverter [$cell getMaster]
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal]} {
                    set inverter_in [[$iterm getMTerm] getName]
                } elseif {[$iterm isOutputSignal]} {
                    set inverter_out [[$iterm getMTerm] getName]
                }
            }
            break
        }
    }

    # Keep the register for the share nearest to it
    set box [$inst getBBox]
    set here [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set nearest 0
    set best ""
    for {set index 0} {$index < [llength $shares]} {incr index} {
        lassign [centroid [lindex $shares $index]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $index
        }
    }
    set shares [linsert [lreplace $shares $nearest $nearest] 0 [lindex $shares $nearest]]

    # Take the endpoints off and remove the old buffers and inverters with their nets
    foreach endpoint $endpoints {
        [lindex $endpoint 0] disconnect
    }
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    foreach net [lrange $nets 1 end] {
        odb::dbNet_destroy $net
    }

    # Wire each share to its copy, through a new inverter for the endpoints that need the complement
    set copies {}
    foreach share $shares {
        if {[llength $copies] == 0} {
            set copy $inst
            set net $root
        } else {
            set copy [new_inst [$inst getMaster] [clone_name $inst]]
            set net [new_net "[$copy getName]_out"]
            [$copy findITerm $output_pin] connect $net
        }
        place_at $copy [centroid $share]
        set direct [lmap endpoint $share {expr {[lindex $endpoint 3] ? [continue] : $endpoint}}]
        set inverted [lmap endpoint $share {expr {[lindex $endpoint 3] ? $endpoint : [continue]}}]
        foreach endpoint $direct {
            [lindex $endpoint 0] connect $net
        }
        if {[llength $inverted]} {
            set cell [new_inst $inverter "[$copy getName]_inv"]
            set inverted_net [new_net "[$copy getName]_inv_out"]
            [$cell findITerm $inverter_in] connect $net
            [$cell findITerm $inverter_out] connect $inverted_net
            place_at $cell [centroid $inverted]
            foreach endpoint $inverted {
                [lindex $endpoint 0] connect $inverted_net
            }
        }
        lappend copies $copy
    }

    # Give every copy the register's inputs, after the rewiring, since a register can feed its own D
    # SI stays open for scan stitching. SE is taken from the nearest flip-flop, because scan_en is already
    # buffered and a far copy on the register's own SE net would stretch one leaf of that tree across the core.
    foreach copy [lrange $copies 1 end] {
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $pin eq "SI"} continue
            set net [expr {$pin eq "SE" ? [nearest_scan_enable $copy] : [$iterm getNet]}]
            [$copy findITerm $pin] connect $net
        }
    }
    return $copies
}

# Give the worst setup slack through a register's output at the slow corner, in ps
proc output_slack {inst} {
    set slacks {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            foreach path_end [find_timing_paths -path_delay max -scenes ss -through $pin -group_path_count 1] {
                lappend slacks [get_property $path_end slack]
            }
        }
    }
    return [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "inf"}]
}

# Print a name as the netlist spells it
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

# Clone the registers over the budget, and again any that a copy's D pin pushed over it
estimate_parasitics -placement
set wns_before [worst_negative_slack -max -scene ss]
set tns_before [total_negative_slack -max -scene ss]
set before [dict create]
set copies [dict create]
for {set round 1} {$round <= 3} {incr round} {
    set over [registers_over_budget]
    if {[llength $over] == 0} break
    puts "clone registers: round $round, [llength $over] registers over $fanout_budget endpoints"
    foreach entry $over {
        lassign $entry inst count
        regsub {_clone[0-9]+$} [$inst getName] {} name
        if {![dict exists $before $name]} {
            dict set before $name [list $count [output_slack $inst]]
        }
    }
    foreach entry $over {
        set inst [lindex $entry 0]
        regsub {_clone[0-9]+$} [$inst getName] {} name
        foreach copy [clone_register $inst] {
            if {![dict exists $copies $name] || $copy ni [dict get $copies $name]} {
                dict lappend copies $name $copy
            }
        }
    }
}
global_connect

# Report each register before and after
estimate_parasitics -placement
set report [open $report_dir/clone_registers.txt w]
puts $report "# Register copies, written by flow/clone_registers.tcl"
puts $report "# register endpoints_before copy endpoints x_um y_um"
set dbu [$block getDbUnitsPerMicron]
set added 0
dict for {name insts} $copies {
    lassign [dict get $before $name] count slack
    set counts [lmap inst $insts {llength [lindex [fanout_tree $inst] 0]}]
    set slack_after [tcl::mathfunc::min {*}[lmap inst $insts {output_slack $inst}]]
    puts [format "clone registers: %s, %d endpoints, now %d copies of %s, output slack %.1f ps before, %.1f ps after" \
        [plain_name $name] $count [llength $insts] [join $counts /] $slack $slack_after]
    foreach inst $insts copy_count $counts {
        lassign [$inst getLocation] x y
        puts $report [format "%s %d %s %d %.2f %.2f" [plain_name $name] $count [plain_name [$inst getName]] $copy_count \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    incr added [expr {[llength $insts] - 1}]
}
close $report
puts [format "clone registers: %d registers, %d copies added, WNS %.1f to %.1f ps, TNS %.1f to %.1f ps at ss" \
    [dict size $copies] $added $wns_before [worst_negative_slack -max -scene ss] \
    $tns_before [total_negative_slack -max -scene ss]]

# Stop if a register of the units is still over the budget
proc check_fanout_budget {} {
    global clone_units fanout_budget
    set over [registers_over_budget]
    foreach entry $over {
        puts "clone registers: [plain_name [[lindex $entry 0] getName]] still drives [lindex $entry 1] endpoints"
    }
    if {[llength $over]} {
        fail "clone registers: [llength $over] registers drive more than $fanout_budget endpoints"
    }
    puts "clone registers: every register of [join $clone_units { and }] drives $fanout_budget endpoints or fewer"
}
check_fanout_budget

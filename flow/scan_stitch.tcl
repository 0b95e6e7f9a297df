# Scan chain stitching by location

# The core_clk flip-flops fill chains 0 to 6 and the cfg_clk ones chain 7, so that no chain mixes clocks.
# Each SDFH shifts QN = !SI, so a chain of N flip-flops inverts its data N times, and the chain list gives N.
set block [ord::get_db_block]

# Find the cell pin or port that drives a net, as {iterm object} or {bterm object}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list iterm $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list bterm $bterm]
        }
    }
    return {}
}

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_source {net} {
    global clock_of_net
    set start $net
    set visited 0
    while {1} {
        if {[info exists clock_of_net($net)]} {
            set clock_of_net($start) $clock_of_net($net)
            return $clock_of_net($net)
        }
        lassign [net_driver $net] kind driver
        if {$kind eq "" || [incr visited] > 64} {
            return ""
        }
        if {$kind eq "bterm"} {
            set clock_of_net($start) [$driver getName]
            return [$driver getName]
        }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[string match {ICG*} [[$inst getMaster] getName]]} {
            set inputs [list [$inst findITerm CLK]]
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
}

# Sort flip-flops into clock domains
set domains [dict create core_clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set source [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
    if {![dict exists $domains $source]} {
        fail "scan stitch: [$inst getName] is clocked from '$source'"
    }
    set bbox [$inst getBBox]
    dict lappend domains $source [list $inst [expr {([$bbox xMin] + [$bbox xMax]) / 2}] \
        [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

# Order a group of flip-flops as a U: down the west half, then up the east half
# Every chain starts and ends on the north edge, where its scan pins are.
proc u_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -increasing -index 2 [lrange $by_x $half end]]
    return [lmap flop [concat $west $east] {lindex $flop 0}]
}

# Cut each domain's flip-flops into equal vertical stripes, west to east, one for each chain
set chains {}
foreach {clock chain_count} [list core_clk $scan_chains_core cfg_clk $scan_chains_cfg] {
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set count [llength $flops]
    for {set stripe 0} {$stripe < $chain_count} {incr stripe} {
        set first [expr {$stripe * $count / $chain_count}]
        set last [expr {($stripe + 1) * $count / $chain_count - 1}]
        lappend chains [list [llength $chains] $clock [u_order [lrange $flops $first $last]]]
    }
}

# Remove the constant driver of a scan output and the cells that then drive nothing
proc remove_constant_driver {net} {
    lassign [net_driver $net] kind driver
    if {$kind ne "iterm"} {
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
        fail "scan stitch: [$net getName] is driven by [$inst getName], which is no constant"
    }
    $driver disconnect
    while {$inst ne ""} {
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set output_net [$output getNet]
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] > 1} {
            break
        }
        set next ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set input_net [$iterm getNet]
                lassign [net_driver $input_net] next_kind next_driver
                if {$next_kind eq "iterm"} {
                    set next [$next_driver getInst]
                }
            }
        }
        puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
        odb::dbInst_destroy $inst
        if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 0 && [llength [$output_net getBTerms]] == 0} {
            odb::dbNet_destroy $output_net
        }
        set inst $next
    }
}

# Give a port or an output pin a net to hang the chain on
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
# Step back from a port's net to the input of its port buffer, where the port has one
# Synthesis ties all scan outputs to one constant net, so each port buffer gets an input net of its own.
proc port_buffer_input {net} {
    global block
    lassign [net_driver $net] kind driver
    if {$kind ne "iterm" || [llength [$net getITerms]] != 1 || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        return $net
    }
    set input [[$driver getInst] findITerm A]
    set shared [$input getNet]
    if {[llength [$shared getITerms]] + [llength [$shared getBTerms]] <= 2} {
        return $shared
    }
    $input disconnect
    set own [odb::dbNet_create $block "[$net getName]_buffered"]
    $input connect $own
    return $own
}
proc output_net {inst} {
    global block
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_out"]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from scan_in[i] to scan_out[i]
# The list has a name of its own, because the tree stage writes the chains again in leaf order as scan_chains.txt,
# and a rerun of this stage that leaves the placement as it was must not overwrite that.
set report [open $report_dir/scan_chains_stitched.txt w]
puts $report "# Scan chains, written by flow/scan_stitch.tcl in shift order from scan_in to scan_out"
puts $report "# chain clock length scan_in scan_out inversions"
foreach entry $chains {
    lassign $entry chain clock flops
    if {[llength $flops] == 0} {
        fail "scan stitch: chain $chain on $clock is empty"
    }
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    set out_net [port_buffer_input [port_net "scan_out\[$chain\]"]]
    remove_constant_driver $out_net
    set last [[lindex $flops end] findITerm QN]
    if {[$last getNet] ne "NULL"} {
        # Join the last flip-flop's own net to the port net, so that its loads keep their driver
        set own [$last getNet]
        foreach iterm [$own getITerms] {
            if {![$iterm isOutputSignal]} {
                $iterm disconnect
                $iterm connect $out_net
            }
        }
        foreach bterm [$own getBTerms] {
            fail "scan stitch: the last flip-flop of chain $chain drives port [$bterm getName]"
        }
        $last disconnect
        odb::dbNet_destroy $own
    }
    $last connect $out_net
    set length [llength $flops]
    puts $report "chain $chain $clock $length scan_in\[$chain\] scan_out\[$chain\] $length"
    foreach inst $flops {
        puts $report "  [$inst getName]"
    }
    puts "scan stitch: chain $chain on $clock, $length flip-flops"
}
close $report
puts "scan stitch: wrote $report_dir/scan_chains_stitched.txt"
puts "scan stitch: removed [remove_idle_buffers] cells that drove nothing"

# Buffer the scan inputs, which had no loads when the other ports were buffered
# Timing-driven global placement may also have taken out port buffers on other inputs; they get theirs again here.
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
buffer_ports -inputs
set scan_buffers 0
set other_ports {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    set port ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach bterm [[$iterm getNet] getBTerms] {
                set port [$bterm getName]
            }
        }
    }
    if {[string match {scan_in\[*\]} $port]} {
        incr scan_buffers
    } else {
        lappend other_ports $port
    }
}
if {$scan_buffers != $scan_chains_core + $scan_chains_cfg} {
    fail "scan stitch: buffering the scan inputs added $scan_buffers buffers on them, not one for each chain"
}
if {[llength $other_ports] > 0} {
    puts "scan stitch: [llength $other_ports] other inputs buffered again: [join $other_ports {, }]"
}

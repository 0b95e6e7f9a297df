# CFR clock tree

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
read_db $build_dir/5_place.odb
puts "cts: read $build_dir/5_place.odb"

# Set timing and routing
read_sdc $::env(SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $slvt_cells]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Name the clock pins of an SRAM master, clk unless the settings give others (macro_clocks)
set sram_clock_pin clk
proc sram_clock_pin_names {master} {
    if {[info exists ::macro_clocks] && [dict exists $::macro_clocks $master]} {
        return [dict keys [dict get $::macro_clocks $master]]
    }
    return [list $::sram_clock_pin]
}

# Name an SRAM clock pin: the SRAM alone where it has one clock pin
proc sram_label {sram pin_name} {
    if {[llength [sram_clock_pin_names [[$sram getMaster] getName]]] == 1} {
        return [$sram getName]
    }
    return [$sram getName]/$pin_name
}

# Take the SRAM clock pins off core_clk
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the registers that talk to
# them, so they are hung on the register tree once it stands.
set sram_clock_pins {}
set sram_gates [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name [sram_clock_pin_names [[$inst getMaster] getName]] {
        set iterm [$inst findITerm $pin_name]

        # Where a gate drives the SRAM's clock (sram_clock_gate), take the gate's clock input off core_clk instead
        # The gate is then the SRAM's tap cell, and the macro pin stays on its output.
        if {[info exists sram_clock_gate]} {
            set gate ""
            foreach pin [[$iterm getNet] getITerms] {
                if {[$pin isOutputSignal]} {
                    set gate [$pin getInst]
                }
            }
            if {$gate eq "" || [[$gate getMaster] getName] ne $sram_clock_gate} {
                fail "[$inst getName]/$pin_name is not driven by a $sram_clock_gate"
            }
            set gate_clock [$gate findITerm CLK]
            if {[$gate_clock getNet] eq "NULL" || [[$gate_clock getNet] getName] ne "core_clk"} {
                fail "[$gate getName]/CLK is not on core_clk"
            }
            $gate_clock disconnect
            dict set sram_gates [$inst getName]/$pin_name $gate
            lappend sram_clock_pins $iterm
            continue
        }
        if {[[$iterm getNet] getName] ne "core_clk"} {
            fail "[$inst getName]/$pin_name is on [[$iterm getNet] getName], not core_clk"
        }
        $iterm disconnect
        lappend sram_clock_pins $iterm
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins taken off core_clk, [dict size $sram_gates] of them through their gates"

# Build the trees from LVT buffers, with a slew aim under the 60 ps that sign-off allows at typical
# The builder's rule of double spacing goes on every level but the nets at the registers.
set clock_max_slew 60
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_ndr full
set_max_transition -clock_path $clock_max_slew [all_clocks]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr $clock_ndr
report_cts -out_file $report_dir/cts_builder.txt
puts "cts: trees built in [expr {[clock seconds] - $start}] s"

# Trace a clock net up through buffers to the clock gate or port that drives it
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [list gate [$inst getName]]
        }
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} {
            return {}
        }
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Find the ungated core_clk nets that drive register clock pins, by the place of their driver
set leaf_nets {}
foreach net [$block getNets] {
    set registers 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[regexp {^SDF} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {$registers == 0 || $driver eq "" || [clock_root $net] ne {port core_clk}} continue
    lassign [$driver getLocation] x y
    lappend leaf_nets [list $driver $x $y]
}
if {[llength $leaf_nets] == 0} {
    fail "no ungated core_clk net drives registers after the tree"
}

# Hang each SRAM clock pin on the tree through a copy of the nearest leaf buffer, placed beside it
# Fed from the same net as that leaf, the SRAM sees its clock at about the time its registers do.
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_index 0
set sram_buffers {}
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach entry $leaf_nets {
        lassign $entry driver x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set parent [[lindex [lmap pin [$best getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]

    # Hang a gated SRAM by a tap buffer that drives its gate, the gate placed beside the SRAM (sram_gate_tap_buffer)
    # The trunk then sees the buffer's 2.3 fF rather than the gate's 5.8 fF clock pin, which on four gates sharing one
    # net raised the register skew of release 1.3 by 24 ps.
    set sram_name [[$iterm getInst] getName]
    set pin_name [[$iterm getMTerm] getName]
    set key $sram_name/$pin_name
    if {[dict exists $sram_gates $key] && [info exists sram_gate_tap_buffer]} {
        set gate [dict get $sram_gates $key]
        [$gate findITerm CLK] connect $parent
        $gate setLocation $pin_x $pin_y
        $gate setPlacementStatus PLACED
        set gate_pin [get_pins [$gate getName]/CLK]
        set sram_buffer [insert_buffer -buffer_cell $sram_gate_tap_buffer -load_pins $gate_pin \
            -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
            -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index]
        lappend sram_buffers [list [sta::sta_to_db_inst $sram_buffer] [$iterm getInst] $pin_name]
        puts [format "cts: %s/%s gated by %s behind a tap buffer, fed from %s beside %s, %.1f um away" $sram_name \
            $pin_name [$gate getName] [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}]]
        incr sram_index
        continue
    }
    if {[dict exists $sram_gates $key]} {
        set gate [dict get $sram_gates $key]
        [$gate findITerm CLK] connect $parent
        $gate setLocation $pin_x $pin_y
        $gate setPlacementStatus PLACED
        lappend sram_buffers [list $gate [$iterm getInst] $pin_name]
        puts [format "cts: %s/%s gated by %s, fed from %s beside %s, %.1f um away" $sram_name $pin_name \
            [$gate getName] [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}]]
        continue
    }
    set sram_pin [get_pins $key]
    connect_pin [$parent getName] $sram_pin
    set sram_buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins $sram_pin \
        -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
        -buffer_name clkbuf_sram_$sram_index -net_name clknet_sram_$sram_index]
    lappend sram_buffers [list [sta::sta_to_db_inst $sram_buffer] [$iterm getInst] $pin_name]
    puts [format "cts: %s/%s fed from %s beside %s, %.1f um away" [[$iterm getInst] getName] $pin_name \
        [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    incr sram_index
}
detailed_placement

# Put each scan chain in leaf order
source $flow_dir/scan_reorder.tcl

# Time the tree, and set the port budgets against its mean arrival
# The constraints are read again with the tree marked as built, so that they name reference pins.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition -clock_path $clock_max_slew [all_clocks]
estimate_parasitics -placement

# Print the worst setup slack and TNS at the slow corner and the worst hold slack at the fast one
proc report_slack {label} {
    set setup [worst_slack -max -scene ss]
    set tns [total_negative_slack -max -scene ss]
    set hold [worst_slack -min -scene ff]
    puts [format "cts: %s, setup %.1f ps, TNS %.1f ps at ss, hold %.1f ps at ff" $label $setup $tns $hold]
    return [list $setup $tns $hold]
}
set before [report_slack "after the tree"]

# Find the register clock pins of a clock, leaving out macros and clock gates as sign-off does
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {[get_property $inst ref_name] ni $::macro_masters && ![get_property $inst is_clock_gate]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Read the latency of each pin at a corner, midway between early and late
proc clock_latencies {clock corner pins} {
    set head "($clock ^) r "
    set latencies [dict create]
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
            dict set latencies [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $latencies
}

# Name the clock pins of the registers that a list of pins lies on
proc clock_pins_of {pins} {
    set names {}
    foreach pin $pins {
        set inst [get_property $pin instance]
        if {$inst ne "" && [get_property $inst is_sequential]} {
            dict set names [get_full_name $inst]/CLK 1
        }
    }
    return [dict keys $names]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Sort the register clock pins by clock, and find those at ports and those that exchange data between the clocks
set clock_of [dict create]
set register_pins [dict create]
foreach clock {core_clk cfg_clk} {
    dict set register_pins $clock [register_clock_pins $clock]
    foreach pin [dict get $register_pins $clock] {
        dict set clock_of [get_full_name $pin] $clock
    }
}
set exchange_pins {}
foreach {from to} {core_clk cfg_clk cfg_clk core_clk} {
    set ends [get_fanout -from [all_registers -clock [get_clocks $from] -output_pins] -endpoints_only -flat]
    set data_pins {}
    foreach pin $ends {
        set name [lindex [clock_pins_of [list $pin]] 0]
        if {$name ne "" && [dict exists $clock_of $name] && [dict get $clock_of $name] eq $to} {
            lappend data_pins $pin
            lappend exchange_pins $name
        }
    }
    foreach name [clock_pins_of [get_fanin -to $data_pins -startpoints_only -flat]] {
        if {[dict exists $clock_of $name] && [dict get $clock_of $name] eq $from} {
            lappend exchange_pins $name
        }
    }
}
set exchange_pins [lsort -unique $exchange_pins]
set port_inputs [lmap port [all_inputs] {
    expr {[get_full_name $port] in {core_clk cfg_clk scan_en} ? [continue] : $port}
}]
set port_pins [lmap name [clock_pins_of [concat [get_fanout -from $port_inputs -endpoints_only -flat] \
    [get_fanin -to [all_outputs] -startpoints_only -flat]]] {
    expr {[dict exists $clock_of $name] ? $name : [continue]}
}]
puts "cts: [llength $port_pins] port registers, [llength $exchange_pins] registers exchange data between the clocks"

# Measure the trees at a corner: latencies, the port registers' distance from the mean and the exchange spread
proc measure_trees {corner} {
    global register_pins clock_of port_pins exchange_pins
    set result [dict create]
    set latency [dict create]
    foreach clock {core_clk cfg_clk} {
        set latencies [clock_latencies $clock $corner [dict get $register_pins $clock]]
        set values [dict values $latencies]
        set average [mean $values]
        set port_offset 0.0
        foreach name $port_pins {
            if {[dict get $clock_of $name] eq $clock && [dict exists $latencies $name]} {
                set port_offset [expr {max($port_offset, abs([dict get $latencies $name] - $average))}]
            }
        }
        dict set result $clock [dict create count [llength $values] min [tcl::mathfunc::min {*}$values] \
            mean $average max [tcl::mathfunc::max {*}$values] port_offset $port_offset]
        set latency [dict merge $latency $latencies]
    }
    foreach clock {core_clk cfg_clk} {
        dict set result exchange $clock [mean [lmap name $exchange_pins {
            expr {[dict get $clock_of $name] eq $clock ? [dict get $latency $name] : [continue]}
        }]]
    }
    set values [lmap name $exchange_pins {dict get $latency $name}]
    dict set result exchange spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    return $result
}

# Measure by how much the core_clk exchange registers see their clock later than the cfg_clk ones, on average
proc exchange_gap {corner} {
    global exchange_pins clock_of
    set means {}
    foreach clock {core_clk cfg_clk} {
        set pins [get_pins [lmap name $exchange_pins {expr {[dict get $clock_of $name] eq $clock ? $name : [continue]}}]]
        lappend means [mean [dict values [clock_latencies $clock $corner $pins]]]
    }
    return [expr {[lindex $means 0] - [lindex $means 1]}]
}

set hold_margin 8

# Clock each SRAM early enough for hold at its inputs, by feeding its clock buffer from a net higher up the tree
# An SRAM needs 50 ps of hold on every input, and fed beside a leaf it would take most of the hold buffers of the
# block. Its inputs and outputs have hundreds of ps of setup to spare, and an early clock helps its read paths.
set sram_hold_aim [expr {$hold_margin + 16}]
set sram_setup_floor 100
proc sram_input_slacks {inst {gate ""} {pin_name ""}} {
    set hold 1e9
    set setup 1e9
    set master [[$inst getMaster] getName]
    set clock_pins [sram_clock_pin_names $master]

    # Where an SRAM has several clock pins, take only the inputs of the given one (macro_clock_inputs)
    set patterns {*}
    if {[llength $clock_pins] > 1} {
        set patterns [dict get $::macro_clock_inputs $master $pin_name]
    }
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || $name in $clock_pins} {
            continue
        }
        set wanted 0
        foreach pattern $patterns {
            set wanted [expr {$wanted || [string match $pattern $name]}]
        }
        if {!$wanted} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
    }

    # Count a gate's enable too, which its early clock shortens
    # Its test enable is left out: both modes hold scan_en constant, and the layout times it only for hold.
    if {$gate ne ""} {
        set setup [expr {min($setup, [get_property [get_pins [$gate getName]/ENA] slack_max])}]
    }
    return [list $hold $setup]
}
# Find where a net's load pin lies nearest to a pin, leaving out one instance
# The SRAM's clock buffer goes there, so that the trunk net it taps gets a short stub and no long wire.
proc nearest_load_location {net pin skip} {
    lassign [$pin getAvgXY] - pin_x pin_y
    set best ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] eq $skip} continue
        lassign [$iterm getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    return [lrange $best 1 2]
}
proc net_input_of_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                return ""
            }
            return [[$inst findITerm A] getNet]
        }
    }
    return ""
}
# Read the arrival aims of gated SRAMs at this stage, as {sram {ss ff}}
# The slew aims of a gated SRAM's tap are an estimate's. On the long SRAM taps the estimate reads over twice the
# extracted slew (SB0 in 1.0: 194 ps at this stage, 85 ps routed; in the part 215 ps, 94 ps routed at double
# width), so the SRAM pin's aim is 180 ps here, and the clock-path limit holds from global route on. The tapped tree
# net may go to 75 ps, under the limit.
set sram_aims [dict create]
set sram_slew_aim 180
if {![info exists tap_slew_aim]} {
    set tap_slew_aim 75
}
set tap_delay_aim 3
if {[info exists sram_arrival_aims]} {
    create_ndr -name sram_clock -width {M1:M3 0.036 M4:M5 0.048 M6:M7 0.064 M8:M9 0.08} \
        -spacing {M1:M3 0.036 M4:M5 0.048 M6:M7 0.064 M8:M9 0.08}
    set stream [open $sram_arrival_aims]
    foreach line [split [read $stream] \n] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        if {[llength $line] != 6 || ![string is double -strict [lindex $line 4]]} {
            fail "cannot read the line '$line' of $sram_arrival_aims"
        }
        dict set sram_aims [lindex $line 0] [lrange $line 4 5]
    }
    close $stream
    puts "cts: arrival aims for [dict size $sram_aims] SRAMs from $sram_arrival_aims"
}

# Measure a gated SRAM's tap: input hold and setup, its clock pin's arrival at both corners and slew, and the worst
# slew on the tree net that the gate taps
proc measure_tap {gate sram} {
    estimate_parasitics -placement
    lassign [sram_input_slacks $sram $gate] hold setup
    set pin [get_pins [$sram getName]/$::sram_clock_pin]
    set ss [lindex [dict values [clock_latencies core_clk ss [list $pin]]] 0]
    set ff [lindex [dict values [clock_latencies core_clk ff [list $pin]]] 0]
    if {$ss eq "" || $ff eq ""} {
        fail "no clock arrival at [$sram getName]/$::sram_clock_pin"
    }
    set tree_slew 0.0
    set tree_arrival 0.0
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set tree_slew [expr {max($tree_slew, [get_property $load slew_max])}]
            if {[$iterm getInst] ne $gate} {
                set tree_arrival [expr {max($tree_arrival, [get_property $load arrival_max_rise])}]
            }
        }
    }
    return [list $hold $setup $ss $ff [get_property $pin slew_max] $tree_slew $tree_arrival]
}

# Aim a gated SRAM's clock at its arrival aims, by the tree net its gate taps and the gate's place
# The candidates are the nets from the first tap up the tree and, on each, three places from the net's load nearest
# the SRAM halfway to the SRAM's clock pin. A stub toward the SRAM loads the tapped net and delays every register
# under it, so a place is kept only while the net's other loads see at most 3 ps more than with the gate at the
# load. Kept is the one nearest the aims at both corners among those with the setup floor, the slew aims on the
# tapped net and at the SRAM pin, and hold at the aim of the ungated search or the best there is.
proc aim_sram_tap {gate sram aims} {
    global sram_setup_floor sram_slew_aim tap_slew_aim tap_delay_aim sram_hold_aim sram_clock_pin
    set input [$gate findITerm CLK]
    set clock_pin [$sram findITerm $sram_clock_pin]
    lassign [$clock_pin getAvgXY] - pin_x pin_y
    set net [$input getNet]
    set candidates {}
    for {set level 0} {$level < 8} {incr level} {
        lassign [nearest_load_location $net $clock_pin $gate] load_x load_y
        set base_arrival ""
        foreach fraction {0.0 0.25 0.5} {
            set x [expr {round($load_x + ($pin_x - $load_x) * $fraction)}]
            set y [expr {round($load_y + ($pin_y - $load_y) * $fraction)}]
            $input disconnect
            $input connect $net
            $gate setLocation $x $y
            set measures [measure_tap $gate $sram]
            lassign $measures hold setup ss ff slew tree_slew tree_arrival
            if {$base_arrival eq ""} {
                set base_arrival $tree_arrival
            }
            set tree_delay [expr {$tree_arrival - $base_arrival}]
            lappend candidates [list $level $fraction $net $x $y {*}[lrange $measures 0 5] $tree_delay]
            puts [format "cts: %s tap %d levels up, %.2f of the way: arrival %.1f ps at ss, %.1f ps at ff, slew\
                %.1f ps, tapped net %.1f ps and %.1f ps later, hold %.1f ps, setup %.1f ps" [$sram getName] $level \
                $fraction $ss $ff $slew $tree_slew $tree_delay $hold $setup]
        }
        set next [net_input_of_driver $net]
        if {$next eq "" || $next eq "NULL" || [llength [$next getBTerms]] > 0} break
        set net $next
    }
    lassign $aims aim_ss aim_ff

    # Keep the candidates with setup and slew, then those with hold, then the one nearest the aims
    set pool [lmap entry $candidates {
        lassign $entry - - - - - hold setup ss ff slew tree_slew tree_delay
        expr {$setup >= $sram_setup_floor && $slew <= $sram_slew_aim && $tree_slew <= $tap_slew_aim && \
            $tree_delay <= $tap_delay_aim ? $entry : [continue]}
    }]
    if {[llength $pool] == 0} {
        fail [format "no tap of %s keeps %.0f ps of setup, %.0f ps of slew at the SRAM and %.0f ps on the tree" \
            [$sram getName] $sram_setup_floor $sram_slew_aim $tap_slew_aim]
    }
    set best_hold [tcl::mathfunc::max {*}[lmap entry $pool {lindex $entry 5}]]
    set hold_need [expr {min($sram_hold_aim, $best_hold)}]
    set best ""
    foreach entry $pool {
        lassign $entry - - - - - hold setup ss ff slew
        if {$hold < $hold_need} continue
        set error [expr {abs($ss - $aim_ss) + abs($ff - $aim_ff)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $entry]
        }
    }
    lassign [lindex $best 1] level fraction net x y hold setup ss ff slew tree_slew
    $input disconnect
    $input connect $net
    $gate setLocation $x $y

    # Route the gated net at double width and spacing, to halve the resistance of the long SRAM taps
    assign_ndr -ndr sram_clock -net [[[$gate findITerm GCLK] getNet] getName]
    estimate_parasitics -placement
    puts [format "cts: %s gated %d levels up from %s, %.2f of the way to its pin, %d taps tried:\
        arrival %.1f ps at ss (aim %.1f), %.1f ps at ff (aim %.1f), slew %.1f ps (tapped net %.1f ps),\
        input hold %.1f ps at ff, input and enable setup %.1f ps at ss" [$sram getName] $level [$net getName] \
        $fraction [llength $candidates] $ss $aim_ss $ff $aim_ff $slew $tree_slew $hold $setup]
}

# Aim the gated SRAMs' clocks before the cfg_clk tree is trimmed, since their taps load the core_clk tree
foreach entry $sram_buffers {
    lassign $entry gate sram pin_name
    if {![dict exists $sram_gates [$sram getName]/$pin_name] || [info exists sram_gate_tap_buffer]} continue
    if {![dict exists $sram_aims [$sram getName]]} {
        fail "no arrival aim for the gated [$sram getName]"
    }
    aim_sram_tap $gate $sram [dict get $sram_aims [$sram getName]]
}

# Delay the cfg_clk tree to meet core_clk at the exchange registers, a buffer at a time behind its port
# The two trees are built apart, and cfg_clk, with a fortieth of the sinks, comes out about 100 ps early. A buffer
# goes in while the gap at ss is over half of what the last one took off.
set delay_buffer BUFx4_ASAP7_75t_L
set delay_count 0
set step 0.0
set last_gap ""
proc add_delay_buffer {} {
    global block delay_buffer delay_count
    set name cfg_clk_delay_$delay_count
    set inst [insert_buffer -net [[[$block findBTerm cfg_clk] getNet] getName] -buffer_cell $delay_buffer \
        -buffer_name $name -net_name $name]
    incr delay_count
    detailed_placement
    estimate_parasitics -placement
    return $inst
}
while {$delay_count < 12} {
    set gap [exchange_gap ss]
    puts [format "cts: cfg_clk %d buffers behind its port, exchange registers %.1f ps apart at ss" $delay_count $gap]
    if {$last_gap ne ""} {
        set step [expr {$last_gap - $gap}]
    }
    if {$gap <= $step / 2} break
    set last_gap $gap
    add_delay_buffer
}

# Trim the gap with one more buffer of the size that comes closest at both corners, or none
# A BUFx4 stage takes about 24 ps at ss, and the other sizes 14 to 24 ps in its place. The trees scale apart
# between the corners, so the trim keeps the larger of the two gaps small and not the slow one alone.
proc exchange_error {} {
    return [expr {max(abs([exchange_gap ss]), abs([exchange_gap ff]))}]
}
if {$gap > 0} {
    set db [ord::get_db]
    set best_size ""
    set best_error [exchange_error]
    set trial [sta::sta_to_db_inst [add_delay_buffer]]
    foreach size {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f} {
        $trial swapMaster [$db findMaster ${size}_ASAP7_75t_L]
        estimate_parasitics -placement
        set trial_error [exchange_error]
        if {$trial_error < $best_error} {
            set best_size $size
            set best_error $trial_error
        }
    }
    if {$best_size eq ""} {
        set cells [get_cells [$trial getName]]
        if {[llength $cells] != 1} {
            fail "cannot find the trial delay buffer [$trial getName]"
        }
        remove_buffers $cells
        incr delay_count -1
    } else {
        $trial swapMaster [$db findMaster ${best_size}_ASAP7_75t_L]
    }
    detailed_placement
    estimate_parasitics -placement
    set trim [expr {$best_size eq "" ? "none kept to trim" : "the last one $best_size"}]
    puts [format "cts: cfg_clk %d buffers behind its port, %s, exchange registers %.1f ps apart at ss, %.1f ps at ff" \
        $delay_count $trim [exchange_gap ss] [exchange_gap ff]]
}

# Find the worst slew at the input pins of a net
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Walk an SRAM's tap buffer up the tree from its net until the SRAM's input hold reaches the aim, and keep the level
# with the most hold; a gate behind the buffer adds its enable to the setup floor
proc search_sram_tap {buffer sram gate pin_name} {
    global sram_hold_aim sram_setup_floor
    set input [$buffer findITerm A]
    set clock_pin [expr {$gate eq "" ? [$sram findITerm $pin_name] : [$gate findITerm CLK]}]
    set label [sram_label $sram $pin_name]
    lassign [sram_input_slacks $sram $gate $pin_name] hold setup
    set start_hold $hold
    set best [list $hold $setup 0 [$input getNet] [$buffer getLocation]]
    set levels 0
    while {$hold < $sram_hold_aim} {
        set net [net_input_of_driver [$input getNet]]
        if {$net eq "" || $net eq "NULL" || [llength [$net getBTerms]] > 0} break
        $input disconnect
        $input connect $net
        $buffer setLocation {*}[nearest_load_location $net $clock_pin $buffer]
        estimate_parasitics -placement
        lassign [sram_input_slacks $sram $gate $pin_name] hold setup
        incr levels
        if {$setup < $sram_setup_floor} break

        # Stop below a net that a gated SRAM's tap would take over the tapped net's slew aim
        if {$gate ne "" && [net_slew $net] > $::tap_slew_aim} {
            puts [format "cts: %s stops below %s, whose slew its tap takes to %.1f ps" $label \
                [$net getName] [net_slew $net]]
            break
        }
        if {$hold > [lindex $best 0]} {
            set best [list $hold $setup $levels $net [$buffer getLocation]]
        }
    }

    # Keep the level that gave the most hold slack
    lassign $best hold setup levels net location
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
        $buffer setLocation {*}$location
        estimate_parasitics -placement
    }
    puts [format "cts: %s clocked %d levels up from %s, input hold %.1f to %.1f ps at ff, input setup %.1f ps at ss" \
        $label $levels [$net getName] $start_hold $hold $setup]
}
foreach entry $sram_buffers {
    lassign $entry buffer sram pin_name
    set gate ""
    if {[dict exists $sram_gates [$sram getName]/$pin_name]} {
        if {![info exists sram_gate_tap_buffer]} continue
        set gate [dict get $sram_gates [$sram getName]/$pin_name]
    }
    search_sram_tap $buffer $sram $gate $pin_name
}

# Search again from its tap for each gated SRAM whose hold the later taps took under the aim
# Taps that share a net load it for one another, so a tap judged alone can lose hold to the next ones.
if {[info exists sram_gate_tap_buffer]} {
    foreach entry $sram_buffers {
        lassign $entry buffer sram pin_name
        set gate [dict get $sram_gates [$sram getName]/$pin_name]
        lassign [sram_input_slacks $sram $gate $pin_name] hold setup
        puts [format "cts: %s after every tap: input hold %.1f ps at ff, input and enable setup %.1f ps at ss" \
            [sram_label $sram $pin_name] $hold $setup]
        if {$hold < $sram_hold_aim} {
            search_sram_tap $buffer $sram $gate $pin_name
        }
    }

    # Route the tap buffers' nets to the gates at double width and spacing, to halve their resistance
    create_ndr -name sram_clock -width {M1:M3 0.036 M4:M5 0.048 M6:M7 0.064 M8:M9 0.08} \
        -spacing {M1:M3 0.036 M4:M5 0.048 M6:M7 0.064 M8:M9 0.08}
    foreach entry $sram_buffers {
        lassign $entry buffer sram
        assign_ndr -ndr sram_clock -net [[[$buffer findITerm Y] getNet] getName]
    }
    detailed_placement
    estimate_parasitics -placement
}

# Repair setup at the slow corner and hold at the fast one
set old_buffers [hold_buffer_names]
repair_timing -setup -setup_margin $setup_margin
set hold_classes [hold_endpoint_classes $hold_margin]
unset_dont_use {HB*xp67_ASAP7_75t_L}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*xp67_ASAP7_75t_L}
report_hold_classes $report_dir/cts_hold_classes.txt "after the tree" $hold_classes $hold_margin $old_buffers
detailed_placement
check_placement -verbose -report_file_name $report_dir/cts_check.txt
estimate_parasitics -placement
set after [report_slack "repaired"]

# Report the trees, clock-pin slew and timing
report_clock_skew -scenes ss > $report_dir/cts_skew.txt
report_clock_skew -hold -scenes ff >> $report_dir/cts_skew.txt
report_clock_latency -scenes ss > $report_dir/cts_latency.txt
report_clock_latency -scenes ff >> $report_dir/cts_latency.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} \
    > $report_dir/cts_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $report_dir/cts_hold.txt
set worst_slew 0.0
foreach clock {core_clk cfg_clk} {
    foreach pin [dict get $register_pins $clock] {
        set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
    }
}
lassign [cell_summary] cells cell_area
set utilization [report_utilization "cts"]
set report [open $report_dir/cts.txt w]
foreach corner {ss ff} {
    set trees [measure_trees $corner]
    set trees_$corner $trees
    foreach clock {core_clk cfg_clk} {
        dict with trees $clock {
            set line [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
                $clock $corner $count $min $max $mean [expr {$max - $min}]]
            append line [format ", port registers up to %.1f ps from the mean" $port_offset]
        }
        puts "cts: $line"
        puts $report $line
    }
    set line [format "exchange registers %s: core_clk mean %.1f ps, cfg_clk mean %.1f ps, spread %.1f ps" $corner \
        [dict get $trees exchange core_clk] [dict get $trees exchange cfg_clk] [dict get $trees exchange spread]]
    puts "cts: $line"
    puts $report $line
}
puts $report [format "cfg_clk delay buffers: %d" $delay_count]
puts $report [format "largest clock-pin slew at the registers: %.1f ps at ss" $worst_slew]
puts $report [format "after the tree: setup %.1f ps, TNS %.1f ps at ss, hold %.1f ps at ff" {*}$before]
puts $report [format "after repair: setup %.1f ps, TNS %.1f ps at ss, hold %.1f ps at ff" {*}$after]
puts $report [format "cells %d, cell area %.1f um2, utilization %.1f %%" $cells $cell_area [expr {100 * $utilization}]]
close $report
puts [format "cts: largest clock-pin slew %.1f ps at ss" $worst_slew]

# Check every clock-tree pin at ss against the clock-path slew limit of the constraints, where they give one
# A gated SRAM's clock pin at the end of a long tap is held to the estimate's aim here, and to the limit from global
# route on; behind a tap buffer the gate drives a short net, and every pin is held to the limit.
if {[info exists sram_gate_tap_buffer]} {
    check_clock_slew
} else {
    check_clock_slew $sram_slew_aim
}

# Bound the register skew at ss, where the settings give a limit
if {[info exists register_skew_limit]} {
    dict with trees_ss core_clk {
        set skew [expr {$max - $min}]
    }
    if {$skew > $register_skew_limit} {
        fail [format "core_clk register skew %.1f ps at ss, over the limit of %.1f ps" $skew $register_skew_limit]
    }
    puts [format "cts: core_clk register skew %.1f ps at ss, limit %.1f ps" $skew $register_skew_limit]
}

# Write the checkpoint and its DEF
write_db $build_dir/6_cts.odb
write_def $build_dir/6_cts.def
puts "cts: wrote $build_dir/6_cts.odb in [expr {[clock seconds] - $start}] s"

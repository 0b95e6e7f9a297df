# CFR clock tree report

source [file join [file dirname [info script]] corner.tcl]

# Check the environment
check_environment {BUILD_DIR PLATFORM_DIR SDC CLOCK_DB CORNER}
set flow_dir [file normalize [file dirname [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set report_dir $build_dir/reports
file mkdir $report_dir
source $flow_dir/settings.tcl
# The part's own settings, named by FLOW_SETTINGS, may name other macros
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
if {[info exists ::env(THREADS)]} {
    set_thread_count [expr {min($::env(THREADS), 4)}]
}

# Limits in ps, from the sign-off bound on port registers (ASAP7: 5 % of the period or 30 ps)
set exchange_skew_limit 30.0
set port_spread_limit 30.0

# Stop with a message, or print a line and keep it for the report
set problems {}
set lines {}
proc fail {message} {
    puts "report_clocks: FAIL $message"
    exit 1
}
proc say {text} {
    global lines
    puts $text
    lappend lines $text
}

# Read technology, cells and one corner's Liberty
if {$corner ni {ss ff}} {
    fail "CORNER is '$corner', not ss or ff"
}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_corner_liberty $corner

# Read the design after the clock tree, with the constraints of CLOCK_MODE (func by default)
# In shift mode scan_en is left free, since the timer passes no edge through a clock gate whose enable is held at 1.
set mode func
if {[info exists ::env(CLOCK_MODE)] && $::env(CLOCK_MODE) ne ""} {
    set mode $::env(CLOCK_MODE)
}
if {$mode ni {func shift}} {
    fail "CLOCK_MODE is '$mode', not func or shift"
}
if {![file exists $::env(CLOCK_DB)]} {
    fail "no database $::env(CLOCK_DB)"
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set mode_sdc $::env(SDC)
if {$mode eq "shift"} {
    set stream [open $::env(SDC)]
    set kept [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*set_case_analysis\s.*scan_en}]
    close $stream
    set mode_sdc $report_dir/clocks_shift.sdc
    set stream [open $mode_sdc w]
    puts $stream [join $kept \n]
    close $stream
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
say "report_clocks: $::env(CLOCK_DB) at $corner in $mode mode, parasitics $parasitics"
say "report_clocks: latency is the mean of the early and late rising arrival at each clock pin, in ps"

# Check that each clock port drives a tree rather than its sinks
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $name is missing or open"
    }
    set loads [llength [[$bterm getNet] getITerms]]
    if {$loads > 64} {
        fail "$name drives $loads pins straight from its port, so the database has no clock tree"
    }
}
if {[llength $clocks] != 2} {
    fail "expected core_clk and cfg_clk, found $clocks"
}

# Name the clock pins of an SRAM master, clk unless the settings give others (macro_clocks)
proc sram_clock_pin_names {master} {
    if {[info exists ::macro_clocks] && [dict exists $::macro_clocks $master]} {
        return [dict keys [dict get $::macro_clocks $master]]
    }
    return clk
}

# Latency of one clock pin
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
        fail "no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Latencies, port registers and exchange registers, in the functional mode
if {$mode eq "func"} {
    # Sort register clock pins by clock, leaving out clock gates and SRAMs
    set latency_of [dict create]
    set clock_of [dict create]
    set srams {}
    foreach name $clocks {
        foreach pin [all_registers -clock [get_clocks $name] -clock_pins -edge_triggered] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set instance [get_full_name $cell]
            if {[string match ICG* $master]} {
                continue
            }
            if {$master in $macro_masters} {
                lappend srams $pin
                continue
            }
            dict set latency_of $instance [latency $pin]
            dict set clock_of $instance $name
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $macro_masters} {
            foreach name [sram_clock_pin_names [[$inst getMaster] getName]] {
                set pin [get_pins [$inst getName]/$name]
                if {$pin ne "" && $pin ni $srams} {
                    lappend srams $pin
                }
            }
        }
    }

    # Statistics of a list of latencies: count, min, mean, max
    proc stats {values} {
        set count [llength $values]
        if {$count == 0} {
            return {0 0 0 0}
        }
        set sum [tcl::mathop::+ {*}$values]
        return [list $count [tcl::mathfunc::min {*}$values] [expr {$sum / $count}] [tcl::mathfunc::max {*}$values]]
    }
    proc latencies {instances} {
        global latency_of
        return [lmap instance $instances {dict get $latency_of $instance}]
    }

    # Registers on each clock
    set rows {}
    set mean_of [dict create]
    foreach name $clocks {
        set members [dict keys [dict filter $clock_of value $name]]
        if {[llength $members] == 0} {
            fail "$name reaches no register"
        }
        lassign [stats [latencies $members]] count low mean high
        dict set mean_of $name $mean
        lappend rows [list "all registers" $name $count $low $mean $high]
    }
    set sram_latencies [lmap pin $srams {latency $pin}]
    if {[llength $sram_latencies] == 0} {
        fail "no SRAM clock pin found"
    }

    # Each SRAM: its clock arrival, the cell that drives its clock pin, and the hold cells at its inputs
    # A hold cell is one that hold repair added (hold*, eco_hold*) on the buffer chain that drives an input pin.
    proc hold_cells_before {iterm} {
        set found [dict create]
        set pending [list $iterm]
        while {[llength $pending] > 0} {
            set pending [lassign $pending pin]
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set inst [$driver getInst]
                if {![regexp {^(hold|eco_hold)} [$inst getName]] || [dict exists $found [$inst getName]]} continue
                dict set found [$inst getName] 1
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal]} {
                        lappend pending $input
                    }
                }
            }
        }
        return [dict keys $found]
    }
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $srams] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
        set master [[$inst getMaster] getName]
        set clock_name [get_property $pin lib_pin_name]
        set clock_names [sram_clock_pin_names $master]
        set label [$inst getName]
        set patterns {*}
        if {[llength $clock_names] > 1} {
            set label [$inst getName]/$clock_name
            set patterns [dict get $macro_clock_inputs $master $clock_name]
        }
        set hold_cells [dict create]
        foreach iterm [$inst getITerms] {
            set input [[$iterm getMTerm] getName]
            set wanted 0
            foreach pattern $patterns {
                set wanted [expr {$wanted || [string match $pattern $input]}]
            }
            if {[$iterm isInputSignal] && $input ni $clock_names && $wanted} {
                foreach name [hold_cells_before $iterm] {
                    dict set hold_cells $name 1
                }
            }
        }
        set driver "none"
        set net [[$inst findITerm $clock_name] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
                }
            }
        }
        say [format "SRAM %s: clock arrival %.1f ps, clock pin driven by %s, %d hold cells at its inputs" \
                 $label [latency $pin] $driver [dict size $hold_cells]]
    }
    lassign [stats $sram_latencies] count low mean high
    lappend rows [list "SRAM clock pins" core_clk $count $low $mean $high]

    # Port registers: traced from each port through combinational logic
    # Clock ports and scan_en, which the functional constraints hold at 0, start no port path.
    set interfaces {
        "input stream"  {s_axis_*}
        "output stream" {m_axis_*}
        "AXI4-Lite"     {s_axil_* irq}
        "resets"        {core_rst_n cfg_rst_n}
        "scan"          {scan_in* scan_out*}
    }
    set port_rows {}
    foreach {interface patterns} $interfaces {
        set members [dict create]
        foreach port [get_ports $patterns] {
            if {[get_property $port direction] eq "input"} {
                set pins [get_fanout -from $port -endpoints_only -flat]
            } else {
                set pins [get_fanin -to $port -startpoints_only -flat]
            }
            foreach pin $pins {
                if {[get_property $pin is_port]} {
                    continue
                }
                set instance [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $clock_of $instance]} {
                    dict set members $instance 1
                }
            }
        }
        if {[dict size $members] == 0} {
            lappend problems "no port register found for the $interface"
            continue
        }
        foreach name $clocks {
            set group [lmap instance [dict keys $members] {
                expr {[dict get $clock_of $instance] eq $name ? $instance : [continue]}
            }]
            if {[llength $group] == 0} {
                continue
            }
            lassign [stats [latencies $group]] count low mean high
            set mean_all [dict get $mean_of $name]
            set off [expr {max(abs($high - $mean_all), abs($low - $mean_all))}]
            lappend rows [list "ports: $interface" $name $count $low $mean $high]
            lappend port_rows [list $interface $name $off]
        }
    }

    # Exchange registers: the ends of timed paths between the two clocks
    set exchange [dict create]
    foreach {from to} [list {*}$clocks [lindex $clocks 1] [lindex $clocks 0]] {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                      -group_path_count 1000000 -endpoint_path_count 1]
        foreach path_end $ends {
            set endpoint [get_property $path_end endpoint]
            set capture [get_full_name [get_cells -of_objects $endpoint]]
            if {[dict exists $clock_of $capture]} {
                dict set exchange $capture 1
            }
            foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
                if {[get_property $start is_port]} {
                    continue
                }
                set launch [get_full_name [get_cells -of_objects $start]]
                if {[dict exists $clock_of $launch] && [dict get $clock_of $launch] eq $from} {
                    dict set exchange $launch 1
                }
            }
        }
    }
    set exchange_stats [dict create]
    foreach name $clocks {
        set group [lmap instance [dict keys $exchange] {
            expr {[dict get $clock_of $instance] eq $name ? $instance : [continue]}
        }]
        if {[llength $group] == 0} {
            fail "no exchange register found on $name"
        }
        dict set exchange_stats $name [stats [latencies $group]]
        lappend rows [list "exchange registers" $name {*}[dict get $exchange_stats $name]]
    }

    # Table
    say [format "%-28s %-9s %6s %8s %8s %8s %8s" Group Clock Pins Min Mean Max Skew]
    foreach row $rows {
        lassign $row group name count low mean high
        say [format "%-28s %-9s %6d %8.1f %8.1f %8.1f %8.1f" $group $name $count $low $mean $high [expr {$high - $low}]]
    }

    # Skew between the clocks at the exchange registers, as the largest difference across them
    lassign [dict get $exchange_stats [lindex $clocks 0]] - first_low first_mean first_high
    lassign [dict get $exchange_stats [lindex $clocks 1]] - second_low second_mean second_high
    set exchange_skew [expr {max(abs($first_high - $second_low), abs($second_high - $first_low))}]
    say [format "report_clocks: exchange skew between %s and %s %.1f ps (means %.1f and %.1f), limit %.0f ps" \
             {*}$clocks $exchange_skew $first_mean $second_mean $exchange_skew_limit]
    if {$exchange_skew > $exchange_skew_limit} {
        lappend problems [format "exchange skew %.1f ps is over %.0f ps" $exchange_skew $exchange_skew_limit]
    }

    # Port registers against their clock's mean over all registers
    foreach row $port_rows {
        lassign $row interface name off
        say [format "report_clocks: %s on %s: worst register %.1f ps from the %s mean, limit %.0f ps" \
                 $interface $name $off $name $port_spread_limit]
        if {$off > $port_spread_limit} {
            lappend problems [format "%s registers on %s lie %.1f ps from the mean" $interface $name $off]
        }
    }
}

# Clock-tree slew at every pin of each tree, judged where the constraints give a clock-path limit
set sdc_text ""
foreach file $::env(SDC) {
    set stream [open $file]
    append sdc_text [read $stream]
    close $stream
}
set slew_limits [dict create]
foreach line [split $sdc_text \n] {
    if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
        continue
    }
    if {[regexp {\s([0-9.]+)\s.*\[all_clocks\]} $line - value]} {
        foreach name $clocks {
            dict set slew_limits $name $value
        }
    } elseif {[regexp {\s([0-9.]+)\s.*\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line - value names]} {
        foreach name $names {
            dict set slew_limits $name $value
        }
    } else {
        fail "cannot read the clock-path slew limit in: [string trim $line]"
    }
}
foreach name $clocks {
    set worst 0.0
    set worst_pin ""
    set worst_register 0.0
    set worst_register_pin ""
    set count 0
    set pins [get_fanout -from [get_ports $name] -flat]
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr count
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {[get_property $pin is_register_clock] && $slew > $worst_register} {
            set worst_register $slew
            set worst_register_pin [get_full_name $pin]
        }
    }
    if {$count == 0} {
        fail "no tree pin found on $name"
    }
    set limit [expr {[dict exists $slew_limits $name] ? [dict get $slew_limits $name] : ""}]
    say [format "report_clocks: %s slew on %d tree pins, worst %.1f ps at %s; at register clock pins %.1f ps at %s; %s" \
             $name $count $worst $worst_pin $worst_register $worst_register_pin \
             [expr {$limit eq "" ? "no limit in the constraints" : "limit $limit ps"}]]
    if {$limit ne ""} {
        set over [llength [lsearch -all -inline -not [lmap pin $pins {
            expr {[get_property $pin is_port] ? 0 : max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit}
        }] 0]]
        if {$over > 0} {
            lappend problems "$over pins of the $name tree have a slew over $limit ps"
        }
    }
}

# Write the report and the verdict
set report $report_dir/clocks_$corner.txt
if {$mode eq "shift"} {
    set report $report_dir/clocks_shift_$corner.txt
}
if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set report $::env(CLOCK_REPORT)
}
set stream [open $report w]
puts $stream [join $lines \n]
foreach problem $problems {
    puts $stream "FAIL $problem"
}
close $stream
puts "report_clocks: wrote $report"
foreach problem $problems {
    puts "report_clocks: FAIL $problem"
}
if {[llength $problems] > 0} {
    exit 1
}
puts "report_clocks: PASS at $corner in $mode mode"

# CFR layout set-up

# Check the environment
foreach name {BUILD_DIR PLATFORM_DIR THREADS SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: the environment variable $name is not set"
        exit 1
    }
}
set flow_dir [file normalize [file dirname [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(PLATFORM_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
source $flow_dir/settings.tcl
# A grade's own settings file, named by FLOW_SETTINGS, changes some of them; release 1.0 names none
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

# Stop a stage with a message
proc fail {message} {
    puts "Error: $message"
    exit 1
}

# Read technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# Read Liberty, SS for setup and FF for hold
# The SRAMs have a typical view only, so it serves both corners.
define_corners ss ff
set lib_dir $platform_dir/lib/NLDM
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt $cell_vts {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group ${vt}VT $tag]
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Time scan shift paths too, so that they get hold repair
set ::env(SCAN_EN_FREE) 1

# Mark the layout stages' own view, which a grade's constraints may relax where no sign-off mode times a path
set ::env(LAYOUT_STAGE) 1

# Set wire parasitics, with clock nets on M5, where they are routed, and resistance on the M8 and M9 mesh
proc set_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

# Count the standard cells that are not taps or fillers, and their area
proc cell_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return [list $cells $area]
}

# Print and return the share of the core taken by cells, taps and macros
proc report_utilization {label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
    lassign [cell_summary] cells area
    puts [format "%s: %d cells, %.1f um2 of cells, utilization %.1f %%" $label $cells $area [expr {100 * $utilization}]]
    return $utilization
}

# Read the scan chain of each flip-flop from the chain list
proc scan_chain_map {} {
    global report_dir
    set chain_of [dict create]
    if {![file exists $report_dir/scan_chains.txt]} {
        return $chain_of
    }
    set stream [open $report_dir/scan_chains.txt]
    set chain ""
    foreach line [split [read $stream] \n] {
        if {[regexp {^chain (\d+) } $line - number]} {
            set chain $number
        } elseif {$chain ne "" && [string trim $line] ne "" && ![string match #* $line]} {
            dict set chain_of [string map {\\ {}} [string trim $line]] $chain
        }
    }
    close $stream
    return $chain_of
}

# Name the class of a hold path by its ends: ports, scan shift by chain, SRAM pins, or the clocks it joins
proc hold_class {path_end chain_of} {
    global macro_masters
    set end [get_property $path_end endpoint]
    set start [get_property $path_end startpoint]
    set end_name [get_full_name $end]
    set start_name [get_full_name $start]
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    set end_cell [expr {[string first / $end_name] < 0 ? "" : [get_property [get_property $end instance] ref_name]}]
    set start_cell [expr {[string first / $start_name] < 0 ? "" : [get_property [get_property $start instance] ref_name]}]
    if {$end_cell eq ""} {
        return "output ports"
    } elseif {$start_cell eq ""} {
        return "input ports"
    } elseif {[regexp {/SI$} $end_name]} {
        set owner [string map {\\ {}} [get_full_name [get_property $end instance]]]
        return "scan shift, chain [expr {[dict exists $chain_of $owner] ? [dict get $chain_of $owner] : {?}}]"
    } elseif {$end_cell in $macro_masters} {
        regsub {[./]u_macro$} [get_full_name [get_property $end instance]] {} owner
        return "SRAM inputs, $owner"
    } elseif {$start_cell in $macro_masters} {
        return "SRAM outputs"
    } elseif {$start_clock ne $end_clock} {
        return "between core_clk and cfg_clk"
    }
    return "functional $end_clock"
}

# Sort the endpoints that miss hold by margin at either corner into classes, as {pin {class slack}}
proc hold_endpoint_classes {margin} {
    set chain_of [scan_chain_map]
    set classes [dict create]
    foreach path_end [find_timing_paths -path_delay min -scenes {ss ff} -group_path_count 200000 \
                          -endpoint_path_count 1 -slack_max $margin] {
        set name [string map {\\ {}} [get_full_name [get_property $path_end endpoint]]]
        dict set classes $name [list [hold_class $path_end $chain_of] [get_property $path_end slack]]
    }
    return $classes
}

# Write the endpoints that miss hold by class, with the hold buffers that lead to them
# A buffer counts for the class of the first listed endpoint in its fan-out. Repair keeps a little more than its
# margin, so a buffer whose endpoints were all above the margin counts for the class of its first endpoint's worst
# hold path. Buffers named in old_buffers, a dict, were there before and are left out.
proc report_hold_classes {file_name label classes margin {old_buffers {}}} {
    set chain_of [scan_chain_map]
    set buffers [dict create]
    set near 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]] || [dict exists $old_buffers [$inst getName]]} continue
        set class ""
        set ends [get_fanout -from [get_pins [$inst getName]/Y] -endpoints_only -flat]
        foreach pin $ends {
            set name [string map {\\ {}} [get_full_name $pin]]
            if {[dict exists $classes $name]} {
                set class [lindex [dict get $classes $name] 0]
                break
            }
        }
        if {$class eq "" && [llength $ends] > 0} {
            set path_end [lindex [find_timing_paths -path_delay min -scenes {ss ff} -to [lindex $ends 0]] 0]
            set class [hold_class $path_end $chain_of]
            incr near
        }
        if {$class eq ""} {
            set class "no endpoint"
        }
        dict incr buffers $class
    }
    set table [dict create]
    dict for {pin entry} $classes {
        lassign $entry class slack
        dict lappend table $class $slack
    }
    set stream [open $file_name w]
    puts $stream "# Endpoints under $margin ps of hold slack at ss or ff, $label, and the hold buffers behind them"
    puts $stream [format "%-34s %9s %12s %14s %8s" class endpoints "worst (ps)" "deficit (ps)" buffers]
    set total 0
    foreach class [lsort [dict keys [dict merge $table $buffers]]] {
        set slacks [expr {[dict exists $table $class] ? [dict get $table $class] : {}}]
        set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "-"}]
        set deficit 0.0
        foreach slack $slacks {
            set deficit [expr {$deficit + $margin - $slack}]
        }
        set count [expr {[dict exists $buffers $class] ? [dict get $buffers $class] : 0}]
        incr total $count
        puts $stream [format "%-34s %9d %12s %14.0f %8d" $class [llength $slacks] $worst $deficit $count]
    }
    puts $stream [format "%-34s %9d %12s %14s %8d" total [dict size $classes] "" "" $total]
    puts $stream "$near of the buffers lead only to endpoints that were above the margin"
    close $stream
}

# Name the hold buffers that stand now, as a dict
proc hold_buffer_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict set names [$inst getName] 1
        }
    }
    return $names
}

# Remove buffers, inverters and tie cells left driving nothing, and their nets
# Spare cells drive nothing by design and are dont_touch, so they stay.
proc remove_idle_buffers {} {
    set removed 0
    set found 1
    while {$found} {
        set found 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|INV|TIE)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            set net [$output getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set found 1
        }
    }
    return $removed
}

# Check every clock-tree pin against the clock-path slew limit of the constraints, where they give one
# With an SRAM aim, the clock pins of SRAMs behind a gate are held to that aim instead.
proc check_clock_slew {{sram_aim ""}} {
    global macro_masters
    set stream [open $::env(SDC)]
    set lines [lsearch -all -inline -regexp [split [read $stream] \n] {^\s*set_max_transition\s.*-clock_path}]
    close $stream
    foreach line $lines {
        if {![regexp {\s([0-9.]+)\s+\[all_clocks\]} $line - limit]} {
            fail "cannot read the clock-path slew limit in: [string trim $line]"
        }
        foreach clock {core_clk cfg_clk} {
            set worst 0.0
            set worst_pin ""
            set over 0
            foreach pin [get_fanout -from [get_ports $clock] -flat] {
                if {[get_property $pin is_port]} continue
                set slew [get_property $pin slew_max]
                set bound $limit
                if {$sram_aim ne "" && [get_property [get_property $pin instance] ref_name] in $macro_masters} {
                    set bound $sram_aim
                }
                if {$slew > $bound} {
                    incr over
                    puts [format "Warning: %s slew %.1f ps over %s ps" [get_full_name $pin] $slew $bound]
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin [get_full_name $pin]
                }
            }
            puts [format "clock slew: %s tree worst %.1f ps at %s, limit %s ps%s, %d pins over" $clock $worst \
                $worst_pin $limit [expr {$sram_aim eq "" ? "" : " (gated SRAM pins $sram_aim ps)"}] $over]
            if {$over > 0} {
                fail "$over pins of the $clock tree are over the clock-path slew limit"
            }
        }
    }
}


# STOPPED event: time the routed change on extracted wires

source [file normalize [file join [file dirname [info script]] .. .. eco flow common.tcl]]
set start [clock seconds]
read_db $build_dir/2_route.odb
puts "repair: read $build_dir/2_route.odb"
set block [ord::get_db_block]
set spef_file $build_dir/8_eco.spef

# Extract, and read the parasitics at both corners
set ::clock_tree_built 1
set_parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
foreach corner {ss ff} {
    read_spef -corner $corner $spef_file
}

# Worst setup at ss and hold at ff, and the failing endpoints of each
proc figures {scene} {
    set result {}
    foreach delay {max min} corner {ss ff} {
        set failing 0
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                          -endpoint_path_count 1 -slack_max 0] {
            if {[get_property $path slack] < 0} {
                incr failing
            }
        }
        set worst [expr {$delay eq "max" ? [worst_slack -max -scene $corner] : [worst_slack -min -scene $corner]}]
        lappend result $worst $failing
    }
    return $result
}

proc format_slack {slack} {
    expr {$slack eq "none" ? "none" : [format %.1f $slack]}
}

# The used spares, from the record
set used {}
set stream [open $report_dir/eco_spares.txt]
foreach line [split [read $stream] "\n"] {
    if {[lindex $line 0] eq "used"} {
        lappend used [lindex $line 1]
    }
}
close $stream
set used_pins [get_pins -of_objects [get_cells $used]]

# Time func with scan_en at 0, the shift mode, and the paths through the used spares in func
set shift_sdc [file join [file dirname $::env(SDC)] shift.sdc]
set results {}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
lappend results func [figures func]
set through {}
foreach delay {max min} corner {ss ff} {
    # one path for each clock group: keep the worst of them
    set worst "none"
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -through $used_pins -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    lappend through $worst
    if {$worst ne "none"} {
        report_checks -path_delay $delay -corner $corner -through $used_pins -format full_clock_expanded \
            -fields {slew cap input_pins fanout} -digits 1 > $report_dir/eco_paths_${delay}.txt
    }
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
unset_case_analysis [get_ports scan_en]
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
lappend results shift [figures shift]

# Report
set report [open $report_dir/eco_timing.txt w]
puts $report "STOPPED-event ECO timing on extracted wires"
puts $report ""
puts $report [format "%-6s %9s %7s %9s %7s" mode "setup ss" failing "hold ff" failing]
set failing 0
foreach {mode entry} $results {
    lassign $entry setup setup_failing hold hold_failing
    puts $report [format "%-6s %9.1f %7d %9.1f %7d" $mode $setup $setup_failing $hold $hold_failing]
    puts [format "repair: %s, setup %.1f ps (%d failing) at ss, hold %.1f ps (%d failing) at ff" \
        $mode $setup $setup_failing $hold $hold_failing]
    incr failing [expr {$setup_failing + $hold_failing}]
}
lassign $through setup_through hold_through
puts $report ""
puts $report [format "paths through the used spares in func: worst setup %s ps at ss, worst hold %s ps at ff\
    (eco_paths_max.txt, eco_paths_min.txt)" [format_slack $setup_through] [format_slack $hold_through]]
puts $report "pins over the slew, capacitance or fanout limits in func: $electrical"
puts "repair: through the used spares, setup [format_slack $setup_through] ps, hold [format_slack $hold_through] ps;\
    $electrical pins over limits"

# Nothing may fail: the change takes no cell beyond its spares, so a miss needs a further spare
if {$failing > 0 || $electrical > 0} {
    close $report
    fail "$failing endpoints fail and $electrical pins are over a limit, see $report_dir/eco_timing.txt"
}
puts $report "Nothing fails, so no further spare was needed: 8_eco.odb is 2_route.odb as routed."
puts $report "run time: [expr {[clock seconds] - $start}] s"
close $report
file delete $spef_file
write_db $build_dir/8_eco.odb
puts "repair: wrote $build_dir/8_eco.odb"
puts "repair: done in [expr {[clock seconds] - $start}] s"

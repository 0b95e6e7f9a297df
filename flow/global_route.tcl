# CFR global route

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
read_db $build_dir/6_cts.odb
puts "global route: read $build_dir/6_cts.odb"

# Set timing and routing, with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $slvt_cells]

# Print the worst setup slack and TNS at the slow corner and the worst hold slack at the fast one
proc report_slack {label} {
    set setup [worst_slack -max -scene ss]
    set tns [total_negative_slack -max -scene ss]
    set hold [worst_slack -min -scene ff]
    puts [format "global route: %s, setup %.1f ps, TNS %.1f ps at ss, hold %.1f ps at ff" $label $setup $tns $hold]
    return [list $setup $tns $hold]
}

# Route, or route again what changed, and count the gcell edges over capacity in the congestion report
# The report also lists edges that are exactly full, with capacity and usage equal, so only those whose usage is
# larger count. It is written only where some edge is full, so an old one is removed first.
proc route_and_count {args} {
    global report_dir full_edges
    set file_name $report_dir/groute_congestion.rpt
    file delete $file_name
    global_route {*}$args -congestion_report_file $file_name
    set full_edges 0
    set count 0
    if {[file exists $file_name]} {
        set stream [open $file_name]
        foreach {- capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $stream]] {
            incr full_edges
            if {$usage > $capacity} {
                incr count
            }
        }
        close $stream
    }
    return $count
}

# Route on M2 to M7, keeping 15 % of M2 to M5 for the detailed router and 10 % of M6 and M7
# The straps take much of M6 and M7. With a fifth kept on every layer, gcell edges east of the symbol buffer column,
# where the stream wires cross it and the gap between SB0 and SB1 opens, were over capacity.
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
set overflow [route_and_count -congestion_iterations 100 -verbose]
puts "global route: $overflow gcell edges over capacity, $full_edges full or over"
estimate_parasitics -global_routing
set routed [report_slack "routed"]

# Repair slew, load and setup on the routes, then legalize and route again what changed
# Hold is left to the ECO stage, which times extracted wires. Global-route estimates read hold about 10 ps worse
# than extraction, and repair on them took over a thousand buffers that the routed layout did not need.
repair_design
if {[worst_negative_slack -max -scene ss] < 0} {
    repair_timing -setup
}
global_route -start_incremental
detailed_placement
set overflow [route_and_count -end_incremental]
check_placement -verbose -report_file_name $report_dir/groute_check.txt
estimate_parasitics -global_routing
set repaired [report_slack "repaired"]

# Report, with the hold endpoints under the margin that the ECO stage will repair
set hold_margin 8
report_hold_classes $report_dir/groute_hold_classes.txt "on global routes" [hold_endpoint_classes $hold_margin] \
    $hold_margin [hold_buffer_names]
lassign [cell_summary] cells cell_area
set utilization [report_utilization "global route"]
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} \
    > $report_dir/groute_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $report_dir/groute_hold.txt
report_clock_skew -scenes ss > $report_dir/groute_skew.txt
report_clock_skew -hold -scenes ff >> $report_dir/groute_skew.txt
set report [open $report_dir/groute.txt w]
puts $report [format "routed: setup %.1f ps, TNS %.1f ps at ss, hold %.1f ps at ff" {*}$routed]
puts $report [format "after repair: setup %.1f ps, TNS %.1f ps at ss, hold %.1f ps at ff" {*}$repaired]
puts $report "gcell edges over capacity: $overflow"
puts $report "gcell edges full or over capacity: $full_edges"
puts $report [format "cells %d, cell area %.1f um2, utilization %.1f %%" $cells $cell_area [expr {100 * $utilization}]]
close $report
puts "global route: $overflow gcell edges over capacity after repair, $full_edges full or over"

# Stop short of the checkpoint unless the route is clean and setup within 5 ps, so that detailed routing waits
if {$overflow > 0} {
    fail "global route left $overflow gcell edges over capacity, see $report_dir/groute_congestion.rpt"
}
if {[lindex $repaired 0] < -5.0} {
    fail [format "setup misses by %.1f ps after global route" [expr {-[lindex $repaired 0]}]]
}

# Check every clock-tree pin against the clock-path slew limit of the constraints, with global-route wires
check_clock_slew

# Write the checkpoint
write_db $build_dir/7_groute.odb
puts "global route: wrote $build_dir/7_groute.odb in [expr {[clock seconds] - $start}] s"

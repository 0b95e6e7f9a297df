# CFR placement and repair

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
read_db $build_dir/4_gplace.odb
puts "place: read $build_dir/4_gplace.odb"

# Set timing and routing
read_sdc $::env(SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $slvt_cells]
estimate_parasitics -placement
set block [ord::get_db_block]

# Print setup slack at the slow corner
proc report_slack {label} {
    set wns [worst_negative_slack -max -scene ss]
    set tns [total_negative_slack -max -scene ss]
    puts [format "place: %s, WNS %.1f ps, TNS %.1f ps at ss" $label $wns $tns]
    return [list $wns $tns]
}
set before [report_slack "after global placement"]

# Repair slew, capacitance and fanout, which also buffers scan_en, then legalize
repair_design
detailed_placement
estimate_parasitics -placement
report_slack "after repair_design"

# Swap the cells of the paths that still fail to their SLVT twins, a round at a time
# The repair would size every cell across both Vt flavours, so SLVT is given to failing paths alone.
proc swap_failing_paths_to_slvt {} {
    set db [ord::get_db]
    set swapped 0
    for {set round 0} {$round < 10 && [worst_negative_slack -max -scene ss] < 0} {incr round} {
        set cells [dict create]
        foreach path_end [find_timing_paths -path_delay max -scenes ss -group_path_count 2000 \
                              -endpoint_path_count 1 -slack_max 0] {
            foreach pin [[$path_end path] pins] {
                set db_pin [sta::sta_to_db_pin $pin]
                if {$db_pin ne "NULL"} {
                    dict set cells [[$db_pin getInst] getName] [$db_pin getInst]
                }
            }
        }
        set count 0
        dict for {name inst} $cells {
            if {[regsub {_ASAP7_75t_L$} [[$inst getMaster] getName] {_ASAP7_75t_SL} faster]} {
                set twin [$db findMaster $faster]
                if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                    incr count
                }
            }
        }
        estimate_parasitics -placement
        puts [format "place: SLVT round %d, %d cells swapped, WNS %.1f ps" $round $count \
            [worst_negative_slack -max -scene ss]]
        incr swapped $count
        if {$count == 0} break
    }
    return $swapped
}

# Repair setup at the slow corner in LVT, then give SLVT to the paths that still fail
# The repair also pads hold at ideal clocks. A scratch setting that no released build sets, place_hold_repair 0, takes
# every hold check out for the repair alone, so that hold is left to the tree stage's repair against the built tree.
set place_hold_off [expr {[info exists place_hold_repair] && !$place_hold_repair}]
if {$place_hold_off} {
    set_false_path -hold -from [all_clocks]
}
repair_timing -setup -setup_margin $setup_margin
if {$place_hold_off} {
    unset_path_exceptions -hold -from [all_clocks]
    puts [format "place: hold checks taken out for the setup repair alone; worst hold now %.1f ps at ff" \
        [worst_slack -min -scene ff]]
}
report_slack "after repair_timing in LVT"
if {[worst_negative_slack -max -scene ss] < 0} {
    swap_failing_paths_to_slvt
}
detailed_placement
improve_placement
check_placement -verbose -report_file_name $report_dir/place_check.txt
estimate_parasitics -placement
set after [report_slack "placed"]

# Count the SLVT share of the cells
lassign [cell_summary] cells cell_area
set slvt 0
foreach inst [$block getInsts] {
    if {[string match {*_ASAP7_75t_SL} [[$inst getMaster] getName]]} {
        incr slvt
    }
}
set slvt_share [expr {double($slvt) / $cells}]
puts [format "place: %d cells, %d of them SLVT (%.1f %%)" $cells $slvt [expr {100 * $slvt_share}]]

# Report timing, area and the slack histogram
set utilization [report_utilization "place"]
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} \
    > $report_dir/place_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $report_dir/place_hold.txt
report_timing_histogram -num_bins 20 > $report_dir/place_histogram.txt
report_cell_usage -verbose > $report_dir/place_cells.txt
set hold [worst_slack -min -scene ff]

# Write the checkpoint, its DEF and its netlist
write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
write_verilog -remove_cells [list $tap_master] $build_dir/5_place.v
puts "place: wrote $build_dir/5_place.odb, 5_place.def and 5_place.v in [expr {[clock seconds] - $start}] s"

# Estimate congestion from a global route, after the checkpoint so that no routes are kept
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $report_dir/place_congestion.rpt
set overflow 0
if {[file exists $report_dir/place_congestion.rpt]} {
    set stream [open $report_dir/place_congestion.rpt]
    set overflow [regexp -all {violation type:} [read $stream]]
    close $stream
}
puts "place: $overflow gcells over capacity in the global route"

# Summarize
set report [open $report_dir/place.txt w]
puts $report [format "setup before repair: WNS %.1f ps, TNS %.1f ps at ss" {*}$before]
puts $report [format "setup after repair: WNS %.1f ps, TNS %.1f ps at ss" {*}$after]
puts $report [format "hold: worst slack %.1f ps at ff" $hold]
puts $report [format "cells %d, cell area %.1f um2, utilization %.1f %%" $cells $cell_area [expr {100 * $utilization}]]
puts $report [format "SLVT cells %d (%.1f %%)" $slvt [expr {100 * $slvt_share}]]
puts $report "gcells over capacity in the global route: $overflow"
close $report

# Draw the picture in openroad, since the router draws none
set ::env(PICTURE_DEF) $build_dir/5_place.def
set ::env(PICTURE_PNG) $report_dir/place.png
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {exec openroad -no_init -exit $flow_dir/picture.tcl >& $report_dir/place_picture.log} message]} {
    fail "the picture failed: $message"
}
puts "place: wrote $report_dir/place.png"

# Hold the Vt mix to its limit
if {$slvt_share > $max_slvt_share} {
    fail [format "SLVT cells are %.1f %% of the cells, over %.0f %%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}

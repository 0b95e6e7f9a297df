# CFR final checks and hand-off files

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
read_db $build_dir/8_eco.odb
puts "finish: read $build_dir/8_eco.odb"

# Set timing, with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set block [ord::get_db_block]
set problems {}

# Check the placement, and that fill leaves no site of any row empty
check_placement -verbose -report_file_name $report_dir/final_check.txt
set widths [dict create]
set taps 0
set fillers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    switch [$master getType] {
        CORE_WELLTAP { incr taps }
        CORE_SPACER { incr fillers }
    }
    set box [$inst getBBox]
    dict lappend widths [$box yMin] [list [$box xMin] [$box xMax]]
}
set empty_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set used 0
    if {[dict exists $widths [$box yMin]]} {
        foreach span [dict get $widths [$box yMin]] {
            lassign $span x0 x1
            incr used [expr {max(0, min($x1, [$box xMax]) - max($x0, [$box xMin]))}]
        }
    }
    if {$used != [$box dx]} {
        incr empty_rows
    }
}
puts "finish: $taps taps, $fillers fillers and decaps, $empty_rows rows not filled"
if {$empty_rows > 0} {
    lappend problems "$empty_rows rows have empty sites"
}

# Check the routing afresh, and the antenna rules, which ASAP7's technology LEF does not have
drt::check_drc -output_file $report_dir/final_drc.rpt
set stream [open $report_dir/final_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
set antenna_count [check_antennas -report_file $report_dir/final_antenna.txt]
puts "finish: $drc_count routing violations, $antenna_count antenna violations"
if {$drc_count > 0} {
    lappend problems "$drc_count routing violations, see $report_dir/final_drc.rpt"
}

# Write the checkpoint, its DEF, and the netlist without taps, fillers and decaps
# These come before extraction, which drops the router's patches.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_masters [$master getName]
        }
    }
}
write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog -remove_cells $physical_masters $build_dir/9_final.v
puts "finish: wrote 9_final.odb, 9_final.def and 9_final.v"

# Check that no signal or clock wire lies above M7
set stream [open $build_dir/9_final.def]
set text [read $stream]
close $stream
set nets [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]
set high_wires [regexp -all {(?:ROUTED|NEW) (?:M8|M9) } $nets]
unset text nets
puts "finish: $high_wires signal wire segments on M8 or M9"
if {$high_wires > 0} {
    lappend problems "$high_wires signal wire segments lie on M8 or M9"
}

# Stop here on what failed, since extraction refuses a layout with opens or shorts
foreach problem $problems {
    puts "finish: FAIL: $problem"
}
if {[llength $problems] > 0} {
    exit 1
}

# Extract the routed wires and time them, reading the parasitics for each corner
# ASAP7 has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/9_final.spef
}
set setup [worst_slack -max -scene ss]
set tns [total_negative_slack -max -scene ss]
set hold [worst_slack -min -scene ff]
puts [format "finish: worst setup slack %.1f ps, TNS %.1f ps at ss, worst hold slack %.1f ps at ff" $setup $tns $hold]

# Report timing, clocks, wires and area
report_checks -path_delay max -scenes ss -group_path_count 10 -fields {slew capacitance fanout} \
    > $report_dir/final_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 10 > $report_dir/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.txt
report_clock_skew -scenes ss > $report_dir/final_skew.txt
report_clock_skew -hold -scenes ff >> $report_dir/final_skew.txt
report_clock_latency -scenes ss > $report_dir/final_latency.txt
report_clock_latency -scenes ff >> $report_dir/final_latency.txt
report_wire_length -summary > $report_dir/final_wires.txt
lassign [cell_summary] cells cell_area
set utilization [report_utilization "finish"]
set report [open $report_dir/final.txt w]
puts $report [format "setup: worst slack %.1f ps, TNS %.1f ps at ss" $setup $tns]
puts $report [format "hold: worst slack %.1f ps at ff" $hold]
puts $report "routing violations: $drc_count"
puts $report "antenna violations: $antenna_count"
puts $report "signal wire segments on M8 or M9: $high_wires"
puts $report "taps: $taps, fillers and decaps: $fillers, rows not filled: $empty_rows"
puts $report [format "cells %d, cell area %.1f um2, utilization %.1f %%" $cells $cell_area [expr {100 * $utilization}]]
close $report

# Draw the picture in openroad, since the router draws none
set ::env(PICTURE_DEF) $build_dir/9_final.def
set ::env(PICTURE_PNG) $report_dir/route.png
set ::env(QT_QPA_PLATFORM) offscreen
if {[catch {exec openroad -no_init -exit $flow_dir/picture.tcl >& $report_dir/route_picture.log} message]} {
    fail "the picture failed: $message"
}
puts "finish: wrote $report_dir/route.png"
puts "finish: done in [expr {[clock seconds] - $start}] s"

# Step-scale ECO: repair timing on the extracted wires, with every start cell held where it stands
#
# Start cells are marked dont_touch, so that the repair neither resizes nor moves them: it sizes the new cells and
# adds buffers on nets. New cells alone are legalized, with the start cells locked, and only the changed nets are
# routed again.

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
read_db $build_dir/2_route.odb
puts "repair: read $build_dir/2_route.odb"
set block [ord::get_db_block]
set shift_sdc [file join [file dirname $flow_dir] constraints shift.sdc]
set spef_file $build_dir/8_eco.spef
set hold_margin 8

proc extract {} {
    global platform_dir spef_file
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    foreach corner {ss ff} {
        read_spef -corner $corner $spef_file
    }
}

# Failing endpoints and the worst slack of one kind at one corner
proc figures {delay scene} {
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        if {[get_property $path slack] < 0} {
            incr failing
        }
    }
    set worst [expr {$delay eq "max" ? [worst_slack -max -scene $scene] : [worst_slack -min -scene $scene]}]
    list $worst $failing
}

# Setup at ss and hold at ff: with scan_en free (what the repair works on), in func with scan_en at 0, and in shift
proc time_modes {label} {
    global shift_sdc
    set results {}
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    lappend results free [concat [figures max ss] [figures min ff]]
    set_case_analysis 0 [get_ports scan_en]
    lappend results func [concat [figures max ss] [figures min ff]]
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
    lappend results shift [concat [figures max ss] [figures min ff]]
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    foreach {mode entry} $results {
        lassign $entry setup setup_failing hold hold_failing
        puts [format "repair: %s, %s: setup %.1f ps (%d failing) at ss, hold %.1f ps (%d failing) at ff" \
            $label $mode $setup $setup_failing $hold $hold_failing]
    }
    return $results
}

proc failing {results} {
    set count 0
    foreach {mode entry} $results {
        incr count [expr {[lindex $entry 1] + [lindex $entry 3]}]
    }
    return $count
}

# Pins over the Liberty limits of slew, capacitance and fanout, with the working constraints
proc electrical {} {
    expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc write_table {stream label results} {
    foreach {mode entry} $results {
        lassign $entry setup setup_failing hold hold_failing
        puts $stream [format "%-7s %-6s %9.1f %7d %9.1f %7d" $label $mode $setup $setup_failing $hold $hold_failing]
    }
}

set ::clock_tree_built 1
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $slvt_cells]
extract
set before [time_modes before]
set electrical_before [electrical]
puts "repair: before, $electrical_before pins over the slew, capacitance or fanout limits"
set report [open $report_dir/eco_repair.txt w]
puts $report "Step-scale ECO timing repair on extracted wires"
puts $report ""
puts $report [format "%-7s %-6s %9s %7s %9s %7s" "" mode "setup ss" failing "hold ff" failing]
write_table $report before $before

if {[failing $before] == 0 && $electrical_before == 0} {
    file delete $spef_file
    file copy -force $build_dir/2_route.odb $build_dir/8_eco.odb
    puts $report ""
    puts $report "Nothing fails and no pin is over a limit, so nothing was changed: 8_eco.odb is a copy of 2_route.odb."
    close $report
    puts "repair: nothing fails, 8_eco.odb is a copy of 2_route.odb"
    puts "repair: done in [expr {[clock seconds] - $start}] s"
    exit 0
}

# Hold the start cells and the clock nets
set stream [open $build_dir/1_splice_cells.txt]
set new_names [dict create]
foreach name [split [read $stream] "\n"] {
    if {$name ne ""} {
        dict set new_names $name 1
    }
}
close $stream
set held 0
set states [dict create]
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr held
    }
}
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
set_dont_touch [get_nets $clock_nets]
puts "repair: $held start cells and [llength $clock_nets] clock nets held"

# Nets on each cell's pins, to find the nets that the repair changes
proc pin_nets {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set table [$inst getName] [list [[$inst getMaster] getName] $pins]
    }
    return $table
}
set old_pins [pin_nets]
set fill [take_fill_out]

# Slew, capacitance and fanout first, since the patch's synthesis saw no wires; then setup at ss, sizing before
# buffering, then hold at ff on the failing endpoints alone
if {$electrical_before > 0} {
    repair_design
}
lassign [lindex $before 1] setup setup_failing
if {$setup_failing > 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp \
        -skip_cell_moves -sequence size,buffer -skip_vt_swap
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves

# Legalize the new and resized cells alone
set new_pins [pin_nets]
set movable [dict create]
set added 0
set resized 0
dict for {name entry} $new_pins {
    if {![dict exists $old_pins $name]} {
        dict set movable $name 1
        incr added
    } elseif {[lindex [dict get $old_pins $name] 0] ne [lindex $entry 0]} {
        dict set movable $name 1
        incr resized
    }
}
set moved [legalize_only $movable]
if {[llength $moved] > 0} {
    fail "legalizing moved [llength $moved] held cells, such as [lindex $moved 0]"
}
puts "repair: $added cells added, $resized new cells resized"
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [dict exists $states [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}
unset_dont_touch [get_nets $clock_nets]

# Check that no start cell changed, and collect the nets whose pins changed
set problems {}
dict for {name state} $states {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "$name was removed"
    } elseif {![dict exists $new_names $name]
              && [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $state} {
        lappend problems "$name moved or changed"
    }
}
if {[llength $problems]} {
    fail "[llength $problems] start cells changed, such as [lindex $problems 0]"
}
set touched [dict create]
dict for {name entry} $new_pins {
    set before_pins [expr {[dict exists $old_pins $name] ? [lindex [dict get $old_pins $name] 1] : {}}]
    set after_pins [lindex $entry 1]
    foreach {pin net} [concat $before_pins $after_pins] {
        if {![dict exists $before_pins $pin] || ![dict exists $after_pins $pin]
            || [dict get $before_pins $pin] ne [dict get $after_pins $pin] || [dict exists $movable $name]} {
            dict set touched $net 1
        }
    }
}
set clock_touched [lmap net [dict keys $touched] {expr {[lsearch -exact $clock_nets $net] >= 0 ? $net : [continue]}}]
if {[llength $clock_touched]} {
    fail "the repair touched [llength $clock_touched] clock nets, such as [lindex $clock_touched 0]"
}

# Fill back under its names where free, route the changed nets, and time again
set lost [put_fill_back $fill eco_repair_fill_]
lassign [route_again [dict keys $touched] $report_dir/eco_repair_drc.rpt] destroyed violations
puts "repair: [dict size $touched] nets routed again, $violations violations left, [llength $lost] fill cells gave\
    their sites"
if {$violations > 0} {
    fail "the router left $violations violations, see $report_dir/eco_repair_drc.rpt"
}
write_db $build_dir/8_eco.odb
puts "repair: wrote $build_dir/8_eco.odb"
extract
set after [time_modes after]
set electrical_after [electrical]
puts "repair: after, $electrical_after pins over the slew, capacitance or fanout limits"
file delete $spef_file
write_table $report after $after
puts $report ""
puts $report "pins over the slew, capacitance or fanout limits: $electrical_before before, $electrical_after after"
puts $report ""
puts $report "cells added: $added, new cells resized: $resized, start cells changed: 0"
puts $report "nets routed again: [dict size $touched]"
puts $report "fill cells that gave their sites: [llength $lost]"
foreach name $lost {
    puts $report "  $name"
}
puts $report "run time: [expr {[clock seconds] - $start}] s"
close $report
if {[failing $after] > 0 || $electrical_after > 0} {
    fail "[failing $after] endpoints and $electrical_after pins still fail after the repair, see\
        $report_dir/eco_repair.txt"
}
puts "repair: done in [expr {[clock seconds] - $start}] s"

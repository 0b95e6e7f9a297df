# CFR timing ECO

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
read_db $build_dir/8_route.odb
puts "eco: read $build_dir/8_route.odb"
set block [ord::get_db_block]
set shift_sdc [file join [file dirname $flow_dir] constraints shift.sdc]
if {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne ""} {
    set shift_sdc $::env(SHIFT_SDC)
}
set spef_file $build_dir/8_eco.spef

# Extract the routed wires and read them for each corner
# ASAP7 has one set of extraction rules, which serves both corners.
proc extract {} {
    global platform_dir spef_file
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    foreach corner {ss ff} {
        read_spef -corner $corner $spef_file
    }
}

# Find the endpoints under a slack limit, as a dict of endpoint and slack
proc endpoints_under {delay scene limit} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $limit] {
        set slack [get_property $path slack]
        if {$slack < $limit} {
            dict set ends [get_full_name [get_property $path endpoint]] $slack
        }
    }
    return $ends
}

# Measure setup at ss and hold at ff under the constraints in force
# Hold under the floor counts as failing; a grade's settings may raise it above 0 to leave room for the finish
if {![info exists eco_hold_floor]} {
    set eco_hold_floor 0
}
proc measure {} {
    dict create setup [worst_slack -max -scene ss] tns [total_negative_slack -max -scene ss] \
        setup_failing [dict size [endpoints_under max ss 0]] hold [worst_slack -min -scene ff] \
        hold_tns [total_negative_slack -min -scene ff] \
        hold_failing [dict size [endpoints_under min ff $::eco_hold_floor]]
}

# Time both modes, and leave the working constraints in force
# The working constraints leave scan_en free, so that they hold the paths of both modes under the functional clocks,
# and the repairs work on them. Each mode is then timed alone: func with scan_en held at 0, and shift from its own
# constraints with scan_en at 1. Every read follows the extraction, so that the port budgets count from the extracted
# clock arrivals.
proc time_modes {label} {
    global shift_sdc
    set results [dict create]
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    dict set results both [measure]
    set_case_analysis 0 [get_ports scan_en]
    dict set results func [measure]
    read_sdc $shift_sdc
    set_propagated_clock [all_clocks]
    dict set results shift [measure]
    unset_case_analysis [get_ports scan_en]
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    dict for {mode figures} $results {
        dict with figures {
            puts [format "eco: %s, %s: setup %.1f ps, TNS %.1f ps, %d failing at ss, hold %.1f ps, TNS %.1f ps,\
                %d failing at ff" $label $mode $setup $tns $setup_failing $hold $hold_tns $hold_failing]
        }
    }
    return $results
}

# Add up the failing endpoints of all modes
proc failing {results kind} {
    set count 0
    dict for {mode figures} $results {
        incr count [dict get $figures ${kind}_failing]
    }
    return $count
}

# Write the figures of both modes as rows of a table
proc write_modes {stream label results} {
    set names {both "func and shift paths, scan_en free" func "func, scan_en at 0" shift "shift, scan_en at 1"}
    dict for {mode figures} $results {
        dict with figures {
            puts $stream [format "%-7s %-36s %9.1f %9.1f %7d %9.1f %9.1f %7d" $label [dict get $names $mode] \
                $setup $tns $setup_failing $hold $hold_tns $hold_failing]
        }
    }
}
proc write_mode_header {stream} {
    puts $stream [format "%-7s %-36s %9s %9s %7s %9s %9s %7s" "" mode "setup" "TNS" failing "hold" "TNS" failing]
}

# Set timing and routing, with the tree built and the parasitics extracted
set ::clock_tree_built 1
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $slvt_cells]
extract
set before [time_modes "before"]
set setup_failing [failing $before setup]
set hold_failing [failing $before hold]
puts "eco: timed in [expr {[clock seconds] - $start}] s"

# Keep the routed database as it is when nothing fails
if {$setup_failing == 0 && $hold_failing == 0} {
    file delete $spef_file
    file copy -force $build_dir/8_route.odb $build_dir/8_eco.odb
    set report [open $report_dir/eco.txt w]
    puts $report "Nothing fails setup at ss or hold at ff in either mode, so nothing was changed or routed again."
    puts $report "8_eco.odb is a copy of 8_route.odb."
    puts $report ""
    write_mode_header $report
    write_modes $report before $before
    puts $report ""
    puts $report "run time: [expr {[clock seconds] - $start}] s"
    close $report
    puts "eco: nothing fails, so nothing was changed, and 8_eco.odb is a copy of 8_route.odb"
    puts "eco: done in [expr {[clock seconds] - $start}] s"
    exit 0
}

# Record each standard cell with its master, place and the nets on its pins
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}

# List the cells that were added, removed, resized, connected anew or moved, as {name kind before after}
proc cell_changes {old new} {
    set changes {}
    dict for {name state} $new {
        lassign $state master location orient pins
        if {![dict exists $old $name]} {
            lappend changes [list $name added "" $master]
            continue
        }
        lassign [dict get $old $name] old_master old_location old_orient old_pins
        if {$master ne $old_master} {
            lappend changes [list $name resized $old_master $master]
        } elseif {$pins ne $old_pins} {
            lappend changes [list $name connected $master $master]
        } elseif {$location ne $old_location || $orient ne $old_orient} {
            lappend changes [list $name moved $master $master]
        }
    }
    dict for {name state} $old {
        if {![dict exists $new $name]} {
            lappend changes [list $name removed [lindex $state 0] ""]
        }
    }
    return $changes
}

# Keep the repairs off the clock nets and the cells on them
# Setup sizing resizes registers otherwise, whose new clock pins the router would then reach with new clock wire.
set clock_nets [lmap net [$block getNets] {expr {[$net getSigType] eq "CLOCK" ? [$net getName] : [continue]}}]
set_dont_touch [get_nets $clock_nets]
set clock_cells {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend clock_cells $inst
            break
        }
    }
}
puts "eco: [llength $clock_cells] cells on [llength $clock_nets] clock nets kept as they are"

# Take the fill out, open the routing to edits, and record what stands
remove_fillers
global_route -start_incremental
set states [cell_states]
set original $states
set changes {}
set hold_margin 8
set hold_ends [endpoints_under min ff $hold_margin]
set setup_ends [endpoints_under max ss 0]
puts "eco: [dict size $hold_ends] endpoints under the hold margin of $hold_margin ps at ff"

# Keep the changes of a repair step under its name
proc note_step {step} {
    global states changes
    set new [cell_states]
    set step_changes [cell_changes $states $new]
    foreach change $step_changes {
        lappend changes [list $step {*}$change]
    }
    puts "eco: $step, [llength $step_changes] cells changed"
    set states $new
}

# Repair setup at ss, sizing before buffering, in LVT first
# Pin swaps, gate copies, cell moves and the last pass, which may retouch the clock tree, are left out, so that the
# logic, the placement and the clock nets stay.
set setup_options [list -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning -skip_last_gasp -skip_cell_moves]
if {$setup_failing > 0} {
    repair_timing -setup {*}$setup_options -sequence size -skip_vt_swap
    note_step "setup sizing, LVT"
    if {[worst_slack -max -scene ss] < 0} {
        repair_timing -setup {*}$setup_options -sequence size,buffer -skip_vt_swap
        note_step "setup buffering, LVT"
    }

    # Allow SLVT only for what LVT could not mend
    if {[worst_slack -max -scene ss] < 0} {
        unset_dont_use $slvt_cells
        repair_timing -setup {*}$setup_options -sequence size,vt_swap
        note_step "setup sizing, SLVT"
        if {[worst_slack -max -scene ss] < 0} {
            repair_timing -setup {*}$setup_options -sequence size,vt_swap,buffer
            note_step "setup buffering, SLVT"
        }
        set_dont_use $slvt_cells
    }
}

# Repair hold at ff to the margin of the earlier stages
# Ends that already meet the margin are left alone, because by default the repair pads them too, which on the routed
# block took seventeen times the buffers.
if {$hold_failing > 0 || [worst_slack -min -scene ff] < $eco_hold_floor} {
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
    note_step "hold repair"
}

# Put a buffer before each load pin that hold repair left failing, up to four deep
# The delay cells are all fractional sizes, which the flow does not use, so the smallest LVT buffer stands in.
set hold_buffer BUFx2_ASAP7_75t_L
set added 0
for {set round 0} {$round < 4} {incr round} {
    set left [endpoints_under min ff $eco_hold_floor]
    if {[dict size $left] == 0} break
    dict for {pin slack} $left {
        if {[string first / $pin] < 0} continue
        insert_buffer -buffer_cell $hold_buffer -load_pins [get_pins $pin] -buffer_name eco_hold \
            -net_name eco_hold_net
        incr added
    }
}
if {$added > 0} {
    note_step "hold buffers before load pins"
}

# Legalize the new and resized cells alone, with every other cell locked where it stands
set movable [dict create]
foreach change $changes {
    lassign $change step name kind
    if {$kind in {added resized}} {
        dict set movable $name 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
unset_dont_touch [get_nets $clock_nets]
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}
set final [cell_states]
set moved [llength [lsearch -all -index 1 [cell_changes $states $final] moved]]
puts "eco: legalized, $moved new or resized cells moved"

# Collect the nets on the pins of the changed cells, and stop if a clock net is among them
# A cell that was only connected anew touches the nets of the pins that changed, and any other change all its nets.
set touched [dict create]
foreach change $changes {
    lassign $change step name kind
    set old_pins [expr {[dict exists $original $name] ? [lindex [dict get $original $name] 3] : {}}]
    set new_pins [expr {[dict exists $final $name] ? [lindex [dict get $final $name] 3] : {}}]
    foreach {pin net} [concat $old_pins $new_pins] {
        if {$kind ne "connected" || ![dict exists $old_pins $pin] || ![dict exists $new_pins $pin]
            || [dict get $old_pins $pin] ne [dict get $new_pins $pin]} {
            dict set touched $net 1
        }
    }
}
set clock_touched {}
set rerouted 0
set destroyed 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    if {[$net getSigType] eq "CLOCK"} {
        lappend clock_touched $net_name
        continue
    }
    incr rerouted
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
if {[llength $clock_touched] > 0} {
    fail "the repair touched [llength $clock_touched] clock nets, such as [lindex $clock_touched 0]"
}
puts "eco: $rerouted nets to route again, $destroyed of them still had wires"

# Record the clock wires as encoded, to check that the router leaves them
proc wire_code {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set code {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend code [$wire getOpcode $index] [$wire getData $index]
    }
    return $code
}
set clock_wires [dict create]
foreach name $clock_nets {
    dict set clock_wires $name [wire_code [$block findNet $name]]
}

# Route again what changed, with the fill back ahead of the router as in the routing stage
# Fill comes in both flavours, since the filler of a gap must match the cells beside it once SLVT is used. The clock
# wires are marked fixed while the router runs, because it moves them to make way for new wires even under dont_touch.
global_route -end_incremental
set fill_cells {}
foreach vt $cell_vts {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/eco_check.txt
set wire_types [dict create]
foreach name $clock_nets {
    set net [$block findNet $name]
    dict set wire_types $name [$net getWireType]
    $net setWireType FIXED
}
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
dict for {name type} $wire_types {
    [$block findNet $name] setWireType $type
}
puts "eco: routed in [expr {[clock seconds] - $start}] s"

# Count the violations that the router left, and the clock wires it changed
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
    set stream [open $report_dir/eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
set clock_changed {}
dict for {name code} $clock_wires {
    if {[wire_code [$block findNet $name]] ne $code} {
        lappend clock_changed $name
    }
}
puts "eco: $violations violations left, [llength $clock_changed] of [llength $clock_nets] clock nets changed"

# Write the checkpoint ahead of extraction
write_db $build_dir/8_eco.odb
puts "eco: wrote $build_dir/8_eco.odb"

# Time the result, unless the router left violations, since extraction refuses a layout with opens or shorts
set after {}
if {$violations == 0} {
    extract
    set after [time_modes "after"]
}
file delete $spef_file

# Count the SLVT cells
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    foreach pattern $slvt_cells {
        if {[string match $pattern [$master getName]]} {
            incr slvt
        }
    }
}
set slvt_share [expr {double($slvt) / $cells}]

# Find the worst path through a cell's output, as {endpoint slack}
proc worst_through {name delay scene} {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set paths [find_timing_paths -through [get_pins $name/[[$iterm getMTerm] getName]] -path_delay $delay \
                -scenes $scene -sort_by_slack]
            if {[llength $paths] > 0} {
                set path [lindex $paths 0]
                return [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
            }
        }
    }
    return {}
}

# Name the net that a cell's input or output pin is on
proc pin_net {name input} {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"
            && (($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal]))} {
            return [$net getName]
        }
    }
    return ""
}

# Write the report: timing before and after, the counts, and each cell added, resized or removed
# A buffer is listed with the net it was put on and a resized cell with the net it drives. The endpoint is that of
# the worst hold path through the cell, or of the worst setup path for setup steps and for a cell that hold repair
# resized to win back setup.
set report [open $report_dir/eco.txt w]
write_mode_header $report
write_modes $report before $before
if {[llength $after] > 0} {
    write_modes $report after $after
} else {
    puts $report "after   not timed, since the router left violations"
}
puts $report ""
puts $report "endpoints under the hold margin of $hold_margin ps at ff before: [dict size $hold_ends]"
set counts [dict create]
foreach change $changes {
    lassign $change step name kind
    dict incr counts "$step, $kind"
}
dict for {key count} $counts {
    puts $report "$key: $count"
}
puts $report "nets routed again: $rerouted"
puts $report "routing violations after the router: $violations"
puts $report "clock nets changed: [llength $clock_changed] of [llength $clock_nets]"
puts $report [format "SLVT cells: %d of %d, %.1f %%" $slvt $cells [expr {100 * $slvt_share}]]
puts $report "run time: [expr {[clock seconds] - $start}] s"
puts $report ""
set row "%-24s %-8s %-40s %-20s %-20s %-40s %-6s %-56s %8s %8s"
puts $report [format $row step change instance "cell before" "cell after" net check endpoint "before" "after"]
foreach change $changes {
    lassign $change step name kind old_master new_master
    if {$kind ni {added resized removed}} continue
    set net_name ""
    set check ""
    set endpoint ""
    set slack_before ""
    set slack_after ""
    if {$kind ne "removed"} {
        set net_name [pin_net $name [expr {$kind eq "added"}]]
        set check [expr {[string match setup* $step] ? "setup" : "hold"}]
        set worst [worst_through $name [expr {$check eq "setup" ? "max" : "min"}] [expr {$check eq "setup" ? "ss" : "ff"}]]
        if {$check eq "hold" && $kind eq "resized" && [llength $worst] > 0 && ![dict exists $hold_ends [lindex $worst 0]]} {
            set check setup
            set worst [worst_through $name max ss]
        }
        if {[llength $worst] > 0} {
            lassign $worst endpoint slack
            set slack_after [format %.1f $slack]
            set ends [expr {$check eq "setup" ? $setup_ends : $hold_ends}]
            if {[dict exists $ends $endpoint]} {
                set slack_before [format %.1f [dict get $ends $endpoint]]
            }
        }
    }
    puts $report [format $row $step $kind $name $old_master $new_master $net_name $check $endpoint $slack_before \
        $slack_after]
}
close $report
puts [format "eco: %d cells added or resized, SLVT %.1f %% of %d cells, report in %s" [dict size $movable] \
    [expr {100 * $slvt_share}] $cells $report_dir/eco.txt]

# Stop on routing violations, a changed clock wire, too much SLVT, or timing that still fails
if {$violations > 0} {
    fail "the router left $violations violations, see $report_dir/eco_drc.rpt"
}
if {[llength $clock_changed] > 0} {
    fail "the router changed [llength $clock_changed] clock nets, such as [lindex $clock_changed 0]"
}
if {$slvt_share > $max_slvt_share} {
    fail [format "SLVT is %.1f %% of the cells, over %.0f %%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}
if {[failing $after setup] > 0 || [failing $after hold] > 0} {
    fail "timing still fails after the ECO, see $report_dir/eco.txt"
}
puts "eco: done in [expr {[clock seconds] - $start}] s"

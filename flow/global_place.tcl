# CFR global placement

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
read_db $build_dir/3_power.odb
puts "global place: read $build_dir/3_power.odb"

# Set timing and routing
read_sdc $::env(SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat $dont_use_cells $slvt_cells]

# Buffer the ports, since sign-off wants a buffer between each port and its logic
# The scan ports join logic only when the chains are stitched, which buffers them then.
buffer_ports -inputs -outputs

# Place by timing, with ideal clocks
global_placement -timing_driven -density $place_density -random_seed $place_seed
puts "global place: first placement done in [expr {[clock seconds] - $start}] s"

# Clone the registers of the transform engine and the sequencer that drive too many endpoints
# It runs ahead of scan stitching, so that the copies join the chains like any other flip-flop.
source $flow_dir/clone_registers.tcl

# Insert the spare field, where a part's settings name one
# It runs ahead of scan stitching, so that the spare flip-flops join the chains of their clock.
if {[info exists spare_field]} {
    source $spare_field
}

# Stitch the scan chains by location
source $flow_dir/scan_stitch.tcl

# Put each port buffer beside its pin, where a grade's settings ask for it
# The timing model stands in for the net between a pin and its buffer with a lumped pin load, which drifts from the
# flat layout as that net grows.
if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
    set moved 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
            continue
        }
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$bterm getBBox]
        place_at $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        incr moved
    }
    puts "global place: $moved port buffers put beside their pins"
}

# Check the constraints on the stitched netlist
estimate_parasitics -placement
check_setup -verbose > $report_dir/global_place_check_setup.txt
set stream [open $report_dir/global_place_check_setup.txt]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
    puts $findings
    fail "check_setup found gaps in the constraints, see $report_dir/global_place_check_setup.txt"
}

# Report
set block [ord::get_db_block]
report_utilization "global place"
puts [format "global place: WNS %.1f ps, TNS %.1f ps at ss" [worst_negative_slack -max -scene ss] \
    [total_negative_slack -max -scene ss]]
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
    > $report_dir/global_place_setup.txt

# Write the checkpoint
write_db $build_dir/4_gplace.odb
write_def $build_dir/4_gplace.def
puts "global place: wrote $build_dir/4_gplace.odb in [expr {[clock seconds] - $start}] s"

# CFR detailed route

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
read_db $build_dir/7_groute.odb
puts "detail route: read $build_dir/7_groute.odb"

# Set timing and routing, with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill every gap in the rows with decaps and fillers, around the taps
# They go in ahead of the router, so that it sees the decaps' M1 and keeps its wires clear of them.
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
filler_placement $fill_cells
check_placement -verbose -report_file_name $report_dir/route_check.txt
global_connect

# Route on the global routes' guides, between the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
puts "detail route: routed in [expr {[clock seconds] - $start}] s"

# Count the violations that the router left
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
    set stream [open $report_dir/route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
}
puts "detail route: $violations violations left"

# Write the checkpoint, and stop if the router left violations
write_db $build_dir/8_route.odb
puts "detail route: wrote $build_dir/8_route.odb in [expr {[clock seconds] - $start}] s"
if {$violations > 0} {
    fail "the router left $violations violations, see $report_dir/route_drc.rpt"
}

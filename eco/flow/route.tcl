# ECO: route the nets that the change touched, and nothing else

source [file join [file dirname [info script]] common.tcl]
set start [clock seconds]
# The step-scale ECO routes its splice, and the STOPPED-event ECO its connected spares
set route_start [expr {[info exists ::env(ROUTE_START)] ? $::env(ROUTE_START) : "1_splice"}]
read_db $build_dir/$route_start.odb
puts "route: read $build_dir/$route_start.odb"
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set stream [open $build_dir/${route_start}_nets.txt]
set nets [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]
close $stream
set before [clock_wire_codes]
lassign [route_again $nets $report_dir/eco_route_drc.rpt] destroyed violations

# Where the router is left with violations against wires that it held or did not touch, such as a clock wire over a
# new cell's pin, route the nets that the report names again as well, twice at most
set retried {}
for {set round 1} {$round <= 2 && $violations > 0} {incr round} {
    set stream [open $report_dir/eco_route_drc.rpt]
    set named [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
    close $stream
    set more {}
    foreach entry $named {
        set name [string range $entry 4 end]
        if {[lsearch -exact $nets $name] < 0} {
            lappend more $name
        }
    }
    if {[llength $more] == 0} break
    puts "route: round $round, $violations violations; routing [llength $more] more nets again, such as\
        [lindex $more 0]"
    lappend retried {*}$more
    lappend nets {*}$more
    lassign [route_again $nets $report_dir/eco_route_drc.rpt] destroyed violations
}

# Count the clock nets whose wires changed: only those that took new flip-flops may, and with spares none
set changed {}
dict for {name code} [clock_wire_codes] {
    if {![dict exists $before $name] || [dict get $before $name] ne $code} {
        lappend changed $name
    }
}
set expected [lmap name $changed {expr {[lsearch -exact $nets $name] >= 0 ? [continue] : $name}}]
set report [open $report_dir/eco_route.txt w]
puts $report "nets routed again: [llength $nets], of them with old wires: $destroyed"
puts $report "nets added after violations: [llength $retried]"
foreach name $retried {
    puts $report "  $name"
}
puts $report "routing violations left: $violations"
puts $report "clock nets with new wires: [llength $changed], of them not among the changed nets: [llength $expected]"
foreach name $expected {
    puts $report "  $name"
}
puts $report "run time: [expr {[clock seconds] - $start}] s"
close $report
puts "route: [llength $nets] nets routed again, $violations violations left,\
    [llength $expected] clock nets changed that the change did not touch"
if {$violations > 0} {
    fail "the router left $violations violations, see $report_dir/eco_route_drc.rpt"
}
if {[llength $expected] > 0} {
    fail "the router changed [llength $expected] clock nets that the change did not touch, such as\
        [lindex $expected 0]"
}
write_db $build_dir/2_route.odb
puts "route: wrote $build_dir/2_route.odb"
puts "route: done in [expr {[clock seconds] - $start}] s"

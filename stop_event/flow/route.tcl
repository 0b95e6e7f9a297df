# STOPPED event: route the nets that the connection changed

source [file normalize [file join [file dirname [info script]] .. .. eco flow common.tcl]]
set start [clock seconds]
read_db $build_dir/1_connect.odb
puts "route: read $build_dir/1_connect.odb"
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set stream [open $build_dir/1_connect_nets.txt]
set nets [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]
close $stream
set before [clock_wire_codes]

# Lift dont_touch from the spare cells and tie nets on the changed nets while the router takes their pins
set held {}
foreach name $nets {
    set net [$block findNet $name]
    if {[$net isDoNotTouch]} {
        lappend held $net
        $net setDoNotTouch 0
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            lappend held $inst
            $inst setDoNotTouch 0
        }
    }
}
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

# Count the clock nets whose wires changed: none may, since the used flip-flops keep their clock pins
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
    [llength $expected] clock nets changed"
if {$violations > 0} {
    fail "the router left $violations violations, see $report_dir/eco_route_drc.rpt"
}
if {[llength $expected] > 0} {
    fail "the router changed [llength $expected] clock nets, such as [lindex $expected 0]"
}
foreach object [lsort -unique $held] {
    $object setDoNotTouch 1
}
write_db $build_dir/2_route.odb
puts "route: wrote $build_dir/2_route.odb"
puts "route: done in [expr {[clock seconds] - $start}] s"

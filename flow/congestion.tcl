# CFR global-route congestion grid

source [file join [file dirname [info script]] common.tcl]
set database $build_dir/7_groute.odb
if {[info exists ::env(CONGESTION_DB)]} {
    set database $::env(CONGESTION_DB)
}

# Read the routed design
if {![file exists $database]} {
    fail "no $database"
}
read_db $database
puts "congestion: read $database"
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "$database holds no gcell grid, so it was not globally routed"
}

# Take the signal layers of the route, bottom up
lassign [split $signal_layers -] bottom top
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "ROUTING" && $level >= $bottom_level && $level <= $top_level} {
        lappend layers $layer
    }
}

# Open the grid file
set file_name $report_dir/congestion_grid.txt
file delete $file_name
set stream [open $file_name.new w]
puts $stream "# congestion grid of $database"
puts $stream "units [$block getDbUnitsPerMicron]"
set core [$block getCoreArea]
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts $stream "layers [join [lmap layer $layers {list [$layer getName] [string index [$layer getDirection] 0]}]]"
puts $stream "# gcell x0 y0 x1 y1, then by layer capacity and usage of the route, and of the route without nets"

# Name the macro of each role
# A role that matches no macro, or more than one, or one of another master means settings of another part.
set role_of [dict create]
foreach {role entry} $macro_roles {
    lassign $entry master pattern
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "[llength $found] macros match role $role ($pattern)"
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ne $master} {
        fail "role $role is [[$inst getMaster] getName] in the layout, $master in the settings"
    }
    dict set role_of [$inst getName] $role
}

# Write every macro, with the box of each signal pin
set macro_count 0
set pin_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set role [expr {[dict exists $role_of $name] ? [dict get $role_of $name] : "-"}]
    set box [$inst getBBox]
    puts $stream "macro $role $name [[$inst getMaster] getName] [$inst getOrient]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr macro_count
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        puts $stream "pin $name [[$iterm getMTerm] getName] [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]"
        incr pin_count
    }
}

# Read capacity and usage of each gcell, layer by layer
# The router counts blocked tracks and the share kept back by the layer adjustments as usage, so a gcell that
# holds no wire still reads some usage.
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
proc grid_values {} {
    global layers xs ys
    set grid [[ord::get_db_block] getGCellGrid]
    if {[concat [$grid getGridX] [lindex $xs end]] ne $xs || [concat [$grid getGridY] [lindex $ys end]] ne $ys} {
        fail "the gcell grid changed between the two routes"
    }
    set values {}
    for {set x 0} {$x < [llength $xs] - 1} {incr x} {
        for {set y 0} {$y < [llength $ys] - 1} {incr y} {
            foreach layer $layers {
                lappend values [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
            }
        }
    }
    return $values
}
set routed [grid_values]
set capacity 0.0
foreach {value -} $routed {
    set capacity [expr {$capacity + $value}]
}
if {$capacity <= 0} {
    fail "the gcell grid of $database has no capacity on $signal_layers"
}

# Route again with every net left out, to read what is blocked or kept back in each gcell
# This route is never written. Its layer adjustments must stay those of the global route stage, so that both grids
# keep back the same share. Macro pins count as blocked once their nets are left out, so the gcell edge at a pin
# face reads a track or two more blocked on the pin layer than it was in the route.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M5 0.15
set_global_routing_layer_adjustment M6-M7 0.10
global_route -skip_large_fanout_nets 0 -allow_congestion
set blocked [grid_values]
puts "congestion: routed again without nets for the blocked tracks"

# Write the gcells, with capacity and usage of both routes on each layer
# Beside a crowded pin face the route can give a gcell edge more capacity than the grid without nets shows.
set gcell_count 0
set index 0
for {set x 0} {$x < [llength $xs] - 1} {incr x} {
    for {set y 0} {$y < [llength $ys] - 1} {incr y} {
        set line "gcell [lindex $xs $x] [lindex $ys $y] [lindex $xs $x+1] [lindex $ys $y+1]"
        foreach layer $layers {
            append line " [lrange $routed $index $index+1] [lrange $blocked $index $index+1]"
            incr index 2
        }
        puts $stream $line
        incr gcell_count
    }
}
puts $stream "end $macro_count macros $pin_count pins $gcell_count gcells"
close $stream
file rename $file_name.new $file_name
puts "congestion: wrote $file_name, $macro_count macros, $pin_count pins, $gcell_count gcells on\
    [join [lmap layer $layers {$layer getName}] {, }]"

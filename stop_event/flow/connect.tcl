# STOPPED event: connect the assigned spares

source [file normalize [file join [file dirname [info script]] .. .. eco flow common.tcl]]
set start [clock seconds]
read_db $build_dir/0_start.odb
puts "connect: read $build_dir/0_start.odb"
set block [ord::get_db_block]
set db [ord::get_db]
source $build_dir/eco/edits.tcl

# Note every cell's place, master and the pins of every net, to show that only wiring changes
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    lsort $pins
}

# Create the new nets
foreach name $new_nets {
    if {[$block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    odb::dbNet_create $block $name
}

# Move each listed pin to its net, noting the nets that it leaves
set touched [dict create]
foreach entry $connections {
    lassign $entry inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$inst_name has no pin $pin"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fail "no net $net_name for $inst_name/$pin"
    }
    # The spare cells and their tie nets are dont_touch: lift it for the edit, and put it back
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            fail "$inst_name/$pin is on $net_name already"
        }
        dict set touched [$old getName] 1
        lappend held $old [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched $net_name 1
    foreach {object state} $held {
        $object setDoNotTouch $state
    }
}

# Check that no cell was added, removed, moved or resized
set problems {}
dict for {name state} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend problems "$name was removed"
    } elseif {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $state} {
        lappend problems "$name moved or changed"
    }
}
if {[llength [$block getInsts]] != [dict size $start_places]} {
    lappend problems "the cell count changed"
}
if {[llength $problems]} {
    fail "[llength $problems] cells changed, such as [lindex $problems 0]"
}

# Every changed net has one driver and a load
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        fail "net $name has $drivers drivers and $loads loads after the change"
    }
}

# Write the checkpoint, its netlist for the equivalence check ahead of routing, and the nets to route again
write_db $build_dir/1_connect.odb
set physical_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $build_dir/1_connect.v
set stream [open $build_dir/1_connect_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $stream $name
}
close $stream
set report [open $report_dir/eco_connect.txt w]
puts $report "STOPPED-event ECO, spares connected in 0_start.odb (the 1.6 final database)"
puts $report "pins moved: [llength $connections]"
puts $report "new nets: [llength $new_nets]"
puts $report "nets to route again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
    puts $report "  $name: [llength [net_pins [$block findNet $name]]] pins"
}
puts $report "cells added, removed, moved or resized: 0"
puts $report "run time: [expr {[clock seconds] - $start}] s"
close $report
puts "connect: wrote $build_dir/1_connect.odb, [dict size $touched] nets to route again"
puts "connect: done in [expr {[clock seconds] - $start}] s"

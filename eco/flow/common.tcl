# Step-scale ECO: set-up and procedures shared by its stages

source [file normalize [file join [file dirname [info script]] .. .. flow common.tcl]]
set eco_dir [file normalize [file dirname [info script]]]

# Registers by their RTL name, the instance name up to the first '$'; the layout's register copies are left out
proc register_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set cut [string first {$} $name]
        if {$cut < 0 || [string match *_clone* $name] || ![[$inst getMaster] isSequential]} continue
        set base [string map {\\ {}} [string range $name 0 [expr {$cut - 1}]]]
        if {[dict exists $table $base]} {
            fail "two registers are named $base"
        }
        dict set table $base $inst
    }
    return $table
}

# A new name in the layout's form, with the brackets of a bus bit escaped as in the names read from the netlist
proc layout_name {name} {
    string map [list {[} {\[} {]} {\]}] $name
}

proc is_fill {inst} {
    expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

# Record the fill cells as {name master x y orient}, and take them out
proc take_fill_out {} {
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    remove_fillers
    return $fill
}

# Put each recorded fill cell back under its own name where its sites are still free, then fill the gaps that
# are left with new fill cells; returns the names of the recorded cells that could not go back
proc put_fill_back {fill prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set lost {}
    foreach entry $fill {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        set x1 [expr {$x + [$master getWidth]}]
        set free 1
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                lassign $span a b
                if {$a < $x1 && $x < $b} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            lappend lost $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set fill_cells {}
    foreach vt $::cell_vts {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement -prefix $prefix $fill_cells
    global_connect
    return $lost
}

# Lock every placed cell outside the given set, legalize, and unlock; returns the cells that moved and were locked
proc legalize_only {movable} {
    set block [ord::get_db_block]
    set locked {}
    set before [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved {}
    dict for {name place} $before {
        set inst [$block findInst $name]
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
        }
    }
    return $moved
}

# Record the wires of every clock net as encoded, to check that routing leaves them
proc clock_wire_codes {} {
    set codes [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set wire [$net getWire]
        set code {}
        if {$wire ne "NULL"} {
            for {set index 0} {$index < [$wire length]} {incr index} {
                lappend code [$wire getOpcode $index] [$wire getData $index]
            }
        }
        dict set codes [$net getName] $code
    }
    return $codes
}

# Route the given nets again: their old wires go, the clock wires are held, and the router runs incrementally
proc route_again {net_names drc_report} {
    set block [ord::get_db_block]
    global_route -start_incremental
    set destroyed 0
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        # take the pins off and put them back, so that the incremental global route counts the net as changed;
        # a dont_touch net or cell, such as a spare and its tie net, refuses that, so lift it for the moment
        set iterms [$net getITerms]
        set held {}
        foreach object [concat [list $net] [lmap iterm $iterms {$iterm getInst}]] {
            if {[$object isDoNotTouch]} {
                lappend held $object
                $object setDoNotTouch 0
            }
        }
        foreach iterm $iterms {
            $iterm disconnect
        }
        foreach iterm $iterms {
            $iterm connect $net
        }
        foreach object $held {
            $object setDoNotTouch 1
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    global_route -end_incremental
    set types [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK" && [lsearch -exact $net_names [$net getName]] < 0} {
            dict set types [$net getName] [$net getWireType]
            $net setWireType FIXED
        }
    }
    lassign [split $::signal_layers -] bottom top
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
    dict for {name type} $types {
        [$block findNet $name] setWireType $type
    }
    set violations 0
    if {[file exists $drc_report]} {
        set stream [open $drc_report]
        set violations [regexp -all -line {^\s*violation type:} [read $stream]]
        close $stream
    }
    return [list $destroyed $violations]
}

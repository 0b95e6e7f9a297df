# CFR checks of the placed design

source [file join [file dirname [info script]] common.tcl]
set database $build_dir/5_place.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set problems {}

# Read the placed design
puts "checks: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the functional constraints as sign-off does, with scan_en held low, and catch names that match nothing
unset -nocomplain ::env(SCAN_EN_FREE)
with_output_to_variable sdc_text {
    read_sdc $::env(SDC)
}
puts $sdc_text
foreach line [split $sdc_text \n] {
    if {[regexp {not found|does nothing|matches nothing} $line]} {
        lappend problems "constraint matches nothing: [string trim $line]"
    }
}

# Check that every macro is fixed inside the core, in R0 or MY, and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "macro $name has orientation [$inst getOrient]"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "macro $name overlaps [$other getName]"
        }
    }
}
puts "checks: [llength $macros] macros"

# Check that every supply pin is connected, those of repair buffers too, and that each supply net is in one piece
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} {
    lappend problems "$open supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $report_dir/ci_checks_$net.rpt} message]} {
        lappend problems "supply $net: $message"
    }
}

# Report
foreach problem $problems {
    puts "checks: FAIL: $problem"
}
if {[llength $problems] > 0} {
    exit 1
}
puts "checks: PASS"

# CFR hand-off constraints

source [file join [file dirname [info script]] corner.tcl]

# Check the environment
check_environment {BUILD_DIR PLATFORM_DIR THREADS SDC HANDOFF_CORNER HANDOFF_SDC}
set corner $::env(HANDOFF_CORNER)
if {$corner ni {ss ff}} {
    puts "Error: HANDOFF_CORNER is $corner, not ss or ff"
    exit 1
}
set build_dir [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(PLATFORM_DIR)
set working_sdc $::env(SDC)
set handoff_sdc $::env(HANDOFF_SDC)
set mode [file rootname [file tail $working_sdc]]
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] settings.tcl]
# The part's own settings, named by FLOW_SETTINGS, may name other macros
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

proc fail {message} {
    puts "handoff_sdc: FAIL $message"
    exit 1
}

# Read the final layout and the Liberty of one corner
set layout $build_dir/9_final.odb
set parasitics $build_dir/9_final.spef
read_db $layout
read_corner_liberty $corner

# Read the working constraints as sign-off reads them, with the tree built and propagated
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $working_sdc
set_propagated_clock [all_clocks]
read_spef $parasitics

# Write them back as the timer holds them, one statement a port
set written [file rootname $handoff_sdc].written
write_sdc -no_timestamp $written
set stream [open $written]
set lines [split [read $stream] \n]
close $stream
file delete $written

# Bus widths, to write a whole bus as one pattern
set width [dict create]
foreach port [get_ports *] {
    set name [get_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name - base]} {
        dict incr width $base
    }
}

# Ports of a group, with whole buses as base[*]
proc port_list {names} {
    global width
    set count [dict create]
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name - base]} {
            dict incr count $base
        }
    }
    set result {}
    foreach name [lsort -dictionary $names] {
        if {[regexp {^(.+)\[\d+\]$} $name - base] && [dict get $count $base] == [dict get $width $base]} {
            if {"$base\[*\]" ni $result} {
                lappend result "$base\[*\]"
            }
        } else {
            lappend result $name
        }
    }
    return $result
}

# Clock arrival at a reference register, as the check of each delay takes it
# An input delay starts from the late arrival for setup and the early one for hold. An output delay moves the
# capture edge, so setup takes the early arrival and hold the late one, and the delay is reduced by it.
proc arrival {pin_name direction side} {
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
        fail "reference pin $pin_name is not in the layout"
    }
    set late [expr {($direction eq "input") == ($side eq "max")}]
    set value [get_property $pin [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]]
    if {![string is double -strict $value]} {
        fail "no clock arrival at $pin_name"
    }
    return $value
}

# Sort the statements into groups
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay}
append delay_pattern {(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
set clocks {}
set uncertainty {}
set derates {}
set cases {}
set slews {}
set drivers [dict create]
set loads [dict create]
set budgets [dict create]
set references [dict create]
foreach line $lines {
    set line [regsub -all {\s+} [string trim $line] " "]
    if {$line eq "" || [string match "#*" $line] || $line eq "current_design cfr"} {
        continue
    }
    if {[regexp {^create_clock } $line]} {
        lappend clocks $line
    } elseif {[regexp {^set_clock_uncertainty } $line]} {
        lappend uncertainty $line
    } elseif {[regexp {^set_propagated_clock } $line]} {
        continue
    } elseif {[regexp {^set_timing_derate } $line]} {
        lappend derates $line
    } elseif {[regexp {^set_case_analysis } $line]} {
        lappend cases $line
    } elseif {[regexp {^set_max_transition -clock_path \S+ \[get_clocks \{\w+\}\]$} $line]} {
        lappend slews $line
    } elseif {[regexp {^set_driving_cell (.*) \[get_ports \{([^\}]+)\}\]$} $line - options port]} {
        dict lappend drivers $options $port
    } elseif {[regexp {^set_load (.*) \[get_ports \{([^\}]+)\}\]$} $line - options port]} {
        dict lappend loads $options $port
    } elseif {[regexp $delay_pattern $line - command delay clock side reference port]} {
        set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
        if {$reference ne ""} {
            set latency [arrival $reference $direction $side]
            set delay [expr {$direction eq "input" ? $delay + $latency : $delay - $latency}]
            dict set references $clock $reference 1
        }
        dict lappend budgets [list $command $clock $side [format %.3f $delay]] $port
    } else {
        fail "cannot carry over: $line"
    }
}
if {![llength $clocks] || ![dict size $budgets]} {
    fail "the working constraints hold no clock or no port delay"
}

# Write the header, naming the layout by file name and content
# No path goes into the file, so that two builds of one layout in different folders give the same bytes.
set out [open $handoff_sdc w]
set title [expr {$mode eq "func" ? "functional mode" : "scan shift"}]
puts $out "# CFR engine, $title at [string toupper $corner], for the macro boundary"
puts $out "# Generated by flow/handoff_sdc.tcl from [file tail $working_sdc] and the final layout:"
foreach file [list $layout $parasitics] {
    puts $out "#   [file tail $file], sha256 [lindex [exec sha256sum $file] 0]"
}
puts $out "# Port delays count from the clock edge at the macro's pins, because the timing model holds the insertion"
puts $out "# delay. Time the model with a propagated clock: with an ideal one the timer moves the edge to the registers"
puts $out "# inside the model by its clock tree path, and the latency in these delays would count twice."
puts $out "# Each port delay holds the clock arrival at this corner of the register that the working constraints"
puts $out "# count from:"
foreach clock [lsort [dict keys $references]] {
    foreach pin [dict keys [dict get $references $clock]] {
        set p [get_pins $pin]
        set times [list [get_property $p arrival_min_rise] [get_property $p arrival_max_rise]]
        puts $out [format "#   %s: early %.3f ps, late %.3f ps" $clock {*}$times]
        puts [format "handoff_sdc: %s counts from %s, early %.3f ps, late %.3f ps" $clock $pin {*}$times]
    }
}
puts $out ""
puts $out "set_units -time ps -capacitance fF"

puts $out "\n# Clocks"
puts $out [join $clocks \n]

# Write an inter-clock value once where it holds for every edge pair
puts $out "\n# Uncertainty"
set pairs [dict create]
set pair_pattern {^set_clock_uncertainty -(?:rise|fall)_from \[get_clocks \{(\w+)\}\] }
append pair_pattern {-(?:rise|fall)_to \[get_clocks \{(\w+)\}\] -(setup|hold) (\S+)$}
foreach line $uncertainty {
    if {[regexp $pair_pattern $line - from to side value]} {
        dict lappend pairs [list $from $to $side $value] $line
    } else {
        puts $out $line
    }
}
dict for {key members} $pairs {
    lassign $key from to side value
    if {[llength [lsort -unique $members]] == 4} {
        puts $out "set_clock_uncertainty -from \[get_clocks {$from}\] -to \[get_clocks {$to}\] -$side $value"
    } else {
        puts $out [join $members \n]
    }
}

# Keep the SRAM derates from falling back to the whole design where the SRAM Liberty is not loaded
puts $out "\n# Derates"
set by_cell [dict create]
foreach line $derates {
    if {[regexp {^(.*) \[get_lib_cells \{([^\}]+)\}\]$} $line - head cells]} {
        dict lappend by_cell $cells $head
    } else {
        puts $out $line
    }
}
dict for {cells heads} $by_cell {
    puts $out "if {\[llength \[get_lib_cells -quiet {$cells}\]\]} {"
    foreach head $heads {
        puts $out "    $head \[get_lib_cells {$cells}\]"
    }
    puts $out "}"
}

# Carry the clock-path slew limit over where the working constraints give one
if {[llength $slews]} {
    puts $out "\n# Clock slew"
    puts $out [join $slews \n]
}

puts $out "\n# Case analysis of the mode"
if {[llength $cases]} {
    puts $out [join $cases \n]
} else {
    puts $out "# none"
}

puts $out "\n# Drivers and loads"
dict for {options ports} $drivers {
    puts $out "set_driving_cell $options \[get_ports {[port_list $ports]}\]"
}
dict for {options ports} $loads {
    puts $out "set_load $options \[get_ports {[port_list $ports]}\]"
}

puts $out "\n# Port budgets with the reference arrival added"
foreach key [lsort -index 0 [lsort -index 1 [lsort -index 2 [lsort -real -index 3 -decreasing [dict keys $budgets]]]]] {
    lassign $key command clock side delay
    puts $out "$command $delay -clock $clock -$side -add_delay \[get_ports {[port_list [dict get $budgets $key]]}\]"
}
close $out

# Check what was written
set stream [open $handoff_sdc]
set text [read $stream]
close $stream
foreach word {source get_pins get_cells get_nets reference_pin} {
    if {[string first $word $text] >= 0} {
        fail "$handoff_sdc names $word"
    }
}
set count [llength [join [dict values $budgets]]]
puts "handoff_sdc: wrote $handoff_sdc, $count port delays, mode $mode at $corner"

# CFR port timing

source [file join [file dirname [info script]] corner.tcl]

# Check the environment
check_environment {BUILD_DIR PLATFORM_DIR THREADS PORT_CORNER PORT_SESSION PORT_SDC PORT_REPORT}
set corner $::env(PORT_CORNER)
set session $::env(PORT_SESSION)
set build_dir [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] settings.tcl]
# The part's own settings, named by FLOW_SETTINGS, may name other macros
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}
set start [clock seconds]

proc fail {message} {
    puts "port_timing: FAIL $message"
    exit 1
}
if {$corner ni {ss ff}} {
    fail "PORT_CORNER is $corner, not ss or ff"
}
if {$session ni {working handoff layout model}} {
    fail "PORT_SESSION is $session, not working, handoff, layout or model"
}
if {![file exists $::env(PORT_SDC)]} {
    fail "no file $::env(PORT_SDC)"
}

# Read the Liberty of one corner, leaving out the SRAMs where the timing model stands in for the layout
read_corner_liberty $corner [expr {$session ne "model"}]

# Read the final netlist with its parasitics, or the timing model in a wrapper of one instance
if {$session eq "model"} {
    foreach name {PORT_MODEL PORT_WRAPPER} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            fail "$name names no file"
        }
    }
    read_liberty $::env(PORT_MODEL)
    read_verilog $::env(PORT_WRAPPER)
    link_design cfr_wrapper
    set model_cell [get_lib_cells -quiet */cfr]
    if {[llength $model_cell] != 1} {
        fail "$::env(PORT_MODEL) holds no cell cfr"
    }
    set design "model $::env(PORT_MODEL)"
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $cell_vts {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $build_dir/9_final.v
    link_design cfr
    set design "$build_dir/9_final.v with $build_dir/9_final.spef"
}

# Read the constraints
# The views were written with scan_en free and without drivers, so the Liberty check leaves scan_en free and drops
# the clock ports' drivers on both sides; a clock driver would otherwise add its delay to the layout's latency alone.
set sdc $::env(PORT_SDC)
if {$session in {layout model}} {
    set stream [open $sdc]
    set text [read $stream]
    close $stream
    set clock_ports [regexp -all -inline {create_clock [^\n]*\[get_ports \{(\w+)\}\]} $text]
    set clock_ports [lmap {- port} $clock_ports {set port}]
    set lines {}
    foreach line [split $text \n] {
        if {[regexp {^set_driving_cell (.*) \[get_ports \{(.*)\}\]$} $line - options ports]} {
            set kept [lmap port $ports {expr {$port in $clock_ports ? [continue] : $port}}]
            set line "set_driving_cell $options \[get_ports {$kept}\]"
        } elseif {[regexp {^set_case_analysis \S+ \[get_ports \{scan_en\}\]$} $line]} {
            continue
        }
        lappend lines $line
    }
    set sdc $::env(PORT_REPORT).sdc
    set stream [open $sdc w]
    puts $stream [join $lines \n]
    close $stream
}
if {$session eq "working"} {
    unset -nocomplain ::env(SCAN_EN_FREE)
    set ::clock_tree_built 1
}
read_sdc $sdc

# Propagate the clocks in the model's session too
# The wrapper has no tree, so the edge stays at the model's pin and the arcs add the insertion delay. With an ideal
# clock the timer would move the edge to the registers inside the model by its clock tree path.
set_propagated_clock [all_clocks]
if {$session ne "model"} {
    read_spef $build_dir/9_final.spef
}

# Compare like with like between the working and the hand-off constraints
# A reference pin inside the tree shares its path with the launching register, which earns the working session a
# reconvergence credit that a chip cannot give. Turn the credit off in both sessions of that check.
if {$session in {working handoff}} {
    set ::sta_crpr_enabled 0
}

# Worst path of one port and one side: slack and time at the port, or none
# At an input the time is the arrival that the check permits (latest for setup, earliest for hold). At an output it
# is the arrival, which with the edge at the pin is the clock to output time.
proc worst {port direction side} {
    if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set result {none none}
    foreach end $ends {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} {
            continue
        }
        set points [get_property $end points]
        set point [lindex $points [expr {$direction eq "input" ? 0 : "end"}]]
        if {[get_full_name [get_property $point pin]] ne [get_full_name $port]} {
            fail "the $side path of [get_full_name $port] leaves the port out"
        }
        set arrival [get_property $point arrival]
        if {$direction eq "input"} {
            set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
        } else {
            set time $arrival
        }
        if {[lindex $result 0] eq "none" || $slack < [lindex $result 0]} {
            set result [list $slack $time]
        }
    }
    return $result
}

# Write one line a port
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set out [open $::env(PORT_REPORT) w]
puts $out "# port timing: session $session, corner $corner, constraints $::env(PORT_SDC), design $design"
puts $out "# port direction max_slack min_slack max_time min_time (ps)"
set count 0
foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$name in $clock_ports} {
        continue
    }
    set port [get_ports $name]
    set direction [get_property $port direction]
    lassign [worst $port $direction max] max_slack max_time
    lassign [worst $port $direction min] min_slack min_time
    set values [lmap value [list $max_slack $min_slack $max_time $min_time] {
        expr {$value eq "none" ? "none" : [format %.4f $value]}
    }]
    puts $out "port $name $direction [join $values " "]"
    incr count
}
puts $out "end $count ports"
close $out
set seconds [expr {[clock seconds] - $start}]
puts "port_timing: wrote $::env(PORT_REPORT), $count ports, session $session at $corner in $seconds s"

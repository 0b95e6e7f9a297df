# CFR engine synthesis

# Take the top and the sources from the command line, and the folders from the environment
set top [lindex $argv 0]
set sources [lrange $argv 1 end]
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# Read the slow corner, cells first so that their units (ps, fF) hold, then the SRAMs
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vts LVT
if {[info exists ::env(SYNTH_VT)] && $::env(SYNTH_VT) ne ""} {
    set vts $::env(SYNTH_VT)
}
foreach vt $vts {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
set srams {fakeram_256x128 fakeram7_256x34 fakeram7_64x256}
if {[info exists ::env(SYNTH_MACROS)] && $::env(SYNTH_MACROS) ne ""} {
    set srams $::env(SYNTH_MACROS)
}
foreach sram $srams {
    read_liberty $lib_dir/$sram.lib
}

# Bar the cells that layout or scan insertion must not meet
# Every flip-flop left has a scan twin (DFFHQN to SDFH), and scan flip-flops come only from the scan swap.
# Clock gates stay usable for the RTL's own instances, since clock gating is not inferred here.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF*}

# Read the RTL
set include_options {}
if {[info exists ::env(RTL_INCLUDE)]} {
    foreach dir $::env(RTL_INCLUDE) {
        lappend include_options -include $dir
    }
}
read_rtl -top $top {*}$include_options $sources
set_reset_inputs {core_rst_n cfg_rst_n}

# Keep registers as written, so that per-lane copies survive and each flip-flop pairs with its RTL register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep every module apart, so that each cell is counted in its own unit
set_keep_hierarchy -all

# Constrain
read_sdc -read_dir /opt/signoff $::env(SDC)

# Note the module of each instance, and keep every clock gate wrapper as written
set modules [dict create]
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 1" *] {
    dict set modules [get_full_name $cell] [get_property $cell ref_name]
    if {[get_property $cell ref_name] eq "cfr_clock_gate"} {
        set_dont_touch $cell
    }
}

# Synthesize
synthesize -stages $build_dir/synth_stages

# Write the netlist, flat with each cell named after its unit
write_netlist -flat -paths $build_dir/1_synth.v

# Report
report_results > $report_dir/synth.txt
report_cell_usage > $report_dir/synth_cells.txt
report_estimate > $report_dir/synth_estimate.txt
report_checks -path_count 20 > $report_dir/synth_paths.txt

# Count cells, flip-flops and area by module, and by top-level unit with the modules inside it
set tally [dict create]
foreach cell [get_cells *] {
    set path [split [get_full_name $cell] /]
    set module $top
    set unit $top
    if {[llength $path] > 1} {
        set module [dict get $modules [join [lrange $path 0 end-1] /]]
        set unit [dict get $modules [lindex $path 0]]
    }
    set flop [string match {DFF*} [get_property $cell ref_name]]
    set area [get_property $cell area]
    foreach key [list "module $module" "unit $unit" "unit total"] {
        if {![dict exists $tally $key]} {
            dict set tally $key {0 0 0.0}
        }
        lassign [dict get $tally $key] cells flops sum
        dict set tally $key [list [incr cells] [incr flops $flop] [expr {$sum + $area}]]
    }
}
set report [open $report_dir/synth_units.txt w]
foreach kind {module unit} {
    puts $report [format "%-24s %8s %8s %12s" $kind cells flops area_um2]
    foreach key [lsort [dict keys $tally "$kind *"]] {
        if {$key ne "unit total"} {
            puts $report [format "%-24s %8d %8d %12.1f" [lindex $key 1] {*}[dict get $tally $key]]
        }
    }
    if {$kind eq "unit"} {
        puts $report [format "%-24s %8d %8d %12.1f" total {*}[dict get $tally "unit total"]]
    }
    puts $report ""
}
close $report

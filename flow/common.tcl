# CFR layout set-up

# Check the environment
foreach name {BUILD_DIR PLATFORM_DIR THREADS SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: the environment variable $name is not set"
        exit 1
    }
}
set flow_dir [file normalize [file dirname [info script]]]
set build_dir [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(PLATFORM_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)
source $flow_dir/settings.tcl

# Stop a stage with a message
proc fail {message} {
    puts "Error: $message"
    exit 1
}

# Read technology and cells
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

# Read Liberty, SS for setup and FF for hold
# The SRAMs have a typical view only, so it serves both corners.
define_corners ss ff
set lib_dir $platform_dir/lib/NLDM
foreach corner {ss ff} {
    set tag [string toupper $corner]
    foreach vt $cell_vts {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group ${vt}VT $tag]
        }
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}

# Time scan shift paths too, so that they get hold repair
set ::env(SCAN_EN_FREE) 1

# Set wire parasitics, with clock nets on M5, where they are routed, and resistance on the M8 and M9 mesh
proc set_parasitics {} {
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

# Count the standard cells that are not taps or fillers, and their area
proc cell_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    return [list $cells $area]
}

# Print and return the share of the core taken by cells, taps and macros
proc report_utilization {label} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set utilization [expr {$used / (double([$core dx]) * [$core dy])}]
    lassign [cell_summary] cells area
    puts [format "%s: %d cells, %.1f um2 of cells, utilization %.1f %%" $label $cells $area [expr {100 * $utilization}]]
    return $utilization
}

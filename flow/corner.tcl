# CFR single-corner sessions

# Stop unless every named environment variable is set
proc check_environment {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "Error: the environment variable $name is not set"
            exit 1
        }
    }
}

# Read the cell Liberty of one corner, and the SRAMs unless told not to
proc read_corner_liberty {corner {with_srams 1}} {
    global cell_vts macro_masters
    set tag [string toupper $corner]
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt $cell_vts {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty $lib_dir/asap7sc7p5t_[format $group ${vt}VT $tag]
        }
    }

    # The SRAMs have a typical view only
    if {$with_srams} {
        foreach macro $macro_masters {
            read_liberty $lib_dir/$macro.lib
        }
    }
}

# CFR layout picture

# The router draws no picture, so this script runs in openroad on the DEF of a stage.
# Run it with QT_QPA_PLATFORM=offscreen: openroad -no_init -exit flow/picture.tcl
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set def_file $build_dir/5_place.def
if {[info exists ::env(PICTURE_DEF)]} {
    set def_file $::env(PICTURE_DEF)
}
set image_file $build_dir/reports/place.png
if {[info exists ::env(PICTURE_PNG)]} {
    set image_file $::env(PICTURE_PNG)
}
source [file join [file dirname [info script]] settings.tcl]
# The part's own settings, named by FLOW_SETTINGS, may name other macros
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
}

# Read the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $def_file
puts "picture: read $def_file"

# Show cells, macros and their names over the M9 mesh, without taps
set shown {Layers/* false Layers/M9 true Instances/Physical/* false Misc/Instances/Names true Misc/Scale\ bar true}

# Show the signal layers too when asked, for a routed layout
if {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES) == 1} {
    lappend shown Layers/M2 true Layers/M3 true Layers/M4 true Layers/M5 true Layers/M6 true Layers/M7 true
}
set options {}
foreach {control value} $shown {
    lappend options -display_option [list $control $value]
}
set width 1200
if {[info exists ::env(PICTURE_WIDTH)]} {
    set width $::env(PICTURE_WIDTH)
}

# Save the picture
save_image -width $width {*}$options $image_file
puts "picture: wrote $image_file"

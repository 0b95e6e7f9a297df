# Scan flip-flop swap

# OpenROAD's scan_replace fails on this platform, so the flip-flops are swapped here with odb.
# SDFH has the same QN = !D as DFFHQN when SE is low, so the function and its polarity are kept.
# SI stays open until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
    fail "scan swap: the netlist has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# Replace each flip-flop by its twin, keeping name, nets and place
set swapped 0
set by_master [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> cell suffix]} continue
    if {![dict exists $scan_flop_map $cell]} continue
    set twin [$db findMaster [dict get $scan_flop_map $cell]$suffix]
    if {$twin eq "NULL"} {
        fail "scan swap: no master [dict get $scan_flop_map $cell]$suffix"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
    dict incr by_master [$twin getName]
}

# Check that no flip-flop without a scan twin is left
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left]} {
    fail "scan swap: [llength $left] flip-flops have no scan twin, such as [lrange $left 0 4]"
}
puts "scan swap: $swapped flip-flops swapped, SE on [$scan_enable getName]"
dict for {name count} $by_master {
    puts "scan swap: $count $name"
}

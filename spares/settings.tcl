# Spare-cell part layout settings

# Everything of the low-power 1.25 GHz grade
source [file join [file dirname [file normalize [info script]]] .. grade_low_power settings.tcl]

# Global placement: a field of spare groups, inserted before the scan stitch
# A 20 um grid leaves at most 14.1 um from a point to the nearest grid point, and a group spans about 2 x 1 um, so
# every placed cell is within 14 um of a group's cells. Groups are planned to 13 um, a sample step short of 14.
set spare_field [file normalize [file join [file dirname [info script]] .. flow spare_field.tcl]]
set spare_pitch 20.0
set spare_reach 14.0
set spare_plan_reach 13.0
set spare_cluster_flops 16
# A grid point that falls on an SRAM moves off it, and 3 um beyond the halo where that side holds the SRAM's pins
set spare_pin_face_clearance 3.0
set spare_flavour _ASAP7_75t_L

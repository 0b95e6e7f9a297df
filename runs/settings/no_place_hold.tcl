# Scratch layout settings: the low-power 1.25 GHz grade with no hold padding in the placement stage's setup repair,
# so that hold is repaired against the built tree alone (runs/hold-2.rst). No released build reads this file.
source [file join [file dirname [file normalize [info script]]] .. .. grade_low_power settings.tcl]
set place_hold_repair 0

# Scratch layout settings: the low-power part of release 1.3 with no hold padding in the placement stage's setup
# repair (runs/hold-2.rst). No released build reads this file.
source [file join [file dirname [file normalize [info script]]] .. .. low_power settings.tcl]
set place_hold_repair 0

# CFR engine sign-off, release 1.7: the STOPPED event added to the spare-cell part of release 1.6 as a metal-only
# ECO, through its spare cells, on a copy of the 1.6 routed layout
# The layout, the synthesized reference and the design point at the part's build folder and its copy of the 1.1
# sources, which make stop-event-src writes with the patches of release 1.4 and of this change. The limits are
# release 1.4's, as for 1.6.

include = ["signoff/cfr_1g25_low_power.limits.toml", "signoff/cfr.project.toml"]
design = "build/cfr_1g25_low_power_stop_event/src/design.json"

# Modes, with the part's constraints: func at 800 and 1,600 ps, shift at 5 ns, both with 80 ps on clock paths
[[mode]]
name = "func"
sdc = ["build/cfr_1g25_low_power_stop_event/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/cfr_1g25_low_power_stop_event/src/constraints/shift.sdc"]

[files]
synth = "build/cfr_1g25_low_power_stop_event/1_synth.v"
def = "build/cfr_1g25_low_power_stop_event/9_final.def"
gds = "build/cfr_1g25_low_power_stop_event/9_final.gds"

# A change in the metal and via layers alone: the start is the 1.6 final layout, which make signoff builds first, and
# every cell, its place and the clock tree stay as they are, so every base-layer mask of 1.6 stays valid
[frozen]
start = "build/cfr_1g25_low_power_spares/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
reason = "release 1.7 is a metal-only change of the signed-off 1.6 part: it connects spare cells that 1.6 placed, so its cells, their places, the clock tree and the abstract's ports, pins and outline are 1.6's"

# No cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# At most 1% of the 1.6 part's 59,166 nets routed again (doc/stop_event_eco.rst, Nets rerouted)
[[goal]]
figure = "nets_rerouted"
max = 591

# Planted faults: the settings capture edge, unknown AXI4-Lite responses and an unmarked pruned-stage butterfly
[[fault]]
patch = "tests/faults/threshold_late.patch"
build = "make stop-event-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/iterations_late.patch"
build = "make stop-event-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/step_scale_late.patch"
build = "make stop-event-src"
fails = "bench:run/test=step_scale"
[[fault]]
patch = "tests/faults/mask_161_inverted.patch"
build = "make stop-event-src"
fails = "bench:run/test=tones"
[[fault]]
patch = "tests/faults/bresp_unknown.patch"
build = "make stop-event-src"
command = "bash tests/faults/four_state_run.sh build/cfr_1g25_low_power_stop_event/src/design.json build/xprop-fault-bresp +test=registers"
says = "unknown response, OKAY expected"
[[fault]]
patch = "tests/faults/rresp_unknown.patch"
build = "make stop-event-src"
command = "bash tests/faults/four_state_run.sh build/cfr_1g25_low_power_stop_event/src/design.json build/xprop-fault-rresp +test=registers"
says = "unknown response, OKAY expected"

# Planted faults: mutants of the STOPPED event, each caught by the bench
[[fault]]
patch = "tests/faults/stop_event_rise_edge.patch"
build = "make stop-event-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_reset_lost.patch"
build = "make stop-event-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_clear_wins.patch"
build = "make stop-event-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_clear_unmasked.patch"
build = "make stop-event-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_irq_enable_ignored.patch"
build = "make stop-event-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_events_read_zero.patch"
build = "make stop-event-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_irq_enable_read_zero.patch"
build = "make stop-event-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/stop_event_any_change.patch"
build = "make stop-event-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_held_read.patch"
build = "make stop-event-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"

# Planted fault: a lost reset at a control output of the final netlist, for the reset check on it
[[fault]]
name = "xcheck_lost_reset"
build = "python3 tests/faults/plant_lost_reset.py build/cfr_1g25_low_power_stop_event/9_final.v build/cfr_1g25_low_power_stop_event/9_final.v --port m_axis_tlast"
command = "make VARIANT=1g25_low_power_stop_event xcheck-final"
says = "both resets, cycle 0: unknown: m_axis_tlast"
needs = ["build/cfr_1g25_low_power_stop_event/9_final.v"]

# Planted faults: the spare field broken in the final DEF or netlist, and a used spare connected otherwise than
# its record says, for the spare check
[[fault]]
name = "spare_strip_removed"
build = "python3 tests/faults/plant_spare_fault.py strip --record build/cfr_1g25_low_power_stop_event/reports/spare_cells.txt --def build/cfr_1g25_low_power_stop_event/9_final.def"
command = "make VARIANT=1g25_low_power_stop_event spare-check"
says = "reach: FAIL"
needs = ["build/cfr_1g25_low_power_stop_event/9_final.def", "build/cfr_1g25_low_power_stop_event/9_final.v", "build/cfr_1g25_low_power_stop_event/reports/spare_cells.txt", "build/cfr_1g25_low_power_stop_event/reports/scan_chains.txt", "build/cfr_1g25_low_power_stop_event/reports/eco_spares.txt"]
[[fault]]
name = "spare_output_connected"
build = "python3 tests/faults/plant_spare_fault.py output --record build/cfr_1g25_low_power_stop_event/reports/spare_cells.txt --eco-record build/cfr_1g25_low_power_stop_event/reports/eco_spares.txt --netlist build/cfr_1g25_low_power_stop_event/9_final.v"
command = "make VARIANT=1g25_low_power_stop_event spare-check"
says = "logic: FAIL"
needs = ["build/cfr_1g25_low_power_stop_event/9_final.def", "build/cfr_1g25_low_power_stop_event/9_final.v", "build/cfr_1g25_low_power_stop_event/reports/spare_cells.txt", "build/cfr_1g25_low_power_stop_event/reports/scan_chains.txt", "build/cfr_1g25_low_power_stop_event/reports/eco_spares.txt"]
[[fault]]
name = "spare_flop_wrong_clock"
build = "python3 tests/faults/plant_spare_fault.py clock --record build/cfr_1g25_low_power_stop_event/reports/spare_cells.txt --eco-record build/cfr_1g25_low_power_stop_event/reports/eco_spares.txt --netlist build/cfr_1g25_low_power_stop_event/9_final.v"
command = "make VARIANT=1g25_low_power_stop_event spare-check"
says = "flops: FAIL"
needs = ["build/cfr_1g25_low_power_stop_event/9_final.def", "build/cfr_1g25_low_power_stop_event/9_final.v", "build/cfr_1g25_low_power_stop_event/reports/spare_cells.txt", "build/cfr_1g25_low_power_stop_event/reports/scan_chains.txt", "build/cfr_1g25_low_power_stop_event/reports/eco_spares.txt"]
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/plant_spare_fault.py moved --record build/cfr_1g25_low_power_stop_event/reports/spare_cells.txt --def build/cfr_1g25_low_power_stop_event/9_final.def"
command = "make VARIANT=1g25_low_power_stop_event spare-check"
says = "places: FAIL"
needs = ["build/cfr_1g25_low_power_stop_event/9_final.def", "build/cfr_1g25_low_power_stop_event/9_final.v", "build/cfr_1g25_low_power_stop_event/reports/spare_cells.txt", "build/cfr_1g25_low_power_stop_event/reports/scan_chains.txt", "build/cfr_1g25_low_power_stop_event/reports/eco_spares.txt"]
[[fault]]
name = "spare_used_input_lifted"
build = "python3 tests/faults/plant_spare_fault.py used --record build/cfr_1g25_low_power_stop_event/reports/spare_cells.txt --eco-record build/cfr_1g25_low_power_stop_event/reports/eco_spares.txt --netlist build/cfr_1g25_low_power_stop_event/9_final.v"
command = "make VARIANT=1g25_low_power_stop_event spare-check"
says = "used: FAIL"
needs = ["build/cfr_1g25_low_power_stop_event/9_final.def", "build/cfr_1g25_low_power_stop_event/9_final.v", "build/cfr_1g25_low_power_stop_event/reports/spare_cells.txt", "build/cfr_1g25_low_power_stop_event/reports/scan_chains.txt", "build/cfr_1g25_low_power_stop_event/reports/eco_spares.txt"]

# Planted fault: accept without a core reset, which sets the STOPPED event at d = -6 alone and passes the
# testbench of 1.8
[[fault]]
patch = "tests/faults/accept_reset_lost.patch"
build = "make stop-event-src"
fails = "bench:run/test=reset_sweep+events"

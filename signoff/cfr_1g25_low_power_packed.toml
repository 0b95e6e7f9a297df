# CFR engine sign-off, release 1.8: the function of release 1.7 with the tone table in two 64 x 64 register files
# and the twiddle table in a 256 x 64 and a 256 x 32 SRAM, laid out again in an outline of its own
# The layout, the synthesized reference and the design point at the part's build folder and its copy of the 1.1
# sources, which make packed-src writes with the patches of releases 1.4 and 1.7 and of this part. The limits are
# the part's own: those of release 1.4 with the new memories' power and the die area derived again.

include = ["signoff/cfr_1g25_low_power_packed.limits.toml", "signoff/cfr.project.toml"]
design = "build/cfr_1g25_low_power_packed/src/design.json"

# Modes, with the part's constraints: func at 800 and 1,600 ps, shift at 5 ns, both with 80 ps on clock paths
[[mode]]
name = "func"
sdc = ["build/cfr_1g25_low_power_packed/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/cfr_1g25_low_power_packed/src/constraints/shift.sdc"]

[files]
synth = "build/cfr_1g25_low_power_packed/1_synth.v"
def = "build/cfr_1g25_low_power_packed/9_final.def"
gds = "build/cfr_1g25_low_power_packed/9_final.gds"

# The packed tables' memories, with the project's own models
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# A new abstract on shorter edges: the ports and their order along each edge are those of the 1.7 final layout,
# which make signoff builds first. The outline, the pin places, the macros and the wires are the part's own.
[frozen]
start = "build/cfr_1g25_low_power_stop_event/9_final.def"
keep = ["ports", "pin_order"]
reason = "the packed part has the ports of release 1.7 in the same order along each edge, in a smaller outline that the chip places as a new abstract"

# Planted faults: the settings capture edge, unknown AXI4-Lite responses and an unmarked pruned-stage butterfly
[[fault]]
patch = "tests/faults/threshold_late.patch"
build = "make packed-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/iterations_late.patch"
build = "make packed-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/step_scale_late.patch"
build = "make packed-src"
fails = "bench:run/test=step_scale"
[[fault]]
patch = "tests/faults/mask_161_inverted.patch"
build = "make packed-src"
fails = "bench:run/test=tones"
[[fault]]
patch = "tests/faults/bresp_unknown.patch"
build = "make packed-src"
command = "bash tests/faults/four_state_run.sh build/cfr_1g25_low_power_packed/src/design.json build/xprop-fault-bresp +test=registers"
says = "unknown response, OKAY expected"
[[fault]]
patch = "tests/faults/rresp_unknown.patch"
build = "make packed-src"
command = "bash tests/faults/four_state_run.sh build/cfr_1g25_low_power_packed/src/design.json build/xprop-fault-rresp +test=registers"
says = "unknown response, OKAY expected"

# Planted faults: mutants of the STOPPED event, each caught by the bench
[[fault]]
patch = "tests/faults/stop_event_rise_edge.patch"
build = "make packed-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_reset_lost.patch"
build = "make packed-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_clear_wins.patch"
build = "make packed-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_clear_unmasked.patch"
build = "make packed-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_irq_enable_ignored.patch"
build = "make packed-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_events_read_zero.patch"
build = "make packed-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_irq_enable_read_zero.patch"
build = "make packed-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/stop_event_any_change.patch"
build = "make packed-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"
[[fault]]
patch = "tests/faults/stop_event_held_read.patch"
build = "make packed-src"
fails = "bench:run/test=stop+stop_event+stop_event_resets"

# Planted fault: a used field of the tone table stored or read in the wrong bits of its register file
[[fault]]
patch = "tests/faults/packed_field_misplaced.patch"
build = "make packed-src"
fails = "bench:run/test=workload"

# Planted fault: a lost reset at a control output of the final netlist, for the reset check on it
[[fault]]
name = "xcheck_lost_reset"
build = "python3 tests/faults/plant_lost_reset.py build/cfr_1g25_low_power_packed/9_final.v build/cfr_1g25_low_power_packed/9_final.v --port m_axis_tlast"
command = "make VARIANT=1g25_low_power_packed xcheck-final"
says = "both resets, cycle 0: unknown: m_axis_tlast"
needs = ["build/cfr_1g25_low_power_packed/9_final.v"]

# Planted faults: the spare field broken in the final DEF or netlist, for the spare check
[[fault]]
name = "spare_strip_removed"
build = "python3 tests/faults/plant_spare_fault.py strip --record build/cfr_1g25_low_power_packed/reports/spare_cells.txt --def build/cfr_1g25_low_power_packed/9_final.def"
command = "make VARIANT=1g25_low_power_packed spare-check"
says = "reach: FAIL"
needs = ["build/cfr_1g25_low_power_packed/9_final.def", "build/cfr_1g25_low_power_packed/9_final.v", "build/cfr_1g25_low_power_packed/reports/spare_cells.txt", "build/cfr_1g25_low_power_packed/reports/scan_chains.txt"]
[[fault]]
name = "spare_output_connected"
build = "python3 tests/faults/plant_spare_fault.py output --record build/cfr_1g25_low_power_packed/reports/spare_cells.txt --netlist build/cfr_1g25_low_power_packed/9_final.v"
command = "make VARIANT=1g25_low_power_packed spare-check"
says = "logic: FAIL"
needs = ["build/cfr_1g25_low_power_packed/9_final.def", "build/cfr_1g25_low_power_packed/9_final.v", "build/cfr_1g25_low_power_packed/reports/spare_cells.txt", "build/cfr_1g25_low_power_packed/reports/scan_chains.txt"]
[[fault]]
name = "spare_flop_wrong_clock"
build = "python3 tests/faults/plant_spare_fault.py clock --record build/cfr_1g25_low_power_packed/reports/spare_cells.txt --netlist build/cfr_1g25_low_power_packed/9_final.v"
command = "make VARIANT=1g25_low_power_packed spare-check"
says = "flops: FAIL"
needs = ["build/cfr_1g25_low_power_packed/9_final.def", "build/cfr_1g25_low_power_packed/9_final.v", "build/cfr_1g25_low_power_packed/reports/spare_cells.txt", "build/cfr_1g25_low_power_packed/reports/scan_chains.txt"]
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/plant_spare_fault.py moved --record build/cfr_1g25_low_power_packed/reports/spare_cells.txt --def build/cfr_1g25_low_power_packed/9_final.def"
command = "make VARIANT=1g25_low_power_packed spare-check"
says = "places: FAIL"
needs = ["build/cfr_1g25_low_power_packed/9_final.def", "build/cfr_1g25_low_power_packed/9_final.v", "build/cfr_1g25_low_power_packed/reports/spare_cells.txt", "build/cfr_1g25_low_power_packed/reports/scan_chains.txt"]

# Planted fault: accept without a core reset, which sets the STOPPED event at d = -6 alone and passes the
# testbench of 1.8
[[fault]]
patch = "tests/faults/accept_reset_lost.patch"
build = "make packed-src"
fails = "bench:run/test=reset_sweep+events"

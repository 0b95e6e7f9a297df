# CFR engine sign-off, release 1.6: the low-power 1.25 GHz grade of release 1.4 laid out again with a field of
# spare cells, in the release 1.1 footprint
# The layout, the synthesized reference and the design point at the part's build folder and its copy of the 1.1
# sources, which make spares writes with the patches of release 1.4. The limits are release 1.4's.

include = ["signoff/cfr_1g25_low_power.limits.toml", "signoff/cfr.project.toml"]
design = "build/cfr_1g25_low_power_spares/src/design.json"

# Modes, with the part's constraints: func at 800 and 1,600 ps, shift at 5 ns, both with 80 ps on clock paths
[[mode]]
name = "func"
sdc = ["build/cfr_1g25_low_power_spares/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/cfr_1g25_low_power_spares/src/constraints/shift.sdc"]

[files]
synth = "build/cfr_1g25_low_power_spares/1_synth.v"
def = "build/cfr_1g25_low_power_spares/9_final.def"
gds = "build/cfr_1g25_low_power_spares/9_final.gds"

# The part stands in the slot of release 1.2 and 1.4: its ports, pin shapes, pin order and die outline are those of
# the 1.2 final layout, which make signoff builds first. The cells, the macro places and the wires are the part's own.
[frozen]
start = "build/cfr_1g25/9_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare-cell part replaces release 1.2 and 1.4 in the same slot of the chip floorplan, so it keeps the 1.2 abstract's ports, pins and outline"

# Planted faults: the settings capture edge, unknown AXI4-Lite responses and an unmarked pruned-stage butterfly
[[fault]]
patch = "tests/faults/threshold_late.patch"
build = "make spares-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/iterations_late.patch"
build = "make spares-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/step_scale_late.patch"
build = "make spares-src"
fails = "bench:run/test=step_scale"
[[fault]]
patch = "tests/faults/mask_161_inverted.patch"
build = "make spares-src"
fails = "bench:run/test=tones"
[[fault]]
patch = "tests/faults/bresp_unknown.patch"
build = "make spares-src"
command = "bash tests/faults/four_state_run.sh build/cfr_1g25_low_power_spares/src/design.json build/xprop-fault-bresp +test=registers"
says = "unknown response, OKAY expected"
[[fault]]
patch = "tests/faults/rresp_unknown.patch"
build = "make spares-src"
command = "bash tests/faults/four_state_run.sh build/cfr_1g25_low_power_spares/src/design.json build/xprop-fault-rresp +test=registers"
says = "unknown response, OKAY expected"

# Planted fault: a lost reset at a control output of the final netlist, for the reset check on it
[[fault]]
name = "xcheck_lost_reset"
build = "python3 tests/faults/plant_lost_reset.py build/cfr_1g25_low_power_spares/9_final.v build/cfr_1g25_low_power_spares/9_final.v --port m_axis_tlast"
command = "make VARIANT=1g25_low_power_spares xcheck-final"
says = "both resets, cycle 0: unknown: m_axis_tlast"
needs = ["build/cfr_1g25_low_power_spares/9_final.v"]

# Planted faults: the spare field broken in the final DEF or netlist, for the spare check
[[fault]]
name = "spare_strip_removed"
build = "python3 tests/faults/plant_spare_fault.py strip --record build/cfr_1g25_low_power_spares/reports/spare_cells.txt --def build/cfr_1g25_low_power_spares/9_final.def"
command = "make VARIANT=1g25_low_power_spares spare-check"
says = "reach: FAIL"
needs = ["build/cfr_1g25_low_power_spares/9_final.def", "build/cfr_1g25_low_power_spares/9_final.v", "build/cfr_1g25_low_power_spares/reports/spare_cells.txt", "build/cfr_1g25_low_power_spares/reports/scan_chains.txt"]
[[fault]]
name = "spare_output_connected"
build = "python3 tests/faults/plant_spare_fault.py output --record build/cfr_1g25_low_power_spares/reports/spare_cells.txt --netlist build/cfr_1g25_low_power_spares/9_final.v"
command = "make VARIANT=1g25_low_power_spares spare-check"
says = "logic: FAIL"
needs = ["build/cfr_1g25_low_power_spares/9_final.def", "build/cfr_1g25_low_power_spares/9_final.v", "build/cfr_1g25_low_power_spares/reports/spare_cells.txt", "build/cfr_1g25_low_power_spares/reports/scan_chains.txt"]
[[fault]]
name = "spare_flop_wrong_clock"
build = "python3 tests/faults/plant_spare_fault.py clock --record build/cfr_1g25_low_power_spares/reports/spare_cells.txt --netlist build/cfr_1g25_low_power_spares/9_final.v"
command = "make VARIANT=1g25_low_power_spares spare-check"
says = "flops: FAIL"
needs = ["build/cfr_1g25_low_power_spares/9_final.def", "build/cfr_1g25_low_power_spares/9_final.v", "build/cfr_1g25_low_power_spares/reports/spare_cells.txt", "build/cfr_1g25_low_power_spares/reports/scan_chains.txt"]
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/plant_spare_fault.py moved --record build/cfr_1g25_low_power_spares/reports/spare_cells.txt --def build/cfr_1g25_low_power_spares/9_final.def"
command = "make VARIANT=1g25_low_power_spares spare-check"
says = "places: FAIL"
needs = ["build/cfr_1g25_low_power_spares/9_final.def", "build/cfr_1g25_low_power_spares/9_final.v", "build/cfr_1g25_low_power_spares/reports/spare_cells.txt", "build/cfr_1g25_low_power_spares/reports/scan_chains.txt"]

# Planted fault: irq cleared one cfg_clk cycle late at a cfg reset, which the testbench of 1.8 passes
[[fault]]
patch = "tests/faults/irq_late_at_cfg_reset.patch"
build = "make spares-src"
fails = "bench:run/test=reset_sweep+events"

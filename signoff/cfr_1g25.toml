# CFR engine sign-off, release 1.2: the 1.25 GHz grade of the release 1.1 function, in the release 1.1 footprint
# The layout, the synthesized reference and the design point at the grade's build folder and its copy of the 1.1
# sources, which make grade writes (eco/make_copy.py with grade/patch): the copy's design.json changes only the
# clocks, and its constraints hold the grade's clocks.

include = ["signoff/cfr_1g25.limits.toml", "signoff/cfr.project.toml"]
design = "build/cfr_1g25/src/design.json"

# Modes, with the grade's constraints: func at 800 and 1,600 ps, shift at 5 ns as in every release
[[mode]]
name = "func"
sdc = ["build/cfr_1g25/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/cfr_1g25/src/constraints/shift.sdc"]

[files]
synth = "build/cfr_1g25/1_synth.v"
def = "build/cfr_1g25/9_final.def"
gds = "build/cfr_1g25/9_final.gds"

# The grade is a new layout in the slot of release 1.1: its ports, pin shapes, pin order and die outline are those of
# the 1.1 final layout, which make signoff builds first. The cells, the macro places and the wires are the grade's own.
[frozen]
start = "build/cfr_step_scale/9_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.1 in the same slot of the chip floorplan, so it keeps the 1.1 abstract's ports, pins and outline"

# Planted faults: the settings capture edge, unknown AXI4-Lite responses and an unmarked pruned-stage butterfly
[[fault]]
patch = "tests/faults/threshold_late.patch"
build = "make grade-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/iterations_late.patch"
build = "make grade-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/step_scale_late.patch"
build = "make grade-src"
fails = "bench:run/test=step_scale"
[[fault]]
patch = "tests/faults/mask_161_inverted.patch"
build = "make grade-src"
fails = "bench:run/test=tones"
[[fault]]
patch = "tests/faults/bresp_unknown.patch"
build = "make grade-src"
command = "bash tests/faults/four_state_run.sh build/cfr_1g25/src/design.json build/xprop-fault-bresp +test=registers"
says = "unknown response, OKAY expected"
[[fault]]
patch = "tests/faults/rresp_unknown.patch"
build = "make grade-src"
command = "bash tests/faults/four_state_run.sh build/cfr_1g25/src/design.json build/xprop-fault-rresp +test=registers"
says = "unknown response, OKAY expected"

# Planted fault: a lost reset at a control output of the final netlist, for the reset check on it
[[fault]]
name = "xcheck_lost_reset"
build = "python3 tests/faults/plant_lost_reset.py build/cfr_1g25/9_final.v build/cfr_1g25/9_final.v --port m_axis_tlast"
command = "make VARIANT=1g25 xcheck-final"
says = "both resets, cycle 0: unknown: m_axis_tlast"
needs = ["build/cfr_1g25/9_final.v"]

# Planted fault: irq cleared one cfg_clk cycle late at a cfg reset, which the testbench of 1.8 passes
[[fault]]
patch = "tests/faults/irq_late_at_cfg_reset.patch"
build = "make grade-src"
fails = "bench:run/test=reset_sweep+events"

# CFR engine sign-off, release 1.1: the step-scale ECO on the release 1.0 layout
# The layout, the synthesized reference and the design point at the ECO's build folder and the patched copy of the
# sources, which make step-scale writes (eco/eco.mk, eco/make_copy.py).

include = ["signoff/cfr.limits.toml", "signoff/cfr.project.toml"]
design = "build/cfr_step_scale/src/design.json"

# Modes, with the constraints at 1.125 GHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/cfr_step_scale/1_synth.v"
def = "build/cfr_step_scale/9_final.def"
gds = "build/cfr_step_scale/9_final.gds"

# The ECO starts from the release 1.0 final layout, copied into the ECO's folder by eco/eco.mk once its netlist and
# DEF match eco/start.sha256. The DEF is the start here, since the sign-off command reads the ECO's database with an
# older schema than the router writes. Ports, pins, pin order, outline and the place of every start cell are kept:
# the ECO removes and moves no start cell. Fill and decap cells are not counted by the check; those under new cells
# give their sites, and new fill takes the gaps.
[frozen]
start = "build/cfr_step_scale/0_start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 changes the netlist and the metal of the placed release 1.0 macro, within its outline and pins"

# The high-clip run of the bench at the stated scale 0x0C00: no symbol's peak may grow
[[goal]]
figure = "bench_high_clip_growth"
max = 0

# Cells added: at most twice the patch's synthesized size (412 cells, build/cfr_step_scale/patch/reports), that is
# the patch's own cells and one buffer or delay cell for each of them
[[goal]]
figure = "cells_added"
max = 824

# Planted faults: the settings capture edge, unknown AXI4-Lite responses and an unmarked pruned-stage butterfly
[[fault]]
patch = "tests/faults/threshold_late.patch"
build = "make step-scale-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/iterations_late.patch"
build = "make step-scale-src"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/step_scale_late.patch"
build = "make step-scale-src"
fails = "bench:run/test=step_scale"
[[fault]]
patch = "tests/faults/mask_161_inverted.patch"
build = "make step-scale-src"
fails = "bench:run/test=tones"
[[fault]]
patch = "tests/faults/bresp_unknown.patch"
build = "make step-scale-src"
command = "bash tests/faults/four_state_run.sh build/cfr_step_scale/src/design.json build/xprop-fault-bresp +test=registers"
says = "unknown response, OKAY expected"
[[fault]]
patch = "tests/faults/rresp_unknown.patch"
build = "make step-scale-src"
command = "bash tests/faults/four_state_run.sh build/cfr_step_scale/src/design.json build/xprop-fault-rresp +test=registers"
says = "unknown response, OKAY expected"

# Planted fault: a lost reset at a control output of the final netlist, for the reset check on it
[[fault]]
name = "xcheck_lost_reset"
build = "python3 tests/faults/plant_lost_reset.py build/cfr_step_scale/9_final.v build/cfr_step_scale/9_final.v --port m_axis_tlast"
command = "make VARIANT=step_scale xcheck-final"
says = "both resets, cycle 0: unknown: m_axis_tlast"
needs = ["build/cfr_step_scale/9_final.v"]

# Planted fault: irq cleared one cfg_clk cycle late at a cfg reset, which the testbench of 1.8 passes
[[fault]]
patch = "tests/faults/irq_late_at_cfg_reset.patch"
build = "make step-scale-src"
fails = "bench:run/test=reset_sweep+events"

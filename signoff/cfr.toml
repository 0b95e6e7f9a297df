# CFR engine sign-off, release 1.0

include = ["signoff/cfr.limits.toml", "signoff/cfr.project.toml"]
design = "design.json"

# Modes, with the constraints at 1.125 GHz
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/cfr/1_synth.v"
def = "build/cfr/9_final.def"
gds = "build/cfr/9_final.gds"

# Planted faults: the settings capture edge, unknown AXI4-Lite responses and an unmarked pruned-stage butterfly
[[fault]]
patch = "tests/faults/threshold_late.patch"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/iterations_late.patch"
fails = "bench:run/test=registers"
[[fault]]
patch = "tests/faults/mask_161_inverted.patch"
fails = "bench:run/test=tones"
[[fault]]
patch = "tests/faults/bresp_unknown.patch"
command = "bash tests/faults/four_state_run.sh design.json build/xprop-fault-bresp +test=registers"
says = "unknown response, OKAY expected"
[[fault]]
patch = "tests/faults/rresp_unknown.patch"
command = "bash tests/faults/four_state_run.sh design.json build/xprop-fault-rresp +test=registers"
says = "unknown response, OKAY expected"

# Planted fault: a lost reset at a control output of the final netlist, for the reset check on it
[[fault]]
name = "xcheck_lost_reset"
build = "python3 tests/faults/plant_lost_reset.py build/cfr/9_final.v build/cfr/9_final.v --port m_axis_tlast"
command = "make xcheck-final"
says = "both resets, cycle 0: unknown: m_axis_tlast"
needs = ["build/cfr/9_final.v"]

# Planted fault: irq cleared one cfg_clk cycle late at a cfg reset, which the testbench of 1.8 passes
[[fault]]
patch = "tests/faults/irq_late_at_cfg_reset.patch"
fails = "bench:run/test=reset_sweep"

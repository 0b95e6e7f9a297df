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

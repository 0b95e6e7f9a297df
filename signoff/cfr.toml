# CFR engine sign-off, release 1.0

include = ["signoff/cfr.limits.toml", "signoff/cfr.project.toml"]
design = "design.json"

[files]
synth = "build/cfr/1_synth.v"
def = "build/cfr/9_final.def"
gds = "build/cfr/9_final.gds"

include = ["signoff/srch.limits.toml", "signoff/srch-common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/srch/synth.v"
def = "build/srch/final.def"
gds = "build/srch/final.gds"

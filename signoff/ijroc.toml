include = ["signoff/ijroc.limits.toml", "signoff/ijroc_setup.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/ijroc.v"
def = "build/flow/ijroc.def"
gds = "build/flow/ijroc.gds"

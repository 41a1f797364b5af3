# The release 1.0 bench, unchanged, on the netlists of release 1.1 (gate simulation only)

include = ["signoff/ijroc.limits.toml", "signoff/ijroc_setup.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/eco/synth/ijroc.v"
def = "build/eco/ijroc.def"
gds = "build/eco/ijroc.gds"

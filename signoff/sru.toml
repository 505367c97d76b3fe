# Bielefeld-SRU sign-off configuration
include = ["signoff/sru.limits.toml", "signoff/sru_common.toml"]
design = "design.json"

# Folder of the flow's stages; make signoff passes its own with -D flow=
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth/sru.v"
def = "$flow/7_eco/sru.def"
gds = "$flow/7_eco/sru.gds"

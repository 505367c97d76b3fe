# Bielefeld-SRU ECO revision sign-off configuration
include = ["signoff/sru_eco.limits.toml", "signoff/sru_common.toml"]
design = "$flow/revision/design.json"

# Folder of the flow's stages; make signoff passes its own with -D flow=
[vars]
flow = "build/flow"

# The patched RTL's synthesis, and the base's final layout after the metal-only ECO
[files]
synth = "$flow/revision/1_synth/sru.v"
def = "$flow/8_revision/sru.def"
gds = "$flow/8_revision/sru.gds"

# Masks below M8 may change; the base layers, the tree and the pins may not
[frozen]
start = "$flow/7_eco/sru.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the revision goes in on metal and via masks alone: every cell, the fill and the clock tree stay where the base placed them, and the supply straps on M8 and M9 with their vias are shared with the base's masks"

# A metal-only change reconnects spare cells that the base already holds
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Two planned changes of the spare plan reroute at most 270 nets (specification, Spare cells)
[[goal]]
figure = "nets_rerouted"
max = 270

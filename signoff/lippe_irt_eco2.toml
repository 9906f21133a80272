# Lippe-IRT sign-off of metal-only change 2
include = ["signoff/lippe_irt.limits.toml", "signoff/lippe_irt_common.toml"]
design = "build/eco2/design.json"

# The change's views; a run on a copy of them sets these with -D
[vars]
syn = "build/eco2/syn"
layout = "build/eco2/layout"
start = "build/layout"

[files]
synth = "$syn/lippe_irt.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# A metal-only change: the release database's cells, places, pins, outline and clock tree stay
[frozen]
start = "$start/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "Metal-only change 2 rewires six cells of three spare groups: the mode register and its hold multiplexer, the counters' strobe multiplexer and the read strobe's gate, and the read-back gate with its inverter; every cell of the release database keeps its place, the spares included, and the spare register keeps its leaf of the clock tree."

# Bounds of the change: no cell added or moved, and at most 24 nets touched
# Six spares of up to three groups join eight release nets and six new ones, and each group's two ties are touched too.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 24

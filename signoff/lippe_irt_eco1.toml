# Lippe-IRT sign-off of metal-only change 1
include = ["signoff/lippe_irt.limits.toml", "signoff/lippe_irt_common.toml"]
design = "build/eco1/design.json"

# The change's views; a run on a copy of them sets these with -D
[vars]
syn = "build/eco1/syn"
layout = "build/eco1/layout"
start = "build/layout"

[files]
synth = "$syn/lippe_irt.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# A metal-only change: the release database's cells, places, pins, outline and clock tree stay
[frozen]
start = "$start/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "Metal-only change 1 rewires 20 spare groups' cells to the counters' lowest bits; every cell of the release database keeps its place, the spares included."

# Bounds of the change: no cell added or moved, and at most seven nets for each of the 20 counters
# A multiplexer site touches clear, count, the old next state, the new one and its group's tie; an
# AND-OR-invert site adds the net to its inverter and the inverter's tie.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 140

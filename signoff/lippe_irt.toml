# Lippe-IRT sign-off configuration
include = ["signoff/lippe_irt.limits.toml", "signoff/lippe_irt_common.toml"]
design = "design.json"

# Where the views come from; a run on a copy of them sets these with -D
[vars]
syn = "build/syn"
layout = "build/layout"

[files]
synth = "$syn/lippe_irt.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Release 2.0's die-cost goal: at most 85% of release 1.0's die (8,962,599 um2)
# Missed: no outline below release 1.0's square routed globally without overflow (runs/gr-03.rst),
# so the item stands in tb/pending with its best figure.
[[goal]]
figure = "die_area_um2"
max = 7618000

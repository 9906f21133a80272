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

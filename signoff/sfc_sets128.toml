include = ["signoff/sfc_sets128.limits.toml", "signoff/sfc_sets128.common.toml"]
design = "design.sfc_sets128.json"
patience = 3

# An earlier layout can stand in for the final one while the flow is being
# built, for example -D layout=3_place for the placed design.
[vars]
build = "build"
layout = "final"

[files]
synth = "$build/sfc_sets128/synth.v"
def = "$build/sfc_sets128/$layout.def"
gds = "$build/sfc_sets128/$layout.gds"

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

# VIEWS
[[rebuilt]]
committed = "views/sfc_sets128.lef"
built = "$build/sfc_sets128/views/sfc_sets128.lef"

[[rebuilt]]
committed = "views/sfc_sets128_SS.lib"
built = "$build/sfc_sets128/views/sfc_sets128_SS.lib"

[[rebuilt]]
committed = "views/sfc_sets128_TT.lib"
built = "$build/sfc_sets128/views/sfc_sets128_TT.lib"

[[rebuilt]]
committed = "views/sfc_sets128_FF.lib"
built = "$build/sfc_sets128/views/sfc_sets128_FF.lib"

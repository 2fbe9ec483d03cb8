include = ["signoff/sfc.limits.toml", "signoff/sfc.common.toml"]
design = "design.json"
patience = 3

# An earlier layout can stand in for the final one while the flow is being
# built, for example -D layout=3_place for the placed design.
[vars]
build = "build"
layout = "final"

[files]
synth = "$build/sfc/synth.v"
def = "$build/sfc/$layout.def"
gds = "$build/sfc/$layout.gds"

# VIEWS
# Named one by one, since views/sfc_*.lib would also take the derivative's.
[[rebuilt]]
committed = "views/sfc.lef"
built = "$build/sfc/views/sfc.lef"

[[rebuilt]]
committed = "views/sfc_SS.lib"
built = "$build/sfc/views/sfc_SS.lib"

[[rebuilt]]
committed = "views/sfc_TT.lib"
built = "$build/sfc/views/sfc_TT.lib"

[[rebuilt]]
committed = "views/sfc_FF.lib"
built = "$build/sfc/views/sfc_FF.lib"

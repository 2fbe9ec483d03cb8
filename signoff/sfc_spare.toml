include = ["signoff/sfc_spare.limits.toml", "signoff/sfc.common.toml"]
design = "design.json"
patience = 3

# An earlier layout can stand in for the final one while the flow is being
# built, for example -D layout=3_place for the placed design.
[vars]
build = "build"
layout = "final"

[files]
# Release 1.0's synthesized netlist; the spare cells are added in layout.
synth = "$build/sfc/synth.v"
def = "$build/sfc_spare/$layout.def"
gds = "$build/sfc_spare/$layout.gds"

# VIEWS
[[rebuilt]]
committed = "views/sfc_spare.lef"
built = "$build/sfc_spare/views/sfc_spare.lef"

[[rebuilt]]
committed = "views/sfc_spare_SS.lib"
built = "$build/sfc_spare/views/sfc_spare_SS.lib"

[[rebuilt]]
committed = "views/sfc_spare_TT.lib"
built = "$build/sfc_spare/views/sfc_spare_TT.lib"

[[rebuilt]]
committed = "views/sfc_spare_FF.lib"
built = "$build/sfc_spare/views/sfc_spare_FF.lib"

include = ["signoff/sfc_dense.limits.toml", "signoff/sfc.common.toml"]
design = "design.json"
patience = 3

# An earlier layout can stand in for the final one while the flow is being
# built, for example -D layout=3_place for the placed design.
[vars]
build = "build"
layout = "final"

[files]
# One synthesized netlist serves every product.
synth = "$build/sfc/synth.v"
def = "$build/sfc_dense/$layout.def"
gds = "$build/sfc_dense/$layout.gds"

# VIEWS
[[rebuilt]]
committed = "views/sfc_dense.lef"
built = "$build/sfc_dense/views/sfc_dense.lef"

[[rebuilt]]
committed = "views/sfc_dense_SS.lib"
built = "$build/sfc_dense/views/sfc_dense_SS.lib"

[[rebuilt]]
committed = "views/sfc_dense_TT.lib"
built = "$build/sfc_dense/views/sfc_dense_TT.lib"

[[rebuilt]]
committed = "views/sfc_dense_FF.lib"
built = "$build/sfc_dense/views/sfc_dense_FF.lib"

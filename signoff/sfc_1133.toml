include = ["signoff/sfc_1133.limits.toml", "signoff/sfc_1133.common.toml"]
# Differs from design.json only in the core period, so that the bench and
# the power workload run at the grade's period.
design = "design.sfc_1133.json"
patience = 3

# An earlier layout can stand in for the final one while the flow is being
# built, for example -D layout=3_place for the placed design.
[vars]
build = "build"
layout = "final"

[files]
synth = "$build/sfc/synth.v"
def = "$build/sfc_1133/$layout.def"
gds = "$build/sfc_1133/$layout.gds"

# VIEWS
[[rebuilt]]
committed = "views/sfc_1133.lef"
built = "$build/sfc_1133/views/sfc_1133.lef"

[[rebuilt]]
committed = "views/sfc_1133_SS.lib"
built = "$build/sfc_1133/views/sfc_1133_SS.lib"

[[rebuilt]]
committed = "views/sfc_1133_TT.lib"
built = "$build/sfc_1133/views/sfc_1133_TT.lib"

[[rebuilt]]
committed = "views/sfc_1133_FF.lib"
built = "$build/sfc_1133/views/sfc_1133_FF.lib"

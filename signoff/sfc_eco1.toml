include = ["signoff/sfc_eco1.limits.toml", "signoff/sfc_eco1.common.toml"]
design = "design.sfc_eco1.json"  # names the patched copies of the RTL and testbench
patience = 3

[vars]
build = "build"
layout = "final"

[files]
synth = "$build/sfc_eco1/synth.v"  # the patched RTL's synthesis
def = "$build/sfc_eco1/$layout.def"
gds = "$build/sfc_eco1/$layout.gds"

# VIEWS
[[rebuilt]]
committed = "views/sfc_eco1.lef"
built = "$build/sfc_eco1/views/sfc_eco1.lef"

[[rebuilt]]
committed = "views/sfc_eco1_SS.lib"
built = "$build/sfc_eco1/views/sfc_eco1_SS.lib"

[[rebuilt]]
committed = "views/sfc_eco1_TT.lib"
built = "$build/sfc_eco1/views/sfc_eco1_TT.lib"

[[rebuilt]]
committed = "views/sfc_eco1_FF.lib"
built = "$build/sfc_eco1/views/sfc_eco1_FF.lib"

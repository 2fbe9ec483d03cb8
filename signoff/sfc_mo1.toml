include = ["signoff/sfc_mo1.limits.toml", "signoff/sfc_mo1.common.toml"]
design = "design.sfc_mo1.json"  # names the patched copies of the RTL and testbench
patience = 3

[vars]
build = "build"
layout = "final"

[files]
synth = "$build/sfc_mo1/synth.v"  # the patched RTL's synthesis
def = "$build/sfc_mo1/$layout.def"
gds = "$build/sfc_mo1/$layout.gds"

# VIEWS
[[rebuilt]]
committed = "views/sfc_mo1.lef"
built = "$build/sfc_mo1/views/sfc_mo1.lef"

[[rebuilt]]
committed = "views/sfc_mo1_SS.lib"
built = "$build/sfc_mo1/views/sfc_mo1_SS.lib"

[[rebuilt]]
committed = "views/sfc_mo1_TT.lib"
built = "$build/sfc_mo1/views/sfc_mo1_TT.lib"

[[rebuilt]]
committed = "views/sfc_mo1_FF.lib"
built = "$build/sfc_mo1/views/sfc_mo1_FF.lib"

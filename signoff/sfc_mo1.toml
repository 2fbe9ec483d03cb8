include = ["signoff/sfc_mo1.limits.toml", "signoff/sfc_mo1.common.toml"]
design = "design.sfc_mo1.json"  # names the patched copies of the RTL and testbench
patience = 3

[vars]
build = "build"
layout = "final"

[files]
synth = "$build/sfc_mo1/synth.v"  # the patched RTL's synthesis, for equivalence only
def = "$build/sfc_mo1/$layout.def"
gds = "$build/sfc_mo1/$layout.gds"

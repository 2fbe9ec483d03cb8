include = ["signoff/sfc_eco1.limits.toml", "signoff/sfc_eco1.common.toml"]
design = "design.sfc_eco1.json"  # names the patched copies of the RTL and testbench
patience = 3

[vars]
build = "build"
layout = "final"

[files]
synth = "$build/sfc_eco1/synth.v"  # the patched RTL's synthesis, for equivalence only
def = "$build/sfc_eco1/$layout.def"
gds = "$build/sfc_eco1/$layout.gds"

# FROZEN
[frozen]
start = "$build/sfc/final.def"  # release 1.0's routed layout as make rebuilds it
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
    "u_regs.partial_off$_SDFFE_PP0P_",        # CONTROL[3], a sink on CONTROL[0]'s leaf
    "u_regs.held_write_data[3]$_DFFE_PP_",    # core side's held write data bit 3, on bit 2's leaf
    "u_apb_bridge.write_data[3]$_DFFE_PP_",   # bridge's held write data bit 3, on bit 2's leaf
    "u_apb_bridge.write_data_pin[3]$_DFF_P_", # bridge's capture of apb_pwdata[3], on bit 2's leaf
]
reason = "the ECO's new registers, each one more sink on the clock leaf of its neighbour in the register block or the bridge: release 1.0's synthesis swept write data bit 3, which no register read, so its path from the pin is added with CONTROL[3]. Fillers are not counted by sign-off, so the removed ones need no entry"

# GOALS
[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 20

[[goal]]
figure = "nets_rerouted"
max = 400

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

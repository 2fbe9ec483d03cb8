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

# FROZEN
# Only signal wires on M2 to M7 and their vias V1 to V6 may differ from the
# base: every cell, fill included, keeps its master and place, and M1, V7,
# M8, V8 and M9 stay as they are.
[frozen]
start = "$build/sfc_spare/final.def"  # the spare-cell base's routed layout as make rebuilds it
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V7", "M8", "V8", "M9"]

# GOALS
# A metal-only fix adds, removes, resizes and moves no cell. The plan
# estimates about 100 nets with new pins for the 41 cells of the change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200

# CROSSINGS
# The bridge's held write data bits 3 and 4 are spare flops that keep
# their own names, as the wiring stage's map gives them.
[[crossing]]
scheme = "qualified"
from = ["spare_a0_flop1", "spare_a1_flop0"]
reason = "the bridge's held write data bits 3 and 4 (u_apb_bridge.write_data[3] and [4] of the RTL, on spares of clusters a0 and a1), held from one APB cycle before the request rises until it falls, and captured in the core domain only once the synchronized request is seen"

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

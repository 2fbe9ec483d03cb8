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
# Sign-off counts a VIA12 as an object on M1, so every new V1 cut of the
# fix is reported on M1. These are the 83 nets with a new VIA12, of the 92
# that the fix routes again.
except = [
    "_04367_",
    "_04368_",
    "_06553_",
    "_06554_",
    "_09467_",
    "_09468_",
    "_09469_",
    "_09470_",
    "_09471_",
    "_09472_",
    "_09473_",
    "_09475_",
    "_09476_",
    "_09664_",
    "_20567_",
    "_20568_",
    "_21849_",
    "_22177_",
    "_22492_",
    "_22818_",
    "_22941_",
    "_22949_",
    "_28587_",
    "_28588_",
    "_28592_",
    "_29865_",
    "_29987_",
    "_30082_",
    "apb_pwdata[3]",
    "apb_pwdata[4]",
    "eco_answer_replay_0_net",
    "eco_answer_replay_1_net",
    "eco_answer_replay_2_net",
    "eco_flag_all_filter_net",
    "eco_flag_all_net",
    "eco_flag_all_next_0_net",
    "eco_flag_all_next_1_net",
    "eco_flag_all_next_2_net",
    "eco_flag_all_next_net",
    "eco_flag_all_span_0_net",
    "eco_flag_all_span_1_net",
    "eco_flag_all_span_2_net",
    "eco_held_write_data3_net",
    "eco_held_write_data3_next_net",
    "eco_held_write_data4_net",
    "eco_held_write_data4_next_net",
    "eco_partial_off_net",
    "eco_partial_off_next_net",
    "eco_partial_off_pipes_net",
    "eco_read_control_address_high_net",
    "eco_read_control_address_low_net",
    "eco_read_control_bit3_net",
    "eco_read_control_bit4_net",
    "eco_read_control_select_net",
    "eco_read_control_state_net",
    "eco_read_data3_next_net",
    "eco_read_data4_next_net",
    "eco_write_data3_next_net",
    "eco_write_data4_next_net",
    "eco_write_data_pin3_0_net",
    "eco_write_data_pin3_1_net",
    "eco_write_data_pin4_0_net",
    "eco_write_data_pin4_1_net",
    "net2484",
    "net3811",
    "spare_a0_flop0_scan_qn",
    "spare_a0_flop1_scan_qn",
    "spare_a0_tie_lo",
    "spare_a1_flop0_scan_qn",
    "spare_a1_flop1_scan_qn",
    "spare_a1_tie_lo",
    "spare_f0_tie_lo",
    "spare_g00_flop1_scan_qn",
    "spare_g00_tie_lo",
    "spare_g08_flop1_scan_qn",
    "spare_g08_tie_lo",
    "spare_g15_tie_lo",
    "spare_g16_flop0_scan_qn",
    "spare_g16_tie_lo",
    "spare_g23_tie_lo",
    "spare_g25_tie_lo",
    "spare_g27_tie_lo",
    "spare_g30_tie_lo",
]
reason = "nets of the fix with a new V1 cut. A spare pin is on M1 and signals start on M2, so each new connection is a VIA12, whose cut is on V1, which the fix may change, and whose M1 enclosure lies inside the cell's pin. Sign-off reports a new VIA12 as a change on M1. The M1 mask is unchanged: make mask-list finds no M1 shape in the XOR of the base's and the fix's GDS, and make compare-base finds no M1 wire changed on any net"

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

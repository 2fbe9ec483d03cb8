include = "signoff/sfc.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/sfc/synth.v"
def = "$build/sfc/final.def"
gds = "$build/sfc/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sfc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfc.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and chained after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_apb_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken through a two-flop synchronizer into its own clock and used synchronously"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_apb_n"]
modes = ["shift"]
reason = "in shift the first synchronizer stage takes its scan input, so the reset pin reaches it only through the scan multiplexer, which scan_en holds closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.write", "u_apb_bridge.address", "u_apb_bridge.write_data"]
reason = "APB request of the four-phase handshake, with direction, address and write data held stable while the request is high; every bit has its own two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_regs.error", "u_regs.read_data"]
reason = "core acknowledge of the four-phase handshake, with error and read data held stable while the acknowledge is high; every bit has its own two-flop synchronizer in the APB domain"

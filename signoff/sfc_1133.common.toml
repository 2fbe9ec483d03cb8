# MODES
# The grade's own constraint files. The rest is a copy of sfc.common.toml,
# because an included file can't be overridden.
[[mode]]
name = "func"
sdc = ["constraints/sfc_1133.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfc_1133.shift.sdc"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte address bits are ignored"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the register map has writable bits 2 to 0 only (CONTROL and STATUS), so no register takes the upper write data bits"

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
scheme = "synchroniser"
from = ["u_apb_bridge.request"]
reason = "request of the four-phase APB handshake, taken through a two-flop synchronizer into the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.write", "u_apb_bridge.address", "u_apb_bridge.write_data"]
reason = "held by the bridge from one APB cycle before the request rises until it falls, and captured in the core domain only once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "acknowledge of the four-phase APB handshake, taken through a two-flop synchronizer into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.error"]
reason = "loaded by the core side one core cycle before the acknowledge rises and held, through a core reset too, until the core side has seen the synchronized request fall, which the bridge lowers only after it has taken them on seeing the synchronized acknowledge"

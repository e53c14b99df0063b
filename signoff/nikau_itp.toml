include = "signoff/nikau_itp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nikau_itp/synth.v"
def = "build/nikau_itp/eco/final.def"
gds = "build/nikau_itp/eco/final.gds"

# PORT BUDGETS
# The specification's budgets stand in the limits. Test pins get a fifth of
# the core period, and every port is driven or loaded as in the SDC.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MODES
[[mode]]
name = "func"
sdc = ["constraints/nikau_itp.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/nikau_itp.sdc"]
vars = { SDC_MODE = "shift" }

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The top is built with a copy of the partition's abstract whose
# obstructions are open from each pin to the block's edge.
[[macro]]
name = "itp_table"
lef = "build/nikau_itp/itp_table_access.lef"
gds = "build/itp_table/eco/final.gds"
lib = { slow = "build/itp_table/views/itp_table_SS.lib", typical = "build/itp_table/views/itp_table_TT.lib", fast = "build/itp_table/views/itp_table_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the hub's flops join the partition chains after global placement; the RTL ties scan_out[16] low"

# UNREAD INPUTS
# APB ignores apb_pprot and the byte offset, and no register is wider than
# ten bits, so the upper write bytes and their strobes are never read.
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pstrb[2]", "apb_pstrb[3]",
  "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
  "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
  "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
  "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"
]
reason = "the APB registers read apb_paddr[11:2], apb_pstrb[1:0] and apb_pwdata[9:0] alone, and apb_pprot is ignored"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer of each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_send.request*"]
reason = "configuration request, held until the acknowledge returns"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_receive.acknowledge*"]
reason = "acknowledge of the four-phase configuration transfer"

[[crossing]]
scheme = "synchroniser"
from = ["init_done*"]
reason = "INIT_DONE status level, read over APB"

[[crossing]]
scheme = "qualified"
from = ["u_config_send.snapshot*"]
reason = "the snapshot is held while the request is high and captured on the synchronized request"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "test_mode drives every reset straight from its pin during scan"

[power]
# The SRAMs sit inside the partitions, whose power comes from their own run.
# Until the chip's bump map exists, each rail is fed at points on its M9
# straps (VDD every 21.6 um from 4.6 um, VSS from 2.0 um), the strap nearest
# each node of a 50 um grid, outside the notch.
sources.VDD = [
  ["M9", 26.2, 25.0], ["M9", 69.4, 25.0], ["M9", 134.2, 25.0], ["M9", 177.4, 25.0],
  ["M9", 220.6, 25.0], ["M9", 285.4, 25.0], ["M9", 328.6, 25.0], ["M9", 371.8, 25.0],
  ["M9", 26.2, 75.0], ["M9", 69.4, 75.0], ["M9", 134.2, 75.0], ["M9", 177.4, 75.0],
  ["M9", 220.6, 75.0], ["M9", 285.4, 75.0], ["M9", 328.6, 75.0], ["M9", 371.8, 75.0],
  ["M9", 26.2, 125.0], ["M9", 69.4, 125.0], ["M9", 134.2, 125.0], ["M9", 177.4, 125.0],
  ["M9", 220.6, 125.0], ["M9", 285.4, 125.0], ["M9", 328.6, 125.0], ["M9", 371.8, 125.0],
  ["M9", 26.2, 175.0], ["M9", 69.4, 175.0], ["M9", 134.2, 175.0], ["M9", 177.4, 175.0],
  ["M9", 26.2, 225.0], ["M9", 69.4, 225.0], ["M9", 134.2, 225.0], ["M9", 177.4, 225.0],
  ["M9", 26.2, 275.0], ["M9", 69.4, 275.0], ["M9", 134.2, 275.0], ["M9", 177.4, 275.0],
  ["M9", 26.2, 325.0], ["M9", 69.4, 325.0], ["M9", 134.2, 325.0], ["M9", 177.4, 325.0]
]
sources.VSS = [
  ["M9", 23.6, 25.0], ["M9", 66.8, 25.0], ["M9", 131.6, 25.0], ["M9", 174.8, 25.0],
  ["M9", 218.0, 25.0], ["M9", 282.8, 25.0], ["M9", 326.0, 25.0], ["M9", 369.2, 25.0],
  ["M9", 23.6, 75.0], ["M9", 66.8, 75.0], ["M9", 131.6, 75.0], ["M9", 174.8, 75.0],
  ["M9", 218.0, 75.0], ["M9", 282.8, 75.0], ["M9", 326.0, 75.0], ["M9", 369.2, 75.0],
  ["M9", 23.6, 125.0], ["M9", 66.8, 125.0], ["M9", 131.6, 125.0], ["M9", 174.8, 125.0],
  ["M9", 218.0, 125.0], ["M9", 282.8, 125.0], ["M9", 326.0, 125.0], ["M9", 369.2, 125.0],
  ["M9", 23.6, 175.0], ["M9", 66.8, 175.0], ["M9", 131.6, 175.0], ["M9", 174.8, 175.0],
  ["M9", 23.6, 225.0], ["M9", 66.8, 225.0], ["M9", 131.6, 225.0], ["M9", 174.8, 225.0],
  ["M9", 23.6, 275.0], ["M9", 66.8, 275.0], ["M9", 131.6, 275.0], ["M9", 174.8, 275.0],
  ["M9", 23.6, 325.0], ["M9", 66.8, 325.0], ["M9", 131.6, 325.0], ["M9", 174.8, 325.0]
]

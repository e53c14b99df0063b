include = "signoff/nikau_itp.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nikau_itp/synth.v"
def = "build/nikau_itp/eco/final.def"
gds = "build/nikau_itp/eco/final.gds"

# HAND-OFF VIEWS
# The committed LEF and Liberty views must equal those of the last make
# handoff. make views-commit copies them after a layout change.
[[rebuilt]]
committed = "views/nikau_itp/nikau_itp.lef"
built = "build/handoff/nikau_itp/nikau_itp.lef"

[[rebuilt]]
committed = "views/nikau_itp/nikau_itp_SS.lib"
built = "build/handoff/nikau_itp/nikau_itp_SS.lib"

[[rebuilt]]
committed = "views/nikau_itp/nikau_itp_TT.lib"
built = "build/handoff/nikau_itp/nikau_itp_TT.lib"

[[rebuilt]]
committed = "views/nikau_itp/nikau_itp_FF.lib"
built = "build/handoff/nikau_itp/nikau_itp_FF.lib"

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where the chains leave the partitions, open while core_clk is low, so that the hub's first flop gets half a cycle of hold in shift"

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
# Until the chip's bump map exists, the rails are fed from staggered bumps
# 50 um apart on each rail (VDD at 25 + 50i, 25 + 50j um and VSS at
# 50 + 50i, 50 + 50j um, outside the notch). Each bump is a 16 um pad above
# the nearest M9 strap of its net (VDD every 5.4 um from 4.6 um, VSS from
# 2.0 um), whose vias land along 16 um of that strap, so it stands as five
# points 3.6 um apart on the strap.
sources.VDD = [
  ["M9", 26.2, 17.8], ["M9", 26.2, 21.4], ["M9", 26.2, 25.0], ["M9", 26.2, 28.6], ["M9", 26.2, 32.2],
  ["M9", 26.2, 67.8], ["M9", 26.2, 71.4], ["M9", 26.2, 75.0], ["M9", 26.2, 78.6], ["M9", 26.2, 82.2],
  ["M9", 26.2, 117.8], ["M9", 26.2, 121.4], ["M9", 26.2, 125.0], ["M9", 26.2, 128.6], ["M9", 26.2, 132.2],
  ["M9", 26.2, 167.8], ["M9", 26.2, 171.4], ["M9", 26.2, 175.0], ["M9", 26.2, 178.6], ["M9", 26.2, 182.2],
  ["M9", 26.2, 217.8], ["M9", 26.2, 221.4], ["M9", 26.2, 225.0], ["M9", 26.2, 228.6], ["M9", 26.2, 232.2],
  ["M9", 26.2, 267.8], ["M9", 26.2, 271.4], ["M9", 26.2, 275.0], ["M9", 26.2, 278.6], ["M9", 26.2, 282.2],
  ["M9", 26.2, 317.8], ["M9", 26.2, 321.4], ["M9", 26.2, 325.0], ["M9", 26.2, 328.6], ["M9", 26.2, 332.2],
  ["M9", 80.2, 17.8], ["M9", 80.2, 21.4], ["M9", 80.2, 25.0], ["M9", 80.2, 28.6], ["M9", 80.2, 32.2],
  ["M9", 80.2, 67.8], ["M9", 80.2, 71.4], ["M9", 80.2, 75.0], ["M9", 80.2, 78.6], ["M9", 80.2, 82.2],
  ["M9", 80.2, 117.8], ["M9", 80.2, 121.4], ["M9", 80.2, 125.0], ["M9", 80.2, 128.6], ["M9", 80.2, 132.2],
  ["M9", 80.2, 167.8], ["M9", 80.2, 171.4], ["M9", 80.2, 175.0], ["M9", 80.2, 178.6], ["M9", 80.2, 182.2],
  ["M9", 80.2, 217.8], ["M9", 80.2, 221.4], ["M9", 80.2, 225.0], ["M9", 80.2, 228.6], ["M9", 80.2, 232.2],
  ["M9", 80.2, 267.8], ["M9", 80.2, 271.4], ["M9", 80.2, 275.0], ["M9", 80.2, 278.6], ["M9", 80.2, 282.2],
  ["M9", 80.2, 317.8], ["M9", 80.2, 321.4], ["M9", 80.2, 325.0], ["M9", 80.2, 328.6], ["M9", 80.2, 332.2],
  ["M9", 123.4, 17.8], ["M9", 123.4, 21.4], ["M9", 123.4, 25.0], ["M9", 123.4, 28.6], ["M9", 123.4, 32.2],
  ["M9", 123.4, 67.8], ["M9", 123.4, 71.4], ["M9", 123.4, 75.0], ["M9", 123.4, 78.6], ["M9", 123.4, 82.2],
  ["M9", 123.4, 117.8], ["M9", 123.4, 121.4], ["M9", 123.4, 125.0], ["M9", 123.4, 128.6], ["M9", 123.4, 132.2],
  ["M9", 123.4, 167.8], ["M9", 123.4, 171.4], ["M9", 123.4, 175.0], ["M9", 123.4, 178.6], ["M9", 123.4, 182.2],
  ["M9", 123.4, 217.8], ["M9", 123.4, 221.4], ["M9", 123.4, 225.0], ["M9", 123.4, 228.6], ["M9", 123.4, 232.2],
  ["M9", 123.4, 267.8], ["M9", 123.4, 271.4], ["M9", 123.4, 275.0], ["M9", 123.4, 278.6], ["M9", 123.4, 282.2],
  ["M9", 123.4, 317.8], ["M9", 123.4, 321.4], ["M9", 123.4, 325.0], ["M9", 123.4, 328.6], ["M9", 123.4, 332.2],
  ["M9", 177.4, 17.8], ["M9", 177.4, 21.4], ["M9", 177.4, 25.0], ["M9", 177.4, 28.6], ["M9", 177.4, 32.2],
  ["M9", 177.4, 67.8], ["M9", 177.4, 71.4], ["M9", 177.4, 75.0], ["M9", 177.4, 78.6], ["M9", 177.4, 82.2],
  ["M9", 177.4, 117.8], ["M9", 177.4, 121.4], ["M9", 177.4, 125.0], ["M9", 177.4, 128.6], ["M9", 177.4, 132.2],
  ["M9", 177.4, 167.8], ["M9", 177.4, 171.4], ["M9", 177.4, 175.0], ["M9", 177.4, 178.6], ["M9", 177.4, 182.2],
  ["M9", 177.4, 217.8], ["M9", 177.4, 221.4], ["M9", 177.4, 225.0], ["M9", 177.4, 228.6], ["M9", 177.4, 232.2],
  ["M9", 177.4, 267.8], ["M9", 177.4, 271.4], ["M9", 177.4, 275.0], ["M9", 177.4, 278.6], ["M9", 177.4, 282.2],
  ["M9", 177.4, 317.8], ["M9", 177.4, 321.4], ["M9", 177.4, 325.0], ["M9", 177.4, 328.6], ["M9", 177.4, 332.2],
  ["M9", 220.6, 17.8], ["M9", 220.6, 21.4], ["M9", 220.6, 25.0], ["M9", 220.6, 28.6], ["M9", 220.6, 32.2],
  ["M9", 220.6, 67.8], ["M9", 220.6, 71.4], ["M9", 220.6, 75.0], ["M9", 220.6, 78.6], ["M9", 220.6, 82.2],
  ["M9", 220.6, 117.8], ["M9", 220.6, 121.4], ["M9", 220.6, 125.0], ["M9", 220.6, 128.6], ["M9", 220.6, 132.2],
  ["M9", 274.6, 17.8], ["M9", 274.6, 21.4], ["M9", 274.6, 25.0], ["M9", 274.6, 28.6], ["M9", 274.6, 32.2],
  ["M9", 274.6, 67.8], ["M9", 274.6, 71.4], ["M9", 274.6, 75.0], ["M9", 274.6, 78.6], ["M9", 274.6, 82.2],
  ["M9", 274.6, 117.8], ["M9", 274.6, 121.4], ["M9", 274.6, 125.0], ["M9", 274.6, 128.6], ["M9", 274.6, 132.2],
  ["M9", 328.6, 17.8], ["M9", 328.6, 21.4], ["M9", 328.6, 25.0], ["M9", 328.6, 28.6], ["M9", 328.6, 32.2],
  ["M9", 328.6, 67.8], ["M9", 328.6, 71.4], ["M9", 328.6, 75.0], ["M9", 328.6, 78.6], ["M9", 328.6, 82.2],
  ["M9", 328.6, 117.8], ["M9", 328.6, 121.4], ["M9", 328.6, 125.0], ["M9", 328.6, 128.6], ["M9", 328.6, 132.2],
  ["M9", 371.8, 17.8], ["M9", 371.8, 21.4], ["M9", 371.8, 25.0], ["M9", 371.8, 28.6], ["M9", 371.8, 32.2],
  ["M9", 371.8, 67.8], ["M9", 371.8, 71.4], ["M9", 371.8, 75.0], ["M9", 371.8, 78.6], ["M9", 371.8, 82.2],
  ["M9", 371.8, 117.8], ["M9", 371.8, 121.4], ["M9", 371.8, 125.0], ["M9", 371.8, 128.6], ["M9", 371.8, 132.2]
]
sources.VSS = [
  ["M9", 45.2, 42.8], ["M9", 45.2, 46.4], ["M9", 45.2, 50.0], ["M9", 45.2, 53.6], ["M9", 45.2, 57.2],
  ["M9", 45.2, 92.8], ["M9", 45.2, 96.4], ["M9", 45.2, 100.0], ["M9", 45.2, 103.6], ["M9", 45.2, 107.2],
  ["M9", 45.2, 142.8], ["M9", 45.2, 146.4], ["M9", 45.2, 150.0], ["M9", 45.2, 153.6], ["M9", 45.2, 157.2],
  ["M9", 45.2, 192.8], ["M9", 45.2, 196.4], ["M9", 45.2, 200.0], ["M9", 45.2, 203.6], ["M9", 45.2, 207.2],
  ["M9", 45.2, 242.8], ["M9", 45.2, 246.4], ["M9", 45.2, 250.0], ["M9", 45.2, 253.6], ["M9", 45.2, 257.2],
  ["M9", 45.2, 292.8], ["M9", 45.2, 296.4], ["M9", 45.2, 300.0], ["M9", 45.2, 303.6], ["M9", 45.2, 307.2],
  ["M9", 99.2, 42.8], ["M9", 99.2, 46.4], ["M9", 99.2, 50.0], ["M9", 99.2, 53.6], ["M9", 99.2, 57.2],
  ["M9", 99.2, 92.8], ["M9", 99.2, 96.4], ["M9", 99.2, 100.0], ["M9", 99.2, 103.6], ["M9", 99.2, 107.2],
  ["M9", 99.2, 142.8], ["M9", 99.2, 146.4], ["M9", 99.2, 150.0], ["M9", 99.2, 153.6], ["M9", 99.2, 157.2],
  ["M9", 99.2, 192.8], ["M9", 99.2, 196.4], ["M9", 99.2, 200.0], ["M9", 99.2, 203.6], ["M9", 99.2, 207.2],
  ["M9", 99.2, 242.8], ["M9", 99.2, 246.4], ["M9", 99.2, 250.0], ["M9", 99.2, 253.6], ["M9", 99.2, 257.2],
  ["M9", 99.2, 292.8], ["M9", 99.2, 296.4], ["M9", 99.2, 300.0], ["M9", 99.2, 303.6], ["M9", 99.2, 307.2],
  ["M9", 153.2, 42.8], ["M9", 153.2, 46.4], ["M9", 153.2, 50.0], ["M9", 153.2, 53.6], ["M9", 153.2, 57.2],
  ["M9", 153.2, 92.8], ["M9", 153.2, 96.4], ["M9", 153.2, 100.0], ["M9", 153.2, 103.6], ["M9", 153.2, 107.2],
  ["M9", 153.2, 142.8], ["M9", 153.2, 146.4], ["M9", 153.2, 150.0], ["M9", 153.2, 153.6], ["M9", 153.2, 157.2],
  ["M9", 153.2, 192.8], ["M9", 153.2, 196.4], ["M9", 153.2, 200.0], ["M9", 153.2, 203.6], ["M9", 153.2, 207.2],
  ["M9", 153.2, 242.8], ["M9", 153.2, 246.4], ["M9", 153.2, 250.0], ["M9", 153.2, 253.6], ["M9", 153.2, 257.2],
  ["M9", 153.2, 292.8], ["M9", 153.2, 296.4], ["M9", 153.2, 300.0], ["M9", 153.2, 303.6], ["M9", 153.2, 307.2],
  ["M9", 196.4, 42.8], ["M9", 196.4, 46.4], ["M9", 196.4, 50.0], ["M9", 196.4, 53.6], ["M9", 196.4, 57.2],
  ["M9", 196.4, 92.8], ["M9", 196.4, 96.4], ["M9", 196.4, 100.0], ["M9", 196.4, 103.6], ["M9", 196.4, 107.2],
  ["M9", 196.4, 142.8], ["M9", 196.4, 146.4], ["M9", 196.4, 150.0], ["M9", 196.4, 153.6], ["M9", 196.4, 157.2],
  ["M9", 250.4, 42.8], ["M9", 250.4, 46.4], ["M9", 250.4, 50.0], ["M9", 250.4, 53.6], ["M9", 250.4, 57.2],
  ["M9", 250.4, 92.8], ["M9", 250.4, 96.4], ["M9", 250.4, 100.0], ["M9", 250.4, 103.6], ["M9", 250.4, 107.2],
  ["M9", 250.4, 142.8], ["M9", 250.4, 146.4], ["M9", 250.4, 150.0], ["M9", 250.4, 153.6], ["M9", 250.4, 157.2],
  ["M9", 304.4, 42.8], ["M9", 304.4, 46.4], ["M9", 304.4, 50.0], ["M9", 304.4, 53.6], ["M9", 304.4, 57.2],
  ["M9", 304.4, 92.8], ["M9", 304.4, 96.4], ["M9", 304.4, 100.0], ["M9", 304.4, 103.6], ["M9", 304.4, 107.2],
  ["M9", 304.4, 142.8], ["M9", 304.4, 146.4], ["M9", 304.4, 150.0], ["M9", 304.4, 153.6], ["M9", 304.4, 157.2],
  ["M9", 347.6, 42.8], ["M9", 347.6, 46.4], ["M9", 347.6, 50.0], ["M9", 347.6, 53.6], ["M9", 347.6, 57.2],
  ["M9", 347.6, 92.8], ["M9", 347.6, 96.4], ["M9", 347.6, 100.0], ["M9", 347.6, 103.6], ["M9", 347.6, 107.2],
  ["M9", 347.6, 142.8], ["M9", 347.6, 146.4], ["M9", 347.6, 150.0], ["M9", 347.6, 153.6], ["M9", 347.6, 157.2]
]

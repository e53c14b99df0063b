include = "signoff/itp_table.limits.toml"
design = "designs/itp_table.json"

[files]
synth = "build/itp_table/synth.v"
def = "build/itp_table/final.def"
gds = "build/itp_table/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/itp_table.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/itp_table.sdc"]
vars = { SDC_MODE = "shift" }

# MACROS
# The kit ships an empty stub for this macro, so the project's model stands in.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

-f rtl/nikau_itp.f
tb/models/fakeram7_128x64.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/nikau_itp_unknown_tb.sv

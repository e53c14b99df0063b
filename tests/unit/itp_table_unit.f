tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_128x64.sv
rtl/itp_clock_gate.sv
rtl/itp_sram.sv
rtl/itp_fold.sv
rtl/itp_set_update.sv
rtl/itp_update_queue.sv
rtl/itp_bank.sv
rtl/itp_table.sv
tests/unit/itp_table_tb.sv

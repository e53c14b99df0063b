rtl/itp_sync.sv
rtl/itp_clock_gate.sv
rtl/itp_sram.sv
rtl/itp_fold.sv
rtl/itp_set_update.sv
rtl/itp_update_queue.sv
rtl/itp_bank.sv
rtl/itp_table.sv
rtl/itp_pc_hash.sv
rtl/itp_fetch_capture.sv
rtl/itp_select.sv
rtl/itp_region_table.sv
rtl/itp_retire.sv
rtl/itp_retire_queue.sv
rtl/itp_dispatch.sv
rtl/itp_apb_regs.sv
rtl/itp_config_send.sv
rtl/itp_config_receive.sv
rtl/nikau_itp.sv

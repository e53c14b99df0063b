{
  "top": "nikau_itp",
  "files": [
    "rtl/itp_sync.sv",
    "rtl/itp_clock_gate.sv",
    "rtl/itp_sram.sv",
    "rtl/itp_fold.sv",
    "rtl/itp_set_update.sv",
    "rtl/itp_update_queue.sv",
    "rtl/itp_bank.sv",
    "rtl/itp_table.sv",
    "rtl/itp_pc_hash.sv",
    "rtl/itp_fetch_capture.sv",
    "rtl/itp_select.sv",
    "rtl/itp_region_table.sv",
    "rtl/itp_retire.sv",
    "rtl/itp_retire_queue.sv",
    "rtl/itp_dispatch.sv",
    "rtl/itp_apb_regs.sv",
    "rtl/itp_config_send.sv",
    "rtl/itp_config_receive.sv",
    "rtl/nikau_itp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nikau_itp_tb",
    "files": [
      "tb/models/fakeram7_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/nikau_itp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=apb",
      "+test=apb_reset",
      "+test=both_reset",
      "+test=conflict",
      "+test=core_reset",
      "+test=directed",
      "+test=hotset",
      "+test=loop",
      "+test=queue",
      "+test=tables",
      "+test=workload",
      "+test=disable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nikau_model.py",
  "macros": [
    "fakeram7_128x64",
    "itp_table"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/nikau_itp.sdc"
    ]
  },
  "goal": {
    "figure": "train_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "mfs_bank",
  "files": [
    "rtl/mfs_pkg.sv",
    "rtl/mfs_clock_gate.sv",
    "rtl/mfs_sram.sv",
    "rtl/mfs_bank_queue.sv",
    "rtl/mfs_bank_arbiter.sv",
    "rtl/mfs_bank_return.sv",
    "rtl/mfs_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mfs_tb",
    "files": [
      "rtl/mfs_reset_sync.sv",
      "rtl/mfs_scoreboard.sv",
      "rtl/mfs_port.sv",
      "rtl/mfs_broadcast.sv",
      "rtl/mfs_return.sv",
      "rtl/mfs_sideband.sv",
      "views/sensor/temp_voltage_sensor_model.sv",
      "rtl/mfs_top.sv",
      "tb/mfs_ref_pkg.sv",
      "tb/mfs_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency,messages,write_rate",
      "+test=stall_rules",
      "+test=commit_order,clear_stalled",
      "+test=return_hold,return_order",
      "+test=commit_clear",
      "+test=shared_column",
      "+test=reset_core,reset_sensor",
      "+test=random",
      "+test=commit_other_slot",
      "+test=commit_out_of_order",
      "+test=release_full_queue"
    ],
    "seconds": 40
  },
  "spec": "doc/interface.rst",
  "model": "tb/mfs_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mfs_bank/config.mk",
    "sdc": [
      "constraints/mfs_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

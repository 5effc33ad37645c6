{
  "top": "mfs_top",
  "files": [
    "rtl/mfs_pkg.sv",
    "rtl/mfs_clock_gate.sv",
    "rtl/mfs_reset_sync.sv",
    "rtl/mfs_sram.sv",
    "rtl/mfs_bank_queue.sv",
    "rtl/mfs_bank_arbiter.sv",
    "rtl/mfs_bank_return.sv",
    "rtl/mfs_bank.sv",
    "rtl/mfs_scoreboard.sv",
    "rtl/mfs_port.sv",
    "rtl/mfs_broadcast.sv",
    "rtl/mfs_return.sv",
    "rtl/mfs_sideband.sv",
    "rtl/temp_voltage_sensor.sv",
    "rtl/mfs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "sensor_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "sensor_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mfs_tb",
    "files": ["tb/mfs_ref_pkg.sv", "tb/mfs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency,messages,write_rate",
      "+test=stall_rules,ring_lookup",
      "+test=commit_order,clear_stalled",
      "+test=return_hold,return_order",
      "+test=commit_clear",
      "+test=shared_column",
      "+test=reset_core,reset_sensor",
      "+test=random",
      "+test=commit_other_slot",
      "+test=commit_out_of_order",
      "+test=release_full_queue"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mfs_ref_pkg.sv",
  "macros": ["fakeram_256x128", "temp_voltage_sensor", "mfs_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/mfs_top/config.mk", "sdc": ["constraints/mfs_top/func.sdc"]},
  "goal": {"figure": "bench_accesses_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

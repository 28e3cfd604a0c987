{
  "top": "trf_top",
  "files": [
    "rtl/trf_pkg.sv",
    "rtl/trf_sync.sv",
    "rtl/trf_reset_sync.sv",
    "rtl/trf_clock_gate.sv",
    "rtl/trf_ram64x64.sv",
    "rtl/trf_part.sv",
    "rtl/trf_op_queue.sv",
    "rtl/trf_rename.sv",
    "rtl/trf_cow_seq.sv",
    "rtl/trf_row_port.sv",
    "rtl/trf_reg_port.sv",
    "rtl/trf_sensor_if.sv",
    "rtl/trf_sensor.sv",
    "rtl/trf_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "sensor_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "sensor_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "trf_tb",
    "files": ["tb/trf_ref_model.sv", "tb/trf_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cow",
      "+test=zero_mask",
      "+test=conflict +seed=1",
      "+test=backpressure +seed=2",
      "+test=protocol",
      "+test=regs_sensor",
      "+test=reset_core +seed=3",
      "+test=reset_sensor +seed=4",
      "+test=reset_min +seed=5",
      "+test=models",
      "+test=bank_fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/trf_ref_model.sv",
  "macros": ["fakeregfile_64x64", "trf_sensor", "trf_part"],
  "platform": "asap7",
  "flow": {"config": "mk/top.mk", "sdc": ["constraints/trf_top_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

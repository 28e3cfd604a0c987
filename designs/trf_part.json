{
  "top": "trf_part",
  "files": [
    "rtl/trf_pkg.sv",
    "rtl/trf_clock_gate.sv",
    "rtl/trf_ram64x64.sv",
    "rtl/trf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "trf_tb",
    "files": [
      "rtl/trf_sync.sv",
      "rtl/trf_reset_sync.sv",
      "rtl/trf_op_queue.sv",
      "rtl/trf_rename.sv",
      "rtl/trf_cow_seq.sv",
      "rtl/trf_row_port.sv",
      "rtl/trf_reg_port.sv",
      "rtl/trf_sensor_if.sv",
      "rtl/trf_sensor.sv",
      "rtl/trf_top.sv",
      "tb/trf_ref_model.sv",
      "tb/trf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
      "+test=reset_min +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/trf_ref_model.sv",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "mk/part.mk", "sdc": ["constraints/trf_part_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

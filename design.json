{
  "top": "hinge_slice",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/stream_in.sv",
    "rtl/delay_line.sv",
    "rtl/lane_multiplier.sv",
    "rtl/conv_lane.sv",
    "rtl/output_reduce.sv",
    "rtl/refresh_ctrl.sv",
    "rtl/ring_if.sv",
    "rtl/config_fifo.sv",
    "rtl/config_regs.sv",
    "rtl/fading_gen.sv",
    "rtl/corr_unit.sv",
    "rtl/hinge_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "hinge_slice_tb",
    "files": ["tb/ring_monitor.sv", "tb/hinge_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases/bench"],
    "timescale": "1ns/100fs",
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=reset_sweep +verilator+rand+reset+2 +verilator+seed+11",
      "+test=delays",
      "+test=roots",
      "+test=seeds",
      "+test=gaps",
      "+test=saturation",
      "+test=hold",
      "+test=ring",
      "+test=biquad_limit",
      "+test=reset_valid"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hinge_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/hinge_slice_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

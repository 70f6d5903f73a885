{
  "top": "pcc",
  "files": [
    "rtl/pcc_pkg.sv",
    "rtl/pcc_clock_gate.sv",
    "rtl/pcc_reset_sync.sv",
    "rtl/pcc_core_reset.sv",
    "rtl/pcc_regfile_128x64.sv",
    "rtl/pcc_ram_64x256.sv",
    "rtl/pcc_ram_256x128.sv",
    "rtl/pcc_refbuf.sv",
    "rtl/pcc_rotator.sv",
    "rtl/pcc_filter.sv",
    "rtl/pcc_lockdet.sv",
    "rtl/pcc_echo.sv",
    "rtl/pcc_predictor.sv",
    "rtl/pcc_sequencer.sv",
    "rtl/pcc_axil.sv",
    "rtl/pcc_regs.sv",
    "rtl/pcc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.926,
      "target_ns": 0.926
    },
    {
      "port": "axi_clk",
      "period_ns": 1.852,
      "target_ns": 1.852
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_tb",
    "files": [
      "models/fakeregfile_128x64.v",
      "models/fakeram7_64x256.v",
      "models/fakeram_256x128.v",
      "tb/pcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ps/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ring",
      "+test=converge",
      "+test=gaps",
      "+test=queue",
      "+test=axi_reset",
      "+test=core_reset",
      "+test=resets",
      "+test=valid",
      "+test=regs",
      "+test=back_to_back",
      "+test=cold"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cancellation_db",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
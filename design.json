{
  "top": "ncs_top",
  "files": [
    "rtl/ncs_pkg.sv",
    "rtl/ncs_bank.sv",
    "rtl/ncs_bank_arbiter.sv",
    "rtl/ncs_bank_pipeline.sv",
    "rtl/ncs_bank_queue.sv",
    "rtl/ncs_bank_response.sv",
    "rtl/ncs_clock_gate.sv",
    "rtl/ncs_collect.sv",
    "rtl/ncs_edge_unit.sv",
    "rtl/ncs_reg_block.sv",
    "rtl/ncs_reg_core.sv",
    "rtl/ncs_reset_ctrl.sv",
    "rtl/ncs_reset_pipe.sv",
    "rtl/ncs_return_arbiter.sv",
    "rtl/ncs_return_station.sv",
    "rtl/ncs_sram_ctx.sv",
    "rtl/ncs_sram_line.sv",
    "rtl/ncs_sync.sv",
    "rtl/ncs_tile_port.sv",
    "rtl/ncs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncs_tb",
    "files": [
      "tb/ncs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=rmw",
      "+test=frame",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=starve +then=gaps",
      "+test=edge",
      "+test=credits",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ncs_model.py",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "sim/fakeram7_128x64.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "sim/fakeram_256x128.v"
    },
    {
      "name": "ncs_bank",
      "model": "rtl/ncs_bank.sv"
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

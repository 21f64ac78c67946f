{
  "top": "rast_top",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_back.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_feeder.sv",
    "rtl/rast_front.sv",
    "rtl/rast_lane.sv",
    "rtl/rast_list_buffer.sv",
    "rtl/rast_pixel_out.sv",
    "rtl/rast_regs.sv",
    "rtl/rast_regs_apb.sv",
    "rtl/rast_regs_core.sv",
    "rtl/rast_reset.sv",
    "rtl/rast_resolve.sv",
    "rtl/rast_splat_input.sv",
    "rtl/rast_sram_256x128.sv",
    "rtl/rast_sync.sv",
    "rtl/rast_term_decode.sv",
    "rtl/rast_term_lanes.sv",
    "rtl/rast_tile.sv",
    "rtl/rast_top.sv",
    "rtl/rast_weight.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rast_tb",
    "files": [
      "model/rast_model.sv",
      "tb/rast_gate_pkg.sv",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=chunks +seed=1",
      "+test=edge +seed=1",
      "+test=backpressure +seed=1",
      "+test=config +seed=1",
      "+test=order +seed=1",
      "+test=apb +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1",
      "+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_access +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rast_model.sv",
  "macros": [
    "fakeram_256x128",
    "rast_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rast_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_splat",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

{
  "top": "rast_tile",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.69, "target_ns": 0.69}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rast_tb",
    "files": ["model/rast_model.sv", "tb/rast_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_w0",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/rast_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rast_tile.func.sdc", "constraints/rast_tile.shift.sdc"]},
  "goal": {"figure": "bench_cycles_per_splat", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

{
  "top": "svr_slice",
  "files": [
    "rtl/svr_pkg.sv",
    "rtl/svr_clock_gate.sv",
    "rtl/svr_reset_sync.sv",
    "rtl/svr_bank_ram.sv",
    "rtl/svr_vector_ram.sv",
    "rtl/svr_slice_*.sv",
    "rtl/svr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "svr_tb",
    "instance": "dut.u_slice0",
    "files": ["rtl/svr_top_*.sv", "rtl/svr_top.sv", "tb/models/*.sv", "tb/svr_tb_pkg.sv", "tb/svr_tb.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=rows",
      "+test=commit",
      "+test=reorder",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=both_resets",
      "+test=phase",
      "+test=copy",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svr_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/slice_func.sdc"]},
  "goal": {"figure": "macro_area_um2", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

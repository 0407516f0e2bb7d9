{
  "top": "svr_slice",
  "files": [
    "build/eco2/a/src/rtl/svr_pkg.sv",
    "build/eco2/a/src/rtl/svr_clock_gate.sv",
    "build/eco2/a/src/rtl/svr_reset_sync.sv",
    "build/eco2/a/src/rtl/svr_bank_ram.sv",
    "build/eco2/a/src/rtl/svr_vector_ram.sv",
    "build/eco2/a/src/rtl/svr_slice_*.sv",
    "build/eco2/a/src/rtl/svr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "svr_tb",
    "instance": "dut.u_slice0",
    "files": [
      "build/eco2/a/src/rtl/svr_top_*.sv",
      "build/eco2/a/src/rtl/svr_top.sv",
      "build/eco2/a/src/tb/models/*.sv",
      "build/eco2/a/src/tb/svr_tb_pkg.sv",
      "build/eco2/a/src/tb/svr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +load_errors=lengths",
      "+test=stall +load_errors=held",
      "+test=rows +load_errors=neighbours",
      "+test=commit +load_errors=overruns",
      "+test=reorder",
      "+test=core_reset +load_errors=core_reset,continuation",
      "+test=reg_reset +load_errors=reg_reset",
      "+test=both_resets +load_errors=reset_sweep",
      "+test=phase +load_errors=edges,back_to_back",
      "+test=copy +load_errors=row_counts,long_batches",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/svr_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "macro_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}

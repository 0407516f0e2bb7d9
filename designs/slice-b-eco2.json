{
  "top": "svr_slice",
  "files": [
    "build/eco2/b/src/rtl/svr_pkg.sv",
    "build/eco2/b/src/rtl/svr_clock_gate.sv",
    "build/eco2/b/src/rtl/svr_reset_sync.sv",
    "build/eco2/b/src/rtl/svr_bank_ram.sv",
    "build/eco2/b/src/rtl/svr_vector_ram.sv",
    "build/eco2/b/src/rtl/svr_slice_*.sv",
    "build/eco2/b/src/rtl/svr_slice.sv"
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
      "build/eco2/b/src/rtl/svr_top_*.sv",
      "build/eco2/b/src/rtl/svr_top.sv",
      "build/eco2/b/src/tb/models/*.sv",
      "build/eco2/b/src/tb/svr_tb_pkg.sv",
      "build/eco2/b/src/tb/svr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +load_errors=lengths",
      "+test=stall,rows +load_errors=neighbours,held",
      "+test=commit,phase +load_errors=edges,back_to_back",
      "+test=reorder",
      "+test=copy,core_reset,reg_reset,both_resets +load_errors=reset_sweep",
      "+test=random,inlist_both_resets +seed=1",
      "+test=random,inlist_both_resets +seed=2",
      "+test=inlist,a_program +load_errors=overruns",
      "+test=inlist_reorder,entry_reset +load_errors=row_counts,long_batches",
      "+test=inlist_commit,code_write_reset,code_commit_reset +load_errors=reg_reset",
      "+test=inlist_reset",
      "+test=workload_inlist +load_errors=core_reset,continuation"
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

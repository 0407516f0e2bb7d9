# Stepping B of the top level with ECO 1, on the released layout, with the changed slices
include = ["signoff/top-a.power.toml"]

[files]
synth = "build/eco1/b/top/synth/svr_top.v"
def = "build/eco1/b/top/final.def"
gds = "build/eco1/b/top/final.gds"

[[macro]]
name = "svr_slice"
lef = "build/eco1/b/slice/abstract/svr_slice.lef"
gds = "build/eco1/b/slice/final.gds"
lib = { slow = "build/eco1/b/slice/abstract/svr_slice_ss.lib", typical = "build/eco1/b/slice/abstract/svr_slice_tt.lib", fast = "build/eco1/b/slice/abstract/svr_slice_ff.lib" }
report = "build/signoff/slice-b-eco1/report.json"

[frozen]
start = "build/b/top/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_load_errors.*"]
reason = "the 26 flops of the load error unit join existing clk leaves; no other sink, cell or place of either clock tree changes"

# The change adds cells in fill sites and nothing else.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"

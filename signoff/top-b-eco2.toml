# Stepping B of the top level at revision 1: ECO 1's layout on the released
# top, with ECO 2's slices
include = ["signoff/top-a.power.toml"]

[files]
synth = "build/eco1/b/top/synth/svr_top.v"
def = "build/eco2/b/top/final.def"
gds = "build/eco2/b/top/final.gds"

[[macro]]
name = "svr_slice"
lef = "build/eco2/b/slice/abstract/svr_slice.lef"
gds = "build/eco2/b/slice/final.gds"
lib = { slow = "build/eco2/b/slice/abstract/svr_slice_ss.lib", typical = "build/eco2/b/slice/abstract/svr_slice_tt.lib", fast = "build/eco2/b/slice/abstract/svr_slice_ff.lib" }
report = "build/signoff/slice-b-eco2/report.json"

# ECO 2 leaves the top's layout as ECO 1 made it, so the frozen check is
# ECO 1's, against the released top.
[frozen]
start = "build/b/top/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_load_errors.*"]
reason = "the 26 flops of ECO 1's load error unit join existing clk leaves; no other sink, cell or place of either clock tree changes"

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

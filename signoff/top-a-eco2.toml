# Stepping A of the top level at revision 1, ECO 1's layout with ECO 2's slices
include = ["signoff/top-a.power.toml"]

[files]
synth = "build/eco1/a/top/synth/svr_top.v"
def = "build/eco2/a/top/final.def"
gds = "build/eco2/a/top/final.gds"

[[macro]]
name = "svr_slice"
lef = "build/eco2/a/slice/abstract/svr_slice.lef"
gds = "build/eco2/a/slice/final.gds"
lib = { slow = "build/eco2/a/slice/abstract/svr_slice_ss.lib", typical = "build/eco2/a/slice/abstract/svr_slice_tt.lib", fast = "build/eco2/a/slice/abstract/svr_slice_ff.lib" }
report = "build/signoff/slice-a-eco2/report.json"

[frozen]
start = "build/eco1/a/top/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# The top's own layout does not change.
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
max = 0

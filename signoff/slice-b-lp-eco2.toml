# B-LP's slice with ECO 2, on B-LP's final layout
include = ["signoff/slice.limits.toml", "signoff/slice-common.toml"]
name = "slice-b-lp-eco2"
design = "designs/slice-b-lp-eco2.json"

[files]
synth = "build/eco2/lp/slice/synth/svr_slice.v"
def = "build/eco2/lp/slice/final.def"
gds = "build/eco2/lp/slice/final.gds"

[frozen]
start = "build/lp/slice/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_loader.full_q*"]
reason = "the load writer's full flag joins the gated clock net of the beat count; no other sink, cell or place of the clock tree changes"

# 10% below release 1.3's slice-b-eco1 (55.9 mW) on the same workload
[[goal]]
figure = "power_mw"
max = 50.3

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
max = 30

[[goal]]
figure = "nets_rerouted"

# Stepping B of the slice at revision 1 with ECO 2, on ECO 1's final layout
[files]
synth = "build/eco2/b/slice/synth/svr_slice.v"
def = "build/eco2/b/slice/final.def"
gds = "build/eco2/b/slice/final.gds"

[frozen]
start = "build/eco1/b/slice/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_loader.full_q*"]
reason = "the load writer's full flag joins the gated clock net of the beat count; no other sink, cell or place of the clock tree changes"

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

# Stepping B of the slice with ECO 1, on the released slice's final layout (run B-s2)
[files]
synth = "build/eco1/b/slice/synth/svr_slice.v"
def = "build/eco1/b/slice/final.def"
gds = "build/eco1/b/slice/final.gds"

[frozen]
start = "build/b/slice/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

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
max = 60

[[goal]]
figure = "nets_rerouted"

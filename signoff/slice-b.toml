# Stepping B of the slice, built from the patched copy in A's outline and pins
[files]
synth = "build/b/slice/synth/svr_slice.v"
def = "build/b/slice/final.def"
gds = "build/b/slice/final.gds"

[frozen]
start = "build/slice/final.def"
keep = ["pins", "pin_order", "outline"]

# Stepping A of the slice
[files]
synth = "build/slice/synth/svr_slice.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"

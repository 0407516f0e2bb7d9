# Stepping A of the top level with ECO 1, on the released layout and slices
include = ["signoff/top-a.power.toml"]

[files]
synth = "build/eco1/a/top/synth/svr_top.v"
def = "build/eco1/a/top/final.def"
gds = "build/eco1/a/top/final.gds"

[[macro]]
name = "svr_slice"
lef = "build/slice/abstract/svr_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "build/slice/abstract/svr_slice_ss.lib", typical = "build/slice/abstract/svr_slice_tt.lib", fast = "build/slice/abstract/svr_slice_ff.lib" }

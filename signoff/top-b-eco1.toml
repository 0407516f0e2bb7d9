# Stepping B of the top level with ECO 1, on the released layout and slices
include = ["signoff/top-a.power.toml"]

[files]
synth = "build/eco1/b/top/synth/svr_top.v"
def = "build/eco1/b/top/final.def"
gds = "build/eco1/b/top/final.gds"

[[macro]]
name = "svr_slice"
lef = "build/b/slice/abstract/svr_slice.lef"
gds = "build/b/slice/final.gds"
lib = { slow = "build/b/slice/abstract/svr_slice_ss.lib", typical = "build/b/slice/abstract/svr_slice_tt.lib", fast = "build/b/slice/abstract/svr_slice_ff.lib" }

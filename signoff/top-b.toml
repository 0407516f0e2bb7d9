# Stepping B of the top level, on stepping B's slice, in A's outline and pins
# with A's bumps
include = ["signoff/top-a.power.toml"]

[files]
synth = "build/b/top/synth/svr_top.v"
def = "build/b/top/final.def"
gds = "build/b/top/final.gds"

[[macro]]
name = "svr_slice"
lef = "build/b/slice/abstract/svr_slice.lef"
gds = "build/b/slice/final.gds"
lib = { slow = "build/b/slice/abstract/svr_slice_ss.lib", typical = "build/b/slice/abstract/svr_slice_tt.lib", fast = "build/b/slice/abstract/svr_slice_ff.lib" }

[frozen]
start = "build/top/final.def"
keep = ["pins", "pin_order", "outline"]

# An IN-list pass issues as fast as a range pass.
[[goal]]
figure = "inlist_pass_throughput"
value = "bench_inlist_pass_cycles * bench_lanes"
max = 1031

# Low-power build of stepping B at revision 1: the top laid out from its RTL
# on the low-power slice, in A's outline and pins with A's bumps
include = ["signoff/top.limits.toml", "signoff/top-common.toml", "signoff/top-a.power.toml"]
name = "top-b-lp"
design = "designs/top-b-lp.json"

[files]
synth = "build/lp/top/synth/svr_top.v"
def = "build/lp/top/final.def"
gds = "build/lp/top/final.gds"

[[macro]]
name = "svr_slice"
lef = "build/lp/slice/abstract/svr_slice.lef"
gds = "build/lp/slice/final.gds"
lib = { slow = "build/lp/slice/abstract/svr_slice_ss.lib", typical = "build/lp/slice/abstract/svr_slice_tt.lib", fast = "build/lp/slice/abstract/svr_slice_ff.lib" }
report = "build/signoff/slice-b-lp/report.json"

[frozen]
start = "build/top/final.def"
keep = ["pins", "pin_order", "outline"]

# An IN-list pass issues as fast as a range pass.
[[goal]]
figure = "inlist_pass_throughput"
value = "bench_inlist_pass_cycles * bench_lanes"
max = 1031

# 10% below release 1.3's top-b-eco1 (465.3 mW) on the same workload
[[goal]]
figure = "power_mw"
max = 418.8

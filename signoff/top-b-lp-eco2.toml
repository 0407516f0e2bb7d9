# B-LP's top level, its layout with ECO 2's slice
include = ["signoff/top.limits.toml", "signoff/top-common.toml", "signoff/top-a.power.toml"]
name = "top-b-lp-eco2"
design = "designs/top-b-lp-eco2.json"

[files]
synth = "build/lp/top/synth/svr_top.v"
def = "build/eco2/lp/top/final.def"
gds = "build/eco2/lp/top/final.gds"

[[macro]]
name = "svr_slice"
lef = "build/eco2/lp/slice/abstract/svr_slice.lef"
gds = "build/eco2/lp/slice/final.gds"
lib = { slow = "build/eco2/lp/slice/abstract/svr_slice_ss.lib", typical = "build/eco2/lp/slice/abstract/svr_slice_tt.lib", fast = "build/eco2/lp/slice/abstract/svr_slice_ff.lib" }
report = "build/signoff/slice-b-lp-eco2/report.json"

# ECO 2 leaves the top's layout as B-LP laid it out, so the frozen check is
# B-LP's, against A's final top.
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

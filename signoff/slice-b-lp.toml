# Low-power build of stepping B at revision 1: the slice laid out from its RTL
# with the memory clock gates, in A's outline and pins
include = ["signoff/slice.limits.toml", "signoff/slice-common.toml"]
name = "slice-b-lp"
design = "designs/slice-b-lp.json"

[files]
synth = "build/lp/slice/synth/svr_slice.v"
def = "build/lp/slice/final.def"
gds = "build/lp/slice/final.gds"

[frozen]
start = "build/slice/final.def"
keep = ["pins", "pin_order", "outline"]

# 10% below release 1.3's slice-b-eco1 (55.9 mW) on the same workload
[[goal]]
figure = "power_mw"
max = 50.3

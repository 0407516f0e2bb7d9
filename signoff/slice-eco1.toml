# Slice with ECO 1, either stepping (-D stepping=b)
include = ["signoff/slice.limits.toml", "signoff/slice-common.toml", "signoff/slice-$stepping-eco1.toml"]
name = "slice-$stepping-eco1"
design = "designs/slice-$stepping-eco1.json"

[vars]
stepping = "a"

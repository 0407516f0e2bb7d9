# Slice partition, either stepping (-D stepping=b)
include = ["signoff/slice.limits.toml", "signoff/slice-common.toml", "signoff/slice-$stepping.toml"]
name = "slice-$stepping"
design = "designs/slice-$stepping.json"

[vars]
stepping = "a"

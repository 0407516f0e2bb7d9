# Slice at revision 1 with ECO 2, either stepping (-D stepping=b)
include = ["signoff/slice.limits.toml", "signoff/slice-common.toml", "signoff/slice-$stepping-eco2.toml"]
name = "slice-$stepping-eco2"
design = "designs/slice-$stepping-eco2.json"

[vars]
stepping = "a"

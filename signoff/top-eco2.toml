# Top level at revision 1 with ECO 2's slices, either stepping (-D stepping=b)
include = ["signoff/top.limits.toml", "signoff/top-common.toml", "signoff/top-$stepping-eco2.toml"]
name = "top-$stepping-eco2"
design = "designs/top-$stepping-eco2.json"

[vars]
stepping = "a"

# Top level with ECO 1, either stepping (-D stepping=b)
include = ["signoff/top.limits.toml", "signoff/top-common.toml", "signoff/top-$stepping-eco1.toml"]
name = "top-$stepping-eco1"
design = "designs/top-$stepping-eco1.json"

[vars]
stepping = "a"

# Top level, either stepping (-D stepping=b)
include = ["signoff/top.limits.toml", "signoff/top-common.toml", "signoff/top-$stepping.toml"]
name = "top-$stepping"
design = "designs/top-$stepping.json"

[vars]
stepping = "a"

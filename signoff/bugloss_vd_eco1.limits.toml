# ECO 1 on release 1.0 is held to the released block's limits
include = "signoff/bugloss_vd.limits.toml"

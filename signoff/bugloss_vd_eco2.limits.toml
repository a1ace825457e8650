# the metal-only ECO on release 2.0 is held to the released block's limits
include = "signoff/bugloss_vd.limits.toml"

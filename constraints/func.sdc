set vd_mode func
source constraints/bugloss_vd.sdc

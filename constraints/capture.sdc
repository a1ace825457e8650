set vd_mode capture
source constraints/bugloss_vd.sdc

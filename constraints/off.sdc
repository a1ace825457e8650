set vd_mode off
source constraints/bugloss_vd.sdc

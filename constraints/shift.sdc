set vd_mode shift
source constraints/bugloss_vd.sdc

# fill every row: decaps first, then plain fill; fill in the switched region goes on VDD_SW
filler_placement {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
source flow/supplies.tcl
connect_supplies
check_supplies

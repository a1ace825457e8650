# fill every row with cells of the neighbours' threshold flavour: decaps first, then plain fill;
# fill in the switched region goes on VDD_SW
set fill_cells {}
foreach vt {R L SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_${vt}
  }
}
filler_placement $fill_cells
source flow/supplies.tcl
connect_supplies
check_supplies

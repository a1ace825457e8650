# written by: python3 flow/bumps.py --def build/pnr/1_floorplan.def --toml signoff/bugloss_vd.point_bumps.toml --feed point
# each bump feeds its rail at one point, its centre, whatever the pad
[power]
sources.VDD = [
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 175.000],
]
sources.VDD_SW = [
  ["M9", 75.000, 25.000],
  ["M9", 75.000, 125.000],
  ["M9", 125.000, 75.000],
  ["M9", 125.000, 175.000],
  ["M9", 175.000, 25.000],
  ["M9", 175.000, 125.000],
  ["M9", 225.000, 75.000],
  ["M9", 225.000, 175.000],
  ["M9", 275.000, 25.000],
  ["M9", 275.000, 125.000],
  ["M9", 325.000, 75.000],
  ["M9", 325.000, 175.000],
  ["M9", 375.000, 25.000],
  ["M9", 375.000, 125.000],
  ["M9", 425.000, 75.000],
  ["M9", 425.000, 175.000],
  ["M9", 475.000, 25.000],
  ["M9", 475.000, 125.000],
  ["M9", 525.000, 75.000],
  ["M9", 525.000, 175.000],
  ["M9", 575.000, 25.000],
  ["M9", 575.000, 125.000],
]
sources.VSS = [
  ["M9", 25.000, 25.000],
  ["M9", 25.000, 125.000],
  ["M9", 75.000, 75.000],
  ["M9", 75.000, 175.000],
  ["M9", 125.000, 25.000],
  ["M9", 125.000, 125.000],
  ["M9", 175.000, 75.000],
  ["M9", 175.000, 175.000],
  ["M9", 225.000, 25.000],
  ["M9", 225.000, 125.000],
  ["M9", 275.000, 75.000],
  ["M9", 275.000, 175.000],
  ["M9", 325.000, 25.000],
  ["M9", 325.000, 125.000],
  ["M9", 375.000, 75.000],
  ["M9", 375.000, 175.000],
  ["M9", 425.000, 25.000],
  ["M9", 425.000, 125.000],
  ["M9", 475.000, 75.000],
  ["M9", 475.000, 175.000],
  ["M9", 525.000, 25.000],
  ["M9", 525.000, 125.000],
  ["M9", 575.000, 75.000],
  ["M9", 575.000, 175.000],
]

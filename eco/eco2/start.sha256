# the start of the ECO, written by scripts/check_start.py --write from the build of that start
def 745e088f13116204accb806d54ac92a5e45829094af8ff1c86e3f9521aca88e6 6_eco.def
gds_base_layers e50eba8692289cb203257bb20d595bfb896955681bb5a2704cf69ffbe2e54512 bugloss_vd.gds

# layout picture of a saved stage: DEF in, PNG out (runs in the GUI offscreen)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)
gui::show "source flow/picture_view.tcl" false

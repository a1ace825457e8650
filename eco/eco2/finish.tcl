source flow/setup.tcl
read_def $build/6_eco_spliced.def
save_stage 6_eco

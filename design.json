{
 "top": "bugloss_vd",
 "files": [
  "rtl/vd_pkg.sv",
  "rtl/bugloss_vd.sv",
  "rtl/vd_acs_array.sv",
  "rtl/vd_acs_slice.sv",
  "rtl/vd_acs_unit.sv",
  "rtl/vd_aon.sv",
  "rtl/vd_apb_regs.sv",
  "rtl/vd_best.sv",
  "rtl/vd_bm.sv",
  "rtl/vd_clamp.sv",
  "rtl/vd_clamp_east.sv",
  "rtl/vd_clamp_hold.sv",
  "rtl/vd_clamp_west.sv",
  "rtl/vd_clk_gate.sv",
  "rtl/vd_core.sv",
  "rtl/vd_dec_bank.sv",
  "rtl/vd_dec_mem.sv",
  "rtl/vd_out_pack.sv",
  "rtl/vd_pm_mem.sv",
  "rtl/vd_power_ctrl.sv",
  "rtl/vd_power_seq.sv",
  "rtl/vd_reset_sync.sv",
  "rtl/vd_sram_256x256.sv",
  "rtl/vd_step_ctrl.sv",
  "rtl/vd_sym_fifo.sv",
  "rtl/vd_sync.sv",
  "rtl/vd_test_mux.sv",
  "rtl/vd_traceback.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.6666,
   "target_ns": 0.6666
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bugloss_vd_tb",
  "files": [
   "tb/models/fakeram7_256x256.sv",
   "tb/bugloss_vd_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=peak",
   "+test=backpressure +seed=1",
   "+test=signed +seed=2",
   "+test=slow",
   "+test=rst_reset",
   "+test=preset_reset",
   "+test=apb",
   "+test=powercycle",
   "+test=pwrack",
   "+test=ties",
   "+test=testmode"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/vd_model.py",
 "macros": [
  "fakeram7_256x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "decoded_mbps",
  "claimed": 5.51
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Folded ACS architecture for long-constraint Viterbi decoders"
  ]
 }
}
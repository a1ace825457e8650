# release 2.2, the delivered block: release 2.1 with the restart and assertion-reset patch, as an
# ECO on release 2.1's routed database, with the patched sources in build/eco3/src. The drop
# analysis feeds each bump over its pad's stripes; -D feed=point_bumps feeds it at its centre
# only, the conservative figure.
include = ["signoff/bugloss_vd.limits.toml", "signoff/bugloss_vd.$feed.toml"]
design = "$build/eco3/design.json"
patience = 3

[vars]
feed = "bumps"
build = "build"

[files]
synth = "$build/eco3/synth/bugloss_vd.synth.v"
def = "$build/eco3/pnr/6_eco.def"
gds = "$build/eco3/pnr/bugloss_vd.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "off"
sdc = ["constraints/off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# the tester holds scan_in steady outside the shift mode, so its functional budget is a
# nominal 100 ps after the clock; the shift mode keeps the specification's 4.5 ns on every port
[[timing.port]]
name = ["scan_in"]
modes = ["func", "off"]
input_ns = [0.0, 0.1]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[allow]]
what = "unread_input"
names = ["pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "every register is at most 15 bits wide, and writes ignore the upper data bits"

[[allow]]
what = "constant_output"
names = ["prdata[15]", "prdata[16]", "prdata[17]", "prdata[18]", "prdata[19]", "prdata[20]", "prdata[21]", "prdata[22]", "prdata[23]", "prdata[24]", "prdata[25]", "prdata[26]", "prdata[27]", "prdata[28]", "prdata[29]", "prdata[30]", "prdata[31]"]
reason = "every register is at most 15 bits wide, and reads return 0 in the upper data bits"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the chains by location; the RTL has the scan ports but no chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through two-stage synchronizers in vd_aon"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["off"]
reason = "off holds the core clock gate's enable and every clamp enable by case analysis, which hides the synchronizers' structure from the search; the same netlist is checked under the reset scheme in func"

[[crossing]]
scheme = "synchroniser"
from = ["pwr_ack"]
reason = "the board drives pwr_ack with no relation to pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon/u_power_seq.seq_power*", "u_aon/u_power_seq.seq_run*"]
reason = "sequencer levels into the clk-side power control"

[[crossing]]
scheme = "synchroniser"
from = ["u_aon/u_power_ctrl.core_on*", "u_aon/u_power_ctrl.core_off*"]
reason = "power-control levels back to the sequencer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core/*"]
to = ["u_aon/u_apb_regs.u_sync_halted*", "u_aon/u_apb_regs.u_sync_decoding*"]
gated_by = ["u_aon/u_power_ctrl.isolation_open"]
reason = "core status levels into the APB status register, each through its isolation clamp, whose enable changes only while the core holds that status steady, so the clamp output changes once"

[[crossing]]
scheme = "other"
from = ["u_aon/u_power_ctrl.isolation_open"]
to = ["u_aon/u_apb_regs.u_sync_halted*", "u_aon/u_apb_regs.u_sync_decoding*"]
reason = "the isolation enable reaches the status synchronizers only through the clamps of the two status bits, and changes only while the core holds those bits steady, so each clamp output changes once per event"

[[crossing]]
scheme = "qualified"
from = ["u_aon/u_apb_regs.poly*", "u_aon/u_apb_regs.sym_signed*", "spare_west_*_flop_1"]
modes = ["func", "off"]
reason = "the polynomials, SYM_SIGNED and CODE_INV, whose bits stand in the west strip's pclk spare flops since release 2.1, change only in OFF, while the core clock is stopped by a gate whose enable follows the synchronized sequencer levels, or when presetn resets them, which also aborts the core"

[[crossing]]
scheme = "other"
from = ["u_aon/u_apb_regs.poly*", "u_aon/u_apb_regs.sym_signed*", "spare_west_*_flop_1"]
modes = ["capture"]
reason = "test_mode holds the core clock gate open in the capture mode, and the tester pulses one clock in each capture cycle, so the polynomials, SYM_SIGNED and CODE_INV, which only pclk writes, stand still at every clk capture edge"

# power and drop at the specification's peak workload, noisy symbols at full rate, which
# draws more than the moderate workload run
[power]
workload = "test=peak"

# the ECO starts from release 2.1's routed layout; it adds the new cones' cells beside the power
# controller and removes the 24 gates of the old cones that nothing else reads
[frozen]
start = "$build/eco2/pnr/6_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer12401", "u_aon._0414_", "u_aon._0415_", "u_aon._0596_", "u_aon._0597_",
          "u_aon._0598_", "u_aon._0711_", "u_aon._0722_", "u_aon._0723_", "u_aon._0724_",
          "u_aon._0725_", "u_aon._0726_", "u_aon._0727_", "u_aon._0728_", "u_aon._0729_",
          "u_aon._0730_", "u_aon._0731_", "u_aon._0769_", "u_aon._0771_", "u_aon._0772_",
          "u_aon.rebuffer12707", "u_aon.rebuffer12794", "u_aon.rebuffer12809",
          "u_aon.rebuffer13519"]
reason = "the power controller's new cones replace its old ones, and the removed cells are the old cones' gates and repeaters; every other cell stands where release 2.1 placed it"

# the ECO's own bounds: 48 gates of the new cones, 11 buffers on the nets that they read, 4
# cells of the gated OPEN-to-ON term, 24 gates of the old cones removed; the 99 nets whose pins
# change are routed again, and the 24 output nets of the removed gates go
[[goal]]
figure = "cells_added"
max = 63

[[goal]]
figure = "cells_removed"
max = 24

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 123

# faults in the CODE_INV logic and in the two mends of the restart and the assertion resets, each
# planted in the patched sources of the copy's build
[[fault]]
name = "lanes_swapped"
build = "sh -c 'patch -p1 -s -d build/eco3/src < tests/cases/eco2_faults/lanes_swapped.patch'"
fails = "bench"

[[fault]]
name = "written_outside_off"
build = "sh -c 'patch -p1 -s -d build/eco3/src < tests/cases/eco2_faults/written_outside_off.patch'"
fails = "bench"

[[fault]]
name = "not_reset_by_presetn"
build = "sh -c 'patch -p1 -s -d build/eco3/src < tests/cases/eco2_faults/not_reset_by_presetn.patch'"
fails = "bench"

[[fault]]
name = "readback_missing"
build = "sh -c 'patch -p1 -s -d build/eco3/src < tests/cases/eco2_faults/readback_missing.patch'"
fails = "bench"

[[fault]]
name = "restart_runs_on"
build = "sh -c 'patch -p1 -s -d build/eco3/src < tests/cases/eco3_faults/restart_runs_on.patch'"
fails = "bench"

[[fault]]
name = "assertions_on_unit_reset"
build = "sh -c 'patch -p1 -s -d build/eco3/src < tests/cases/eco3_faults/assertions_on_unit_reset.patch'"
fails = "bench"

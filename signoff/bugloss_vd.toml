# the drop analysis feeds each bump over its pad's stripes; -D feed=point_bumps feeds it at its
# centre only, the conservative figure
include = ["signoff/bugloss_vd.limits.toml", "signoff/bugloss_vd.$feed.toml"]
design = "design.json"
patience = 3

[vars]
feed = "bumps"
build = "build"

[files]
synth = "$build/synth/bugloss_vd.synth.v"
def = "$build/pnr/6_eco.def"
gds = "$build/pnr/bugloss_vd.gds"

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
from = ["u_aon/u_apb_regs.poly*", "u_aon/u_apb_regs.sym_signed*"]
modes = ["func", "off"]
reason = "the polynomials and SYM_SIGNED change only in OFF, while the core clock is stopped by a gate whose enable follows the synchronized sequencer levels, or when presetn resets them, which also aborts the core"

[[crossing]]
scheme = "other"
from = ["u_aon/u_apb_regs.poly*", "u_aon/u_apb_regs.sym_signed*"]
modes = ["capture"]
reason = "test_mode holds the core clock gate open in the capture mode, and the tester pulses one clock in each capture cycle, so the polynomials and SYM_SIGNED, which only pclk writes, stand still at every clk capture edge"

# power and drop at the specification's peak workload, noisy symbols at full rate, which
# draws more than the moderate workload run
[power]
workload = "test=peak"

# the block stays footprint-compatible with release 1.1, whose floorplan is built from its
# own commit (make release-floorplan)
[frozen]
start = "$build/release_1.1/pnr/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip takes either grade, 1.35 GHz or 1.5 GHz, in the same place and with the same wiring"

# faults in the CONFIG register and the symbol conversion, where the mutants' draw falls on none
[[fault]]
name = "config_write_any_state"
patch = "tests/cases/faults/config_write_any_state.patch"
fails = "bench"

[[fault]]
name = "no_conversion"
patch = "tests/cases/faults/no_conversion.patch"
fails = "bench"

[[fault]]
name = "cleared_at_power_down"
patch = "tests/cases/faults/cleared_at_power_down.patch"
fails = "bench"

[[fault]]
name = "refused_last_off_cycle"
patch = "tests/cases/faults/refused_last_off_cycle.patch"
fails = "bench"

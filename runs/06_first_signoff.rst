First full sign-off run
=======================

Run: ``signoff run signoff/bugloss_vd.toml`` on the first routed layout
(commit cec520d: clock tree with useful skew, route with 0 router markers,
+1.5 ps setup and +6.5 ps hold on global-route parasitics). Verdict SIGNOFF
FAIL, 20 checks passed (among them bench, coverage, mutants, gatesim, lvs,
routing, grid, macros, power, ir, sdc, constrained, exceptions), 8 failed.

::

  FAIL  structure    fail drivers: 1 nets with drivers that can fight ...: scan_out[14]
  FAIL  rtl          fail outputs: 17 of 45 outputs differ from the RTL: prdata[15], prdata[16] ...
  FAIL  crossings    u_aon.u_power_ctrl.handshake_open_east (clk) to prdata[31] (pclk) ...
  FAIL  electrical   slew/func/SS: 133 pins over; worst u_aon/_0568_/A 1.165 ns (at most 0.32),
                     u_core/u_dec.g_bank[17].u_bank.select_low[0]$_DFF_P_/SE 1.044 ns
                     port_buffers: 72 ports meet logic with no buffer or pad between
  FAIL  slack        setup/func/SS: -0.003365 ns, ...g_bank[18]...rd_out[1] to ...read_bit
                     hold/off/FF: -0.005169 ns, scan_in[14] to u_aon/u_power_ctrl.core_on/SI
                     removal/shift/SS: -0.063568 ns, rst_n to u_aon/u_clk_reset_sync.stage1/RESETN
  FAIL  clocks       port_skew/func/SS/clk: 0.042923 ns (at most 0.037035),
                     u_core/u_dec.g_bank[10].u_bank.select_high[4]$_DFF_P_/CLK
  FAIL  drc          rule/M9.W.5: 46 of 'Max. width of M9 : 2000nm' at (125.00, 125.00) ...
  PASS  ir           (VDD 2.31%, VDD_SW 1.16%, VSS 1.92% of 0.7 V, from the pin voltages)
  PASS  power        123.1 mW

Diagnosis and fixes:

* One fault gave the structure, rtl, equiv and crossing misses: moving
  ``scan_out[14]`` to the end of its chain left the RTL's tie net with the
  port's name, and that net also held 17 constant ``prdata`` bits. A netlist
  written from the layout joined the two. The stitch now renames the old net.
* The bump straps on M9 were up to 48 um wide; the deck allows 2 um. They are
  now 1.9 um stripes 1 um apart, one centred on each bump.
* The ports had no buffers, and ``scan_en``, held by case analysis, was left
  unrepaired (1.04 ns slew at the scan inputs). Ports now get buffers, and
  repair works on case-held nets.
* The east handshake enable went back to the west strip for its OR with
  ``test_mode`` (the 1.165 ns slew); the OR now stands in the east clamp bank
  (RTL, after freeze, for this report).
* In ``shift`` the resets reach the synchronizers' clears with no minimum delay
  and missed removal by 64 ps; four buffers now delay them there.
* A scan chain began on a flop behind a decision bank's clock gate, which made
  it a port register 43 ps from the mean arrival; chains now begin and end on
  flops of the main tree.
* The reset scheme failed only in ``off``, where case analysis on the clamp
  enables and the core clock gate hides the synchronizers' structure; it is
  judged in ``func`` and taken on its reason in ``off``. The status bits'
  synchronizers name the isolation enable that gates them, and ``pwdata``
  bits 31 to 15, which no register holds, are listed as unread.

The first trial of these fixes pulled cells of the always-on netlist into the
switched region: the rule that gave a new cell its driver's domain was also
applied to the netlist's own cells. It now applies to cells the tools added
(source TIMING) only, and the supply check fails on any netlist cell outside
the domain of its hierarchy.

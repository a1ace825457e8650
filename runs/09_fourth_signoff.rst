Fourth full sign-off run and the last layout
============================================

Run 9: ``signoff run signoff/bugloss_vd.toml -j 8 --record`` on the layout of
commit 9fb92a5 (8 threads). Verdict SIGNOFF FAIL, 25 checks passed, 3
failed; ``runs/signoff.csv`` holds the figures that ``--record`` wrote.

::

  PASS  lock, size, structure, design, placement, bench, coverage, equiv, grid, rtl, macros,
        lvs, parasitics, slack (63 of 63), corners, power, constrained, exceptions, clocks,
        sdc, gatesim (24 of 24), routing, mutants, drc, goals
  FAIL  crossings    reset/rst_n: rst_n to u_aon.u_power_ctrl.core_clock_enable: stage 1 of 2
                     (u_aon.u_power_ctrl.core_clock_enable) must feed one flip-flop ...
  FAIL  electrical   port_buffers: 2 ports meet logic with no buffer or pad between: pready, presetn
                     slew/func/SS: 166 pins over; worst rebuffer7923/A 1.386 ns (at most 0.32)
  FAIL  ir           drop/VDD: 4.3126 % (at most 2.4), 30.2 mV at clkbuf_11_1_0_clk (432.486, 5.13)
                     drop/VDD_SW: 2.9637 % (at most 2.4), 20.7 mV at u_core/clkbuf_9_4__f__030_
                     drop/VSS: 2.6809 % (at most 2.4), 18.8 mV at u_core/clkbuf_3_0_0__030_

  figures: setup_slack_ns=0.01142 hold_slack_ns=0.012405 power_mw=123.94 ir_drop_pct=4.31
           utilisation_pct=63.6 placed_cells=71757 wire_length_um=1.3474e+06
           drc_violations=0 router_violations=0 clock_skew_ns=0.042 decoded_mbps=4.9632

Setup and hold met in every mode and corner (worst +11.4 ps setup in
``func`` at SS, +12.4 ps hold at FF). The clamp fault of run 8 is gone: gate
simulation passes all 24 items, and with it power (123.9 mW at the workload)
and the IR run, which now has a workload to measure.

Diagnosis:

* ``rst_n`` gates isolation at once (the fix for the second review case), so
  its assertion changes the clamped core status bits that the power
  controller's state logic reads. The same assertion clears the ``clk`` reset
  synchronizer, whose output drives those registers' synchronous reset term,
  and at release ``isolation_open`` is 0, so the clamps stay closed. The path
  is listed as a crossing of scheme ``other`` with that reason; the sign-off
  command takes such an entry on its reason and does not verify it.
* ``pready`` is the ``pclk`` reset synchronizer's output, and the reset
  multiplexer was kept before the ports were buffered, so ``buffer_ports``
  passed over ``pready`` and ``presetn``. The ports are now buffered first.
* The slew misses are the always-on nets that cross the switched region
  (``scan_en`` to the east strip's flops, ``scan_out[14]`` from it).
* The IR run is new in kind: the earlier runs that passed IR (run 6, 2.31% on
  VDD) had 48 um M9 straps and no working workload on the final netlist. The
  worst VDD drop sits in the south band (y = 5 um) at an always-on clock
  buffer, where the VDD grid is thinnest, and the 1.9 um M9 stripes (one per
  bump, for the width rule) carry a fraction of what the old straps did.
  Not fixed: the grid needs more M9 stripes per bump and a stronger VDD feed
  into the south band; the maps are ``runs/ir_vdd.png``, ``runs/ir_vdd_sw.png``
  and ``runs/ir_vss.png`` (estimates, from the macros' abstract power model).

Two trials between the runs decided fixes and are recorded here:

* Run 9a, layout of commit 7db279e (``signoff run --only crossings,structure``):
  structure passed, crossings failed with ``rst_n`` reaching the power
  controller's registers. The repairs had swapped the reset multiplexer's AO22
  pin pairs and hung other loads on its inverter; commit 9fb92a5 keeps those
  cells. Its route report read +29.4 ps setup, +20.9 ps hold and 6 pins over
  the slew limit (``test_mode`` at 1.7 ns into the east clamp bank), which led
  to the south-band repeaters.
* Run 10a, the flow of 9fb92a5 with repeaters added for ``scan_en`` and
  ``scan_out[14]`` (not committed as such): route report 0 pins over the slew
  limit, but -2.6 ps setup at the slow corner on ``u_core/u_fifo.words[57]``
  after the ECO's 4,596 hold buffers (20 ps margin). That led to the 10 ps
  margin and the second setup pass of commit 1f31d93.

Run 10: the flow of commit 1f31d93, built by ``make ci`` on a clean checkout
(8 threads; the same layout as ``make eco route-report gds`` with the same
inputs). Always-on repeaters in the south band for ``test_mode``, ``scan_en``
and ``scan_out[14]``, ports buffered before the reset multiplexers are kept,
and a second setup pass after the ECO's hold repair (10 ps margin).

::

  stage          setup (ps)   hold (ps)   notes
  placement        -61.3        +20.4     TNS -2,061 ps, placement parasitics, ideal clocks
  clock tree       +12.0        +15.0
  global route      +6.8         +8.6     2,063 gcell edges over adjusted capacity, all with free tracks
  routed, pre-ECO   -7.5         -0.6     extracted
  routed, final    +17.5        +11.5     extracted; 0 router markers; 2 pins over the slew limit
                                          (scan_out[14] 1.24 ns, its first repeater 0.375 ns)

``signoff run --only crossings,electrical,slack,structure`` on this layout
(verdict FAIL, run in a clean checkout of 1f31d93 with its build folder):

::

  PASS  structure    7 of 7 items passed
  FAIL  crossings    13 of 14 items passed
          fail pending/reset/rst_n: nothing fails under the pending row
          bugloss_vd:crossings:reset/rst_n: remove the row
  OPEN  electrical   slew/func/SS: 76 pins over; worst u_core/rebuffer555/A 0.4581 ns (at most 0.32)
                     port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
  PASS  slack        63 of 63 items passed

The crossing entry holds, and the row was removed from ``signoff/pending``.
The slew misses shrank from 1.386 ns to 0.458 ns but remain at 76 pins at
SS; ``rst_n`` is now the one port on which the repairs hang logic without a
buffer. The whole sign-off has not been run on this layout.

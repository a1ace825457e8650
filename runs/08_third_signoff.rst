Third full sign-off run
=======================

Run: ``signoff run signoff/bugloss_vd.toml --record`` on the layout of commit
3c74a02 (the ECO stage of run 7, 8 threads). Verdict SIGNOFF FAIL, 21 checks
passed, 7 failed; ``runs/signoff.csv`` holds the figures that ``--record``
wrote.

::

  PASS  lock, size, design, placement, structure, grid, bench, equiv, coverage, rtl, lvs,
        macros, parasitics, corners, exceptions, clocks, sdc, routing, mutants, drc, goals
  FAIL  crossings    reset/rst_n: presetn to u_aon.u_apb_regs.ack_lost: stage 1 of 2
                     (u_aon.u_apb_regs.ack_lost) must feed one flip-flop of its own clock ...
  FAIL  electrical   slew/func/SS: 137 pins over; worst rebuffer14225/A 1.23 ns (at most 0.32)
  FAIL  slack        removal/shift/SS: -0.035012 ns, rst_n to u_aon/u_clk_reset_sync.stage1/RESETN
  FAIL  constrained  output_delay/off: 14 outputs have no set_output_delay: scan_out[0] ...
  FAIL  gatesim      final/test=workload: BENCH FAIL workload at 2.000 ns: dec_data 0x00,
                     core scan outputs 0x3169 while the core is isolated (11 of 24 items)
  ERROR power, ir    the workload test fails on the final netlist (the same fault)

  figures: setup_slack_ns=0.021541 hold_slack_ns=-0.035012 wire_length_um=1.30586e+06
           cell_area_um2=9505.9 die_area_um2=1.412e+05 decoded_mbps=4.9632

Setup (+21.5 ps) and hold met in every mode and corner but for the removal
check in ``shift``; DRC, LVS, routing and the mutants passed.

Diagnosis and fixes:

* One fault gave gate simulation, power, IR and the ``off`` output delays:
  the scan output buffers went in before the chains were stitched, inside the
  clamps' hierarchy, and the stitch took such a buffer for the clamp and
  joined the chain's end to it, past the clamp's AND. The core's scan outputs
  then followed the chains while the core was isolated. The buffers now go in
  after the stitch, on all sixteen scan outputs, and the stitch accepts only a
  clamp's AND. Equivalence did not see it (it compares with ``scan_en`` and
  ``test_mode`` at 0 and leaves the scan outputs out); the scan-shift bench now
  checks the clamps and fails on this run's netlist.
* The crossings fault was the synthesized consensus term of the reset bypass
  multiplexer (test input AND functional input), which lets ``presetn`` pass
  whatever ``test_mode`` holds. The bypass is now one kept inverter and one
  AO22 cell (RTL change after the freeze, for this report).
* The six delay buffers before the reset synchronizers' clears were taken out
  by the clock-tree stage's own repair, which sees only the functional mode,
  where they are delay on a false hold path. They are now kept from repairs.
* The slew misses came from the ECO stage, which had timed the routed design
  without wires: extraction does not reach the timer until it is written and
  read back as SPEF. With SPEF read back, the route report of this layout
  reads +7.5 ps setup and +13.4 ps hold instead of +1.4 ps and -96.4 ps.

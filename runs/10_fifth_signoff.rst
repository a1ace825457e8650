Fifth full sign-off run: the south band's supply, slew and port buffers
=======================================================================

The fourth full run left three checks open: static drop (VDD 4.31%, VDD_SW
2.96%, VSS 2.68% against 2.4%), slew (76 pins over 0.32 ns at SS on the
layout of 1f31d93) and one port without a buffer (``rst_n``). Each had a
single cause in the flow.

* Static drop. The grid builder had put no via stack between the south
  band's M5 straps (3.8 um long) and its M8 strap, and the band's M9 stripe
  had never been drawn (the stripe generator found no room for it). The
  band's own current and the east strip's therefore ran about 600 um on the
  band's 0.288 um M6 strap: the current file of run 9 shows 114 uA on the
  M8 strap, constant along the band and tapped only at its ends, and the
  band's load on M6. The band now has two VDD M8 straps (2.0 and 1.6 um),
  joined to its M6 strap by an M7 stub at each of its 138 M5 straps. The
  drop analysis also took each bump as one point the width of one stripe.
  Each bump now lands on a 16 um pad, and the rail is fed at points 2 um
  apart along the five stripes under the pad (``flow/bumps.py`` writes them
  into ``signoff/bugloss_vd.bumps.toml``).
* Slew. Case analysis holds ``scan_en`` and ``test_mode`` in every mode, so
  the layout's timer gave their trees no slew, and its repairs left them;
  the sign-off's slew check counts them. The repairs and the route report's
  count now run with those ports free. The ECO repairs slew once more after
  its hold buffers, one of which loaded a net to 0.345 ns.
* Port buffers. A setup repair at placement had moved the ``pwr_req`` gate
  onto the ``rst_n`` port net beside its buffer, the placement's worst path
  (WNS -61.3 ps). Port nets are kept from the repairs once buffered.

Run 12 found one more fault: the ``scan_out[14]`` repeaters in the south
band, driven from the east strip, joined the east strip's group like any
buffer that the tools add, and were legalized there, so the last one drove
the port 600 um away (1.15 ns in the route report, and the 1.24 ns of run
10). The band's repeaters now join no group.

Runs
----

* Run 11: ``signoff run --only ir`` on the layout of run 10, with the pad
  feed points and the old grid. VDD 3.08% (worst in the band, 21.6 mV),
  VDD_SW 1.19%, VSS 1.29%. The pad feed settles the switched rails; VDD
  needs the band straps.
* Run 12: the flow with the band straps, the free test ports and the kept
  port nets (not committed as such). Route report +23.2 ps setup, +14.9 ps
  hold, 2 pins over the slew limit (``scan_out[14]`` 1.15 ns and its last
  repeater), which led to the group fix.
* Run 13: the flow of 42662a0 less the ECO's last slew repair.
  ``signoff run --only ir,electrical,slack,crossings,structure``: static
  drop VDD 1.24%, VDD_SW 1.25%, VSS 1.87%; slew 1 pin at SS (an ECO hold
  buffer, 0.345 ns); no port without a buffer; slack 63 of 63 (+31.7 ps
  setup, +14.4 ps hold); crossings and structure pass.
* Run 14: the flow of 42662a0, the whole sign-off (``-j 8 --record``).
  SIGNOFF FAIL with 27 checks passed: electrical failed on one item, the
  stale pending row for slew (nothing failed under it). Every other check
  passed.
* Run 15: the same layout, the whole sign-off again after the pending list
  was emptied (commit 6335473). The machine was shut down about half an hour into
  the run, with mutants and drc still running, and the run left no verdict.
  By then the log showed structure, placement, design, lvs, parasitics,
  electrical (19 of 19), slack (63 of 63), corners, power, constrained, sdc,
  exceptions, ir, gatesim and routing passed. The cache that held the
  layout went with the machine.
* Run 16: ``make signoff`` on a fresh checkout of 92c227b, after its CI run
  (``.ci/run``) in the same folder: every stage rebuilt from the committed
  files, the views, the project's checks, the whole sign-off (``-j 8``) and
  the macro power check. It took 14 minutes for CI and 55 for ``make
  signoff``. SIGNOFF FAIL with 27 checks passed: only ``record`` failed,
  since the committed ``runs/signoff.csv`` still held run 9's figures
  (setup 0.01142 ns, cell area 9,973.6 um2, wire 1.3474 m, 444 excepted
  endpoints). Every figure equals run 14's, and the layout picture and the
  three drop maps drawn from run 16 are identical to run 14's, so the flow
  repeats exactly at 8 threads. The macro power check on its power report
  passed for all 28 macros.
* Run 17: the whole sign-off (``-j 8 --record``) in the same folder after
  pulling 044a783, which committed run 14's figures. SIGNOFF PASS: 27
  checks passed; ``record`` not applicable, since ``--record`` wrote the
  figures (the file came out unchanged), and ``lock`` not applicable, since
  the locked originals are not beside a fresh checkout (``signoff lock``
  passed on the working checkout). The mutant check still named survivor 21.
* Run 18: the whole sign-off (``-j 8``) in the same folder after pulling
  55a00e7, whose test-mode bench item requests power-on through the
  registers and expects ``RUN`` with ``CORE_ON``. SIGNOFF PASS: 28 checks
  passed, ``record`` among them (20 of 20 figures within their bounds of the
  committed file), and every mutant caught (30 of 30). The macro power check
  on its power report gave the same lines as on run 16's.
* A DRC review run, ``--only drc --seed 1`` on the same GDS, drew 286 other
  windows and passed them.

::

  run 18  SIGNOFF PASS bugloss_vd: 28 passed; not applicable: lock, frozen, antenna, rebuilt,
          levels, faults
          mutants  all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
          record   20 of 20 items passed

  run 17  SIGNOFF PASS bugloss_vd: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
          levels, faults, record

  run 16  FAIL  record       cell_area_um2: 9550, recorded as 9973.6 (within 199)
                             excepted_endpoints: 456, recorded as 444 (within 0.02)
                             setup_slack_ns: 0.031735, recorded as 0.01142 (within 0.0148)
                             wire_length_um: 1.3195e+06, recorded as 1.3474e+06 (within 2.69e+04)
          PASS  the other 27 checks, as in run 14
          mutants  29 of 30 caught (96.7%), control 20 of 20; survivor 21:
                   rtl/vd_test_mux.sv:19, u_aon.u_clk_reset_sync.u_bypass.test_mode stuck at 0
          drc   0 markers in the 286 of the die's 1430 windows that the deck ran on

  run 14  PASS  lock, size, placement, structure, design, grid, bench, crossings, equiv, rtl,
                macros, coverage, lvs, parasitics, slack (63 of 63), corners, power, routing,
                exceptions, clocks, constrained, sdc, gatesim (24 of 24), ir, mutants, drc, goals
          FAIL  electrical   pending/slew/*: nothing fails under the pending row
          ir    drop/VDD 1.24% (8.70 mV), drop/VDD_SW 1.25% (8.72 mV), drop/VSS 1.87% (13.08 mV
                at an always-on clock buffer in the band, 402.6, 2.7)
          figures: setup_slack_ns=0.031735 hold_slack_ns=0.014389 power_mw=123.24
                   cell_area_um2=9550 wire_length_um=1.3195e+06 decoded_mbps=4.9632

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (layout of 9fb92a5)
     - Run 14 (layout of 42662a0)
   * - Static drop VDD, VDD_SW, VSS
     - 4.31%, 2.96%, 2.68%
     - 1.24%, 1.25%, 1.87%
   * - Pins over the slew limit at SS
     - 166 (1.386 ns)
     - 0
   * - Ports without a buffer
     - ``pready``, ``presetn``
     - none
   * - Setup, hold (worst of every mode and corner)
     - +11.4 ps, +12.4 ps
     - +31.7 ps, +14.4 ps
   * - Placement WNS (flow)
     - -61.3 ps (run 10)
     - -13.0 ps
   * - Gcell edges over adjusted capacity
     - 2,063 (run 10)
     - 882
   * - Power at the workload
     - 123.9 mW
     - 123.2 mW
   * - Wire length
     - 1.347 m
     - 1.320 m

The macro power check on run 14's power report passes: 5.43 to 5.61 mW for
each metric macro and 1.71 to 1.72 mW for each decision macro, against 5 and
1.5 mW. The maps ``runs/ir_vdd.png``, ``runs/ir_vdd_sw.png`` and
``runs/ir_vss.png`` are drawn from run 14 and are estimates, since the
macros' power rests on their abstract, typical-only model; the worst VSS
drop now sits in the band, which has no VSS strap on M8.

The band's M7 stubs broke the project's floorplan check, which had taken
any supply wire on M7 as a fault. The check now allows upright supply pieces
of at most 5 um within 2 um above the switched region's south edge, and
fails on any other M7 supply wire: on a copy of the placed DEF with one stub
drawn 94.6 um long it reported ``137 band stubs and 1 other supply segments
on M7`` and failed.

Unchecked: the 16 um pad is the project's assumption about the bump; the
drop figures hold only for a pad that touches the five stripes under it.

The DRC deck ran on 286 of the die's 1,430 windows in each run, which the
command draws. Runs 14, 16, 17 and 18 took the default draw, and the review
run one more; the other windows were not checked.

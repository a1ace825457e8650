Release 2.0 trials: the 1.5 GHz grade
=====================================

Release 2.0 is release 1.1's function in release 1.1's outline and pins at
666.6 ps. Synthesis, placement, clock tree and routing were rebuilt at the new
period. This record follows the trials from the first netlist at 666.6 ps to
the release run, with the worst paths by class, each change with its reason
and gain, and what was left unmet.

Worst paths by class
--------------------

``make path-classes`` gives the worst routed setup path of each pair of
register classes at SS in ``func`` (units by name, ports apart), with the
number of endpoints within 100 ps. Release 1.1's layout, rebuilt from its
commit (setup +6.5 ps in its route report), was timed with its own
constraints at 740.7 ps and with release 2.0's at 666.6 ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1 at 1.35 GHz
     - Release 1.1's layout at 1.5 GHz
     - First routed trial at 1.5 GHz (run 53)
     - Release build (run 65)
   * - east handshake register to ``dec_data``
     - +6.2 (10)
     - -67.9 (10)
     - -24.3 (1) from ``halt_req`` to ``sym_ready``; ``dec_data`` from the
       output packer -154.1 (9)
     - +7.7 or more (1); ``halted`` into the register -2.3
   * - decision read (macro to the bank's bit)
     - +6.5 (21)
     - -67.6 (46)
     - -48.6 (32)
     - +68.8 (14), the bank gate enables; the read itself over +100
   * - ACS compare and select
     - +24.7 (1,166)
     - -49.4 (1,801)
     - -76.4 (1,726)
     - +12.4 (1,146)
   * - best-state tree
     - +34.6 (524)
     - -39.5 (630)
     - -76.8 (569)
     - +20.7 (375)
   * - metric memory to ACS
     - +35.1 (142)
     - -39.0 (421)
     - -25.8 (363)
     - +25.2 (90)
   * - ``sym_valid`` and ``sym_data`` into the input buffer
     - +39.8 (83)
     - -34.3 (152)
     - -18.0 (152)
     - +10.3 (152)
   * - ACS to best-state tree
     - +43.9 (462)
     - -30.2 (544)
     - -9.3 (514)
     - +12.4 (1,146)BEST
   * - branch metrics to ACS
     - +54.7 (235)
     - -19.4 (680)
     - -16.8 (4) from the step control
     - +75.4 (16)
   * - ``dec_ready`` into the output packer
     - +68.4 (35)
     - -5.7 (36)
     - -106.1 (36)
     - +21.9 (4)
   * - traceback to the bank clock gates
     - +71.7 (5)
     - -2.4 (59)
     - -3.5 (36)
     - over +100

The release run's column comes from ``make path-classes`` on that run's
build, after its ECO stage.

Trials
------

Every trial ran the whole flow from synthesis to the ECO stage on a copy of
the working tree (runs 53 to 64 of ``runs/runs.rst``); setup and hold are the
route report's, on extracted parasitics, at 8 threads, and each draw repeats
exactly. Between layouts that differ only in a few cells the placement still
changes everywhere, and the same classes moved by 20 to 60 ps from draw to
draw, so a change was judged on its own class.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup
     - TNS
     - What limited it
   * - 53
     - first netlist that synthesis built against 666.6 ps (the trial before
       it ran with no ``clk``, G6)
     - -156.4
     - not read
     - ``dec_data`` -154 and ``dec_ready`` -106 from the output packer
       where timing-driven placement put it; ACS and best-state -77
   * - 54
     - output packer held at the east end of the central channel
     - -61.8
     - -1,294
     - east handshake register to ``dec_data`` -62 through clamps spread
       over the east strip; ``dec_ready`` -54
   * - 55
     - east clamp bank kept to the channel's height; pins from release 1.1's
       table
     - -54.7
     - -2,044
     - ACS -55, decision read -37
   * - 56
     - the repairs' price of speed at 20% of area for 1% of period
     - -14.6
     - -179
     - ports and the decision read
   * - 57
     - decision read in six cycles, one issued every three (G10 to G12)
     - -32.7
     - -53
     - ``halt_req`` to ``sym_ready`` -42; every core class within 1 ps
   * - 58
     - ``halt_req`` and ``halted`` held by the west clamps
     - -90.3
     - -6,891
     - a new draw: ACS -90, metric memory -67; ``halted`` worse (G16)
   * - 59, 60
     - metric-pipeline re-timing (G13), with and without the holds
     - -45.7, -45.7
     - -1,252, -2,113
     - the stream ports -43 to -55; the metric classes within 14 and 37 ps
   * - 61
     - input buffer and output packer take the late stream inputs last
       (G14); ``halted`` free again
     - -44.3
     - -635
     - east handshake to ``dec_data`` -59; core clock gate enable -25
   * - 62
     - ``test_mode`` on the core clock gate's test enable (G15, later taken
       back)
     - -18.2
     - -170
     - stream ports -13 each; every core class +14 or more
   * - 63
     - the new power grid (a first release build of b232aec, continued on
       8c6265c)
     - +5.9
     - 0
     - met; stopped at equivalence, which failed in the capture mode (G15)
   * - 64
     - ``test_mode`` back on the gate's enable, gate and enable register
       held together; ECO setup margin 5 and then 15 ps
     - -5.1, -2.3
     - -10, -2
     - ACS -5.1 at margin 5; the ``halted`` path to the east handshake
       register -2.3

Two settings of the place-and-route tool were also tried at placement and
left out (``tools/README.rst``): a higher effort left the placed design 617
ps short, and the tool's sign-off aim took late data 15% slower. A synthesis
for speed at high effort gave no better classes after the clock tree (ACS
-165 ps against -149).

What changed and why
--------------------

The design review of the grade (``doc/design_review.rst``, G1 to G17) gives
each change with its failing case and the test that covers it. In short:

- RTL: the decision read in six cycles, one issued every three, with the
  select split by a register and both candidate bits returned (G10); the
  bank's flops without reset (G11); a copy of the row count for the branch
  metrics (G12); the input buffer and the output packer take the late stream
  inputs last (G14). The metric-pipeline re-timing was built and not taken
  (G13).
- Placement: the output packer at the east end of the central channel, the
  east clamp bank at the channel's height (G9), ``halt_req`` by the input
  buffer (G16), the core clock gate and its enable register by the ``clk``
  pin (G15). The signal pins come from release 1.1's floorplan (G4).
- Repair: the price of speed in area at 20% for 1% of period; the ECO stage's
  setup margin at 15 ps; hold buffers off ``dec_valid``'s branch (G17).
- Grid: M8 segments of the bump's own net between the straps, five VDD M9
  lines along the south edge over a full-width VDD M8 line, and VSS M7 stubs
  in the band (G1, ``doc/plan.rst``).
- Spare cells: 64 clusters, 830 cells (``doc/integration.rst``).

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are those of its sign-off, run 52, but for the clock
tree, the hold buffers and the congestion, which come from its layout rebuilt
from dc43e15 (setup +6.5 ps in its route report). Release 2.0's are those of
run 65.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0 (run 65)
   * - Clock period
     - 740.7 ps
     - 666.6 ps
   * - Setup, hold (sign-off, worst mode and corner)
     - +9.7, +13.1 ps
     - +2.6, +11.5 ps
   * - Power at the peak workload (estimate)
     - 122.69 mW
     - 137.73 mW
   * - Drop, each bump over its pad: VDD, VDD_SW, VSS
     - 1.39, 1.28, 1.09%
     - 0.91, 1.15, 1.02%
   * - Drop, each bump at its centre: VDD, VDD_SW, VSS
     - 1.45, 2.36, 2.35% (release 1.0, run 31)
     - 0.95, 1.64, 1.81%
   * - SLVT share of the cells without fill, decaps, taps and spares
     - 9.8% placed, 13.6% routed
     - 10.7% placed, 33.1% routed (over the 28% cap)
   * - Synthesized cells; routed cells without fill, decaps and taps
     - 52,203; 66,483
     - 53,780; 70,672 (830 of them spares)
   * - Utilization at the floorplan
     - 62.3%
     - 62.5%
   * - Core register clock at SS: first, last, mean, spread
     - 416, 476, 460, 60 ps
     - 423, 496, 476, 73 ps
   * - Hold buffers
     - 4,683
     - 6,538
   * - Global route, gcells over capacity (tracks over)
     - 677 (717)
     - 626 (665)
   * - DRC
     - 0 markers in the sampled windows
     - 0 markers (258 rules)
   * - Throughput
     - 4.963 Mb/s
     - 5.515 Mb/s

Lines from the reports
----------------------

::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       4 of 4 items passed
   OPEN  clocks       30 of 32 items passed
   slack setup/func/SS pass 0.002577 ns, u_core/u_ctrl.halted$_SDFF_PP0_/QN to u_aon/u_power_ctrl.handshake_open_east$_SDFF_PP0_/D
   slack hold/off/FF pass 0.011478 ns, scan_in[14] to spare_west_1_flop_0/SI
   ir drop/VDD_SW pass 1.145 % (at most 2.4), 8.01 mV at u_core/clkbuf_leaf_510__032_ (177.12, 89.91)
   figures: power_mw=137.73 period_ns=0.6666 setup_slack_ns=0.002577 hold_slack_ns=0.011478 decoded_mbps=5.5147
   SIGNOFF OPEN bugloss_vd (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, levels, record

What failed or went unchecked
-----------------------------

- The sign-off's ``clocks`` check fails on the port registers' clock spread:
  ``isolation_open`` arrives 42 ps before the mean at SS (4 of 207 port
  registers over 5% of the period), and a west spare flop 33.8 ps before it
  at TT. They hang on always-on leaves that the tree builder put by the root,
  near the ``clk`` pin where the core clock gate and its enable register are
  held; ``halt_req``, on the same leaf, has 7.7 ps on its path to
  ``sym_ready``, so the leaf cannot simply be delayed. It stands in
  ``signoff/pending``, and release 2.0 is not released.
- The SLVT share of the routed cells is 33.1%, over the 28% cap, against
  10.7% at placement: the repairs at the higher price of speed swapped to
  SLVT wherever it paid. The floorplan check judges the placed design only,
  so ``make check-floorplan`` passes; the routed figure was read with the
  same script on the routed DEF. A Vt recovery on the paths with slack was
  not tried.
- The route report reads -2.3 ps at SS on the path from ``halted`` to the
  east handshake register, where the sign-off meets every setup path (+2.6
  ps worst); the route check takes it under a project row of
  ``signoff/pending``.
- The first release build of this grade (run 63) and run 65 were stopped and
  continued on later commits, which changed only the pending list, the ECO
  stage or documents; the records name both commits.
- Power and drop remain estimates: the macros' power model is typical only.
- ``runs/floorplan.png`` and ``runs/grid_m9.png`` are release 1.x's and were
  not redrawn; the layout, drop and congestion pictures are run 65's.
- ``make views-check`` on run 65's build passed at FF and failed at SS: the
  SS model shows 5.8 to 5.9 ps less hold slack than the routed block at
  ``paddr[2]`` to ``paddr[11]``, over the 5 ps bound.

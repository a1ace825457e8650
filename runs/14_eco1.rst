Release 1.1: ECO 1, two's complement symbols
============================================

Release 1.1 is release 1.0 (8a94106, run 32) with one functional ECO. Register
``CONFIG`` at 0x008 holds ``SYM_SIGNED``, which takes the symbols on
``sym_data`` as two's complement and inverts bit 3 of each before the branch
metrics. The RTL, the model, the bench, the reset run and the interface
change as one patch, ``eco/eco1/eco1.patch``, which ``make`` applies to a copy
of the sources in ``build/eco1/src``. The frozen RTL, flow, constraints and
make stages are those of release 1.0, and ``make`` still rebuilds its routed
database byte for byte. The change was worked through first in
``doc/design_review.rst`` (K1 to K7; K8 and K9 were found while the ECO
stage was brought up).

Where the conversion stands
---------------------------

The conversion is placed at the input buffer's read: four XNOR gates sit
between the head register's sign bits (``u_core/u_fifo.head[3]``, ``[7]``,
``[11]`` and ``[15]``) and the branch-metric adders, with ``CONFIG``'s
inverted output as their second input. The release's sign-off (run 46) gave
these figures at the candidate places:

.. list-table::
   :header-rows: 1

   * - Place
     - Paths the conversion joins
     - Slack in run 46
     - Nets and cells the ECO would touch
   * - input buffer's write
     - ``sym_data`` and ``sym_valid`` into the head and the eight buffer words
     - 37.6 ps setup at SS, 13.5 ps hold at FF, inside the 300 ps input budget
     - four port nets of nine loads each, at the west edge
   * - input buffer's read, the branch-metric input (taken)
     - head register to the pair-sum registers
     - 118.8 ps setup at SS (``pair_high[14]`` from ``head[8]``)
     - the four head sign-bit nets, 2 to 4 loads each

The read side leaves every port path as released and touches the fewest
nets. ``CONFIG`` reaches the adders from the always-on strip, about 70 um
away, under the ``pclk`` to ``clk`` bound of one ``clk`` period.

The ECO stage
-------------

``make eco1`` synthesizes the patched RTL with the release's synthesis script
and then runs two steps on release 1.0's routed database
(``build/pnr/6_eco.odb``):

1. ``scripts/eco_cones.py`` traces the fan-in cones of the new register's D
   pin and of ``pslverr`` and ``prdata[0]`` in the resynthesized netlist back
   to registers and ports. A gate of a cone is not copied where the routed
   netlist already has its function: candidates come from simulating both
   netlists on 65,536 random leaf patterns, and one is taken only when the
   truth tables of both nets over their leaves agree. Of the cones' gates, 21
   are copied and 18 nets of the routed netlist are read; 9 candidates failed
   their truth tables.
2. ``eco/eco1/eco.tcl`` builds the patch in the database: the register as its
   scan twin, on the ``pclk`` leaf net and the scan enable of the nearest
   ``pclk`` register of the always-on chain, stitched into that chain ahead of
   it; the copied gates; the new cones on the port buffers' input nets; and
   the XNORs on the head sign bits. A load of a head bit moves to the
   converted bit only when it feeds the branch metrics alone: the input
   buffer's own hold path stays on the register, and two inverters that fed
   both are cloned. The old cones' gates that no longer drive anything are
   swept. New cells are placed at the mean place of the cells they connect to,
   in their own domain, and legalized with every other cell locked. The wires
   of every net whose pins changed are destroyed, the global route is
   completed incrementally, the detailed router routes them, and the rows are
   filled again. No repair of the block runs.

The stage takes about two minutes, most of it in the cone search.

What the ECO touched
--------------------

The ECO's own goals were set from the patch before its first sign-off run.
The figures are the sign-off's ``frozen`` check against release 1.0's routed
DEF (run 50, and the same in run 52):

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
     - What
   * - cells added
     - at most 28
     - 28
     - ``CONFIG``, 21 gates of its decode, read-back and refusal, 4 XNOR
       gates, 2 inverter clones
   * - cells removed
     - at most 7
     - 7
     - the old ``pslverr`` and ``prdata[0]`` cones' gates, a repair buffer
       among them
   * - cells moved
     - 0
     - 0
     -
   * - cells resized
     - 0
     - 0
     -
   * - nets routed again
     - at most 70
     - 70
     - 26 new nets, 37 whose pins changed, 2 neighbours that the router
       moved, 5 removed

The ``[frozen]`` table keeps ports, pins, pin order, outline, clock tree and
placement, with the added register (a new sink of the ``pclk`` tree) and the
seven removed cells as its exceptions.

.. image:: eco1_layout.png

.. image:: eco1_cells.png

The added cells are circled: 22 in the always-on strip beside the APB
registers, 6 beside the input buffer's head register. Drawn by ``make
eco1-picture`` from the build of run 51; run 52 gave the same ECO figures.

Release 1.0 against release 1.1
-------------------------------

Both columns are whole sign-off runs on clean checkouts: release 1.0 from
run 46 (its figures equal run 32's), release 1.1 from run 51 (run 52 gave
the same figures).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, worst of every mode and corner
     - +9.7 ps (``func``, SS, a decision bank's read)
     - +9.7 ps, the same path
   * - Hold, worst
     - +13.1 ps (FF)
     - +13.1 ps, the same path
   * - Setup in ``shift`` and ``capture`` at SS
     - +234.2 ps (a polynomial into the core)
     - +201.1 ps, ``CONFIG`` into ``pair_high[14]``
   * - Hold in ``off`` at FF
     - +16.2 ps
     - +15.9 ps, ``pwdata[0]`` into ``CONFIG``
   * - Worst setup into the pair-sum registers, ``func``, SS
     - +118.8 ps
     - +117.2 ps
   * - Power at the peak workload (estimate)
     - 122.69 mW
     - 122.69 mW
   * - Static drop, pad feed (estimates)
     - VDD 1.39%, VDD_SW 1.28%, VSS 1.09%
     - the same
   * - DRC in the drawn windows, LVS
     - pass, pass
     - pass, pass
   * - Router markers
     - 0
     - 0
   * - Macro power
     - 5.41 to 5.60 mW metric, 1.71 to 1.72 mW decision
     - the same
   * - Bench, coverage, mutants
     - 16 of 16; 98.1% and 98.2%; 29 of 30, 20 of 20
     - 16 of 16 with the new runs; 98.1% and 98.2%; 29 of 30, 20 of 20

The release run
---------------

Release 1.1 is commit dc43e15. Its release run (run 52) was ``make
signoff`` on a clean checkout of that commit, with ``build/`` empty and the
locked limits beside the checkout, at the default eight threads, followed by
``make views-check`` and ``make eco1-views-check`` on the same checkout.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Start and end of ``make signoff``
     - 06:56:47 and 09:20:17 UTC, 143.5 minutes, of which the first 29 ran
       beside a ``.ci/run`` of the commit before on the same machine
   * - Verdicts
     - ``bugloss_vd``: SIGNOFF PASS, 29 checks passed; ``bugloss_vd_eco1``:
       SIGNOFF PASS, 31 checks passed, ``frozen`` and ``faults`` among them;
       ``lock`` and ``record`` passed in both
   * - Exit status of ``make signoff``, ``make views-check``, ``make eco1-views-check``
     - 0, 0 and 0
   * - Release 1.0's layout
     - setup +9.7 ps, hold +13.1 ps, 122.69 mW, 141,250 um2, as in runs 32 and
       46
   * - ECO 1's layout
     - setup +9.7 ps, hold +13.1 ps, 122.69 mW; 28 cells added, 7 removed,
       0 moved, 0 resized, 70 nets routed again
   * - Byte-identical builds
     - the synthesized netlists, routed netlists and routed DEFs of both
       layouts equal those of the ``.ci/run`` of d8fe464 on the same machine
       (SHA-256 of the routed DEFs: release 1.0 ``659f5f61...``, ECO 1
       ``08f4265f...``)
   * - Project's checks on each layout
     - route report (0 router markers), stream order (+16.9, +11.6 and
       +9.1 ps at SS, TT and FF), equivalence with the RTL (three passes of
       7,611 points), floorplan and scan check, power cycle on the RTL and the
       routed netlist, reset from unknown state, scan shift through 16
       chains, macro power (5.41 to 5.60 mW metric, 1.71 to 1.72 mW decision)

Runs 48 to 51 ran on earlier commits of this work, which are not in the
repository's history: the work's last state, after run 51 and a tidying
of the ECO stage, was committed again as 2262e7f to d8fe464, and run 52 is the release run of the commit that adds the four
faults to the configuration. Run 51 (``make signoff`` on a clean checkout,
64.5 minutes) had ended SIGNOFF PASS for both configurations with the same
figures, 30 checks passing for ``bugloss_vd_eco1`` with ``faults`` not
applicable.

``.ci/run`` passed on a fresh checkout of d8fe464 with an empty HOME in 29.3
minutes, beside run 52's first half hour.

Faults on the way
-----------------

The first equivalence of the ECO netlist failed at ``prdata[0]``, and a
comparison of every register's next state by random simulation against the
resynthesized netlist showed the four head registers differing: every load
of a head sign bit had been moved to the XNOR, also the buffer's own hold
path (K8). After the fix, the equivalence check still failed at
``prdata[0]`` after 126 frames, and the sign-off's equivalence named the new
register's next state. The cone search had read a routed gate in place of the
``pclk`` reset because the two agreed on every random pattern; the gate is the
reset ANDed with "no accepted write of ``POLY1``", which differs in 4 rows of
its 2,097,152 (K9). A candidate is now taken only when the truth tables agree.
A gate-level simulation of CONFIG writes and reads on that netlist had passed,
since it wrote no polynomial.

The first whole sign-off of the ECO (run 49) failed three checks: ``frozen``
listed the added register and the seven removed cells, which the table now
names with their reason; the record had no row for the new configuration;
and 72 nets changed against the goal of 70. The sign-off also counts removed
nets, and the two port buffers' input nets had been replaced by the new
cones' output nets. The new cones now drive the buffers' own input nets,
which gives 70. Run 50 wrote the record, and failed DRC and LVS only because
its GDS predated that last ECO change (76 wires of the database missing from
the GDS); ``--only lvs`` passed on the rebuilt GDS.

The first clean-checkout run of ``make signoff`` for the release was stopped:
``.ci/run`` on the same commit failed the release's model tests, which had
read the two's complement cases from ``tests/cases/cases.txt`` and decoded
them as offset binary. Those cases now have a list and a document of their
own, and release 1.0's case files are as released.

The bench runs, which stay at twelve, place the new checks as follows:
``test=signed`` (in place of the second backpressure seed) writes
``SYM_SIGNED`` in the last ``OFF`` cycle, refuses a write in ``RUN``,
decodes ``noisy_signed`` under backpressure, power-cycles with the bit kept,
decodes ``peak_signed`` at the full rate, clears the bit and refuses a write
in the first ``REQ`` cycle; ``test=apb`` checks the reset value, read-back
and refusals in ``REQ``, ``RUN`` and ``WAIT_LOW``; ``test=powercycle`` and
``test=pwrack`` refuse writes in ``DOWN``, ``DROP``, ``UP`` and ``ABORT``;
``test=rst_reset`` and ``test=preset_reset`` check that ``rst_n`` keeps the
bit and ``presetn`` clears it. No mutant of the draw fell in the new logic.
Four faults in it are ``[[fault]]`` entries of ``signoff/bugloss_vd_eco1.toml``,
each a patch in ``tests/cases/eco1_faults/`` that the sign-off applies to the
patched sources in a copy of the build: the write taken in every state, the
write refused in the last ``OFF`` cycle, the bit cleared when the sequencer
drops the supply, and the conversion left out. In run 52 each failed
``test=signed``: a refused write taken (pslverr 0, expected 1), a write in
the last ``OFF`` cycle refused (pslverr 1, expected 0), a later read of
0x008 giving 0 where 1 had been written, and ``noisy_signed`` byte 0 decoded as 0xaf
against the model's 0xf1.

Lines from the reports
----------------------

From run 52 and the ECO stage's log::

  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 1 changes
          note: placement: frozen.except allows 7 changes
  PASS  goals        9 of 9 items passed
          cells_added 28 (at most 28), cells_removed 7 (at most 7), nets_rerouted 70 (at most 70)
  PASS  crossings    15 of 15 items passed
          qualified/u_aon/u_apb_regs.poly* 76 crossings
  eco-cones: 21 gates copied and 18 nets of the routed netlist read, for 1 registers and 2 outputs;
      9 matches by random values failed their truth tables; the patch gives each root its new value
  eco: 28 cells added, 7 removed, 0 moved, 63 nets routed again
  PASS  chain 15: 81 flops, ends at its port, one domain
  scan-shift: PASS
  equivalence: PASS (replace, twoway and capture, 7,611 points each)
  SIGNOFF PASS bugloss_vd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  faults       4 of 4 items passed, 237 s
  SIGNOFF PASS bugloss_vd_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Failed or unchecked
-------------------

- The DRC deck judges only the windows that the run draws (286 of 1,430).
- The gate-level power cycle and the scan shift run on the ECO netlist with
  ``SYM_SIGNED`` at 0. Two's complement decoding is checked on the RTL by the
  bench and on the netlists by the sign-off's gate-level runs of the same
  bench.
- The timed ``UP`` and ``ABORT`` refusals of ``test=pwrack`` count ``pclk``
  edges from the ``pwr_ack`` pulse, and so rest on the two-stage
  synchronizer, which the interface does not state; the same run reads
  ``STATUS`` to confirm the states.
- The hand-off LEF of release 1.1 has release 1.0's pins and header byte for
  byte; its obstructions have 58 more rectangles, the ECO's wires.

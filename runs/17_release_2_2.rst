Release 2.2: restart in DOWN and unit assertions
=================================================

Release 2.2 is release 2.1 with two faults mended that every earlier release
has. A core restarted by ``rst_n`` while the sequencer is in ``RUN`` ran its
power-up on after the sequencer had left ``RUN`` for ``DOWN``: the handshake
clamps opened, ``sym_ready`` was high for one cycle and a symbol word was
taken that the power-down then lost. And the core's unit assertions were
disabled only by each unit's own reset register, which holds its start value
at the first core edge of a power-up, so a power-up from random or all-ones
state fired them. ``doc/design_review.rst`` gives both, with the ECO's own
risks (F1 to F5).

The RTL and bench change as one patch, ``eco/eco3/eco3.patch``, which ``make``
applies after release 2.1's to a copy of the sources in ``build/eco3/src``.
Releases 2.0 and 2.1 keep their sources, constraints and flow, and ``make``
rebuilds their routed DEFs byte for byte (``745e088f`` and ``bb188557``). The
layout is an ECO on release 2.1's routed database (``make eco3``).

The mends
---------

In ``vd_power_ctrl`` the reset, wake and open states leave for the stop state
when the run request falls, as they did when power falls. A restart that
meets ``DOWN`` therefore ends with the core isolated, reset and its clock
stopped, and the clamps never open; the core then reports off, and the
sequencer goes on through ``DROP`` and ``WAIT_LOW`` to ``OFF``. Every
assertion of ``vd_dec_mem``, ``vd_traceback``, ``vd_step_ctrl`` and
``vd_out_pack`` is also disabled by the core's reset input, which ``vd_core``
passes to each unit as ``core_rst_n``.

The bench's ``rst_reset`` run now pulses ``rst_n`` low during the ``CTRL``
write of a power-down, at six points (4 to 12 cycles low, released 3 to 11
cycles before ``DOWN``). It checks that ``sym_ready`` stays low from four
``clk`` edges after ``DOWN`` until ``pwr_req`` falls, that no word is taken,
that the sequencer reaches ``OFF``, and that a later power-up decodes. The
``slow`` run starts every flop at all ones (``+verilator+rand+reset+1``), with
the assertions on. Both tests fail on the unmended RTL, and each mend
reverted is a sign-off fault of the new configuration:

.. code-block:: text

   restart_runs_on           BENCH FAIL rst_reset at 148840.048 ns: sym_ready high 14 clk cycles after the sequencer entered DOWN
   assertions_on_unit_reset  %Error: vd_dec_mem.sv:175: Assertion failed in bugloss_vd_tb.dut.u_core.u_dec.read_slot_range

On the unmended RTL the six points opened ``sym_ready`` 14 to 22 cycles into
``DOWN``, and a sweep of 2 to 14 cycles low against 1 to 14 cycles of lead,
run once and not kept, failed wherever the release came about 2.6 cycles or
more before ``DOWN``; the mended RTL passed all 98 points. From all ones,
``read_slot_range``, ``read_slot_not_written`` and ``single_return`` fire at
282 ns; random starts failed 11 of 30 seeds.

Two bench changes came with the all-ones start. The resets fall at 0.5 ns
rather than start low, since Verilator's asynchronous clears act only on an
edge. And assertions are judged from the second ``clk`` edge: at the first
one, before the power controller's synchronous reset has acted, the core
clock gate still passes an edge to a core whose reset input holds its start
value, which fires the mended assertions as well. In silicon the core has no
supply then. The plan lists this among the weaknesses of the verification.

The ECO
-------

``make eco3`` takes release 2.1's routed database and the resynthesized
patched RTL.

1. ``scripts/eco_cones.py --leaves-only`` copies the fan-in cones of the
   state, count, core-reset and isolation registers, 48 gates, which read
   registers and named cells alone.
2. ``eco/eco3/eco.tcl`` reads each of those 11 nets through a buffer of its
   own, so that the old cones see one more load at most.
3. The two handshake registers and ``core_on`` keep their old cone. Their next
   state changes only in that ``OPEN`` no longer goes to ``ON`` while run is
   low, so the AO331 ahead of the cone's last NOR2 is copied for the NOR2
   alone, and its ``OPEN``-to-``ON`` term passes through an OAI211 that forces
   it while run is low in ``OPEN`` (a NAND2 and an OR3 on the run and state
   registers). The late ``halted`` path keeps its gates, and the east
   register its 20-stage repeater chain along the south band.
4. The old cones' 24 gates that nothing else reads are removed, and the 63
   new cells are placed at the mean of their always-on neighbours, in their
   group, with every other cell locked.
5. The changed nets are routed again by the router's incremental pass, and
   fill is put back.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured (run 92)
   * - cells added
     - at most 63 (48 cone gates, 11 buffers, 4 cells of the gated term)
     - 63
   * - cells removed
     - at most 24
     - 24
   * - cells moved, resized
     - 0
     - 0
   * - nets routed again
     - at most 123 (99 whose pins change, 24 outputs of removed gates)
     - 123

``[frozen]`` holds ports, pins, pin order, outline, clock tree and placement
to release 2.1's routed DEF, with the 24 removed cells as its exceptions.

Trials
------

Each trial read the route report at SS on the router's extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Layout
     - Worst setup, router's extraction
   * - new layout
     - every stage of the flow on the patched sources, from synthesis
     - -92.8 ps on ACS sum registers and -88 ps on the output packer's
       buffer; the placement draw moved the tight classes, as between
       release 2.0's trials, so this path was left
   * - A
     - the resynthesized cones of all twelve changed registers
     - -1584.5 ps, 9 slew misses: the two handshake registers and
       ``core_on`` shared one new net, whose gate was legalized in the east
       strip, 525 um from the west registers
   * - B
     - as A, with the east register's repeater chain kept
     - -137.1 ps: the copied cone is seven gates deep ahead of the chain
   * - C
     - the handshake registers' old cone with its gated term; the copied
       cones read the old cones' gates
     - -40.9 ps: an inverter of ``state_q[0]`` took six more loads
   * - D (taken)
     - as C, the copied cones reading registers alone, each through a buffer
     - -17.4 ps (release 2.0's ``dec_data`` reading) and -9.7 ps on
       ``row_term[0]``; the east handshake register +11.7 ps, from -2.3 ps
       on release 2.1

Trial D's first build named three nets as their cells, which the sign-off's
netlist reader refused (``frozen``); the nets now end in ``_out``.

Lines from the reports
----------------------

From run 92's log and its sign-off reports:

.. code-block:: text

   eco-cones: 48 gates copied and 0 nets of the routed netlist read, for 9 registers and 0 outputs; 0 matches by random values failed their truth tables; the patch gives each root its new value
   eco: 59 cells from the patch for 9 registers, 11 of them buffers on the nets that it reads
   eco: u_aon/_0765_ reads u_aon/eco3_state_terms, a copy of u_aon/_0716_ with its OPEN-to-ON term gated
   eco: 63 cells added, 24 removed, 0 moved, 99 nets routed again
   PASS  setup_ps slow u_core/u_bm.row_term[0]$_DFF_P_/D -9.7 (bound: u_core/u_bm.row_term[*]$_DFF_P_/D -19.1)
   equivalence: PASS
   slack setup/func/SS pass 0.011151 ns, u_core/u_acs.g_slice[1].u_slice.g_unit[5].u_unit.sum_odd_high[0]$_DFFE_PP_/QN to ...decision_high$_DFFE_PP_/D
   slack hold/func/FF pass 0.009401 ns, sym_data[5] to u_core/u_fifo.words[37]$_DFFE_PP_/D

The east handshake register's worst path in the sign-off, ``func`` at SS
(``timing/func/SS/setup.rpt``), from the core's ``halted`` through the
copied AO331:

.. code-block:: text

   Startpoint: u_core/u_ctrl.halted$_SDFF_PP0_
   Endpoint: u_aon/u_power_ctrl.handshake_open_east$_SDFF_PP0_
        1    2.0992    0.0233    0.0412    0.7234 v u_aon/eco3_state_terms/Y (AO331x2_ASAP7_75t_SL)
        2    7.2103    0.0449    0.0236    0.7470 ^ u_aon/_0765_/Y (NOR2x2_ASAP7_75t_SL)
                                            0.0168   slack (MET)

What failed or went unchecked
-----------------------------

- Run 91, the first release run (de9506e), failed ``crossings`` and
  ``goals``. The configuration's ``CODE_INV`` crossings named the RTL's
  registers, where release 2.1's layout keeps the bits in the west strip's
  spare flops; and its ``nets_rerouted`` goal (99) left out the 24 nets that
  the removed gates drove, which the sign-off counts. Both were mended in the
  configuration (615ebb6); the layout is unchanged.
- The route report reads -17.4 ps on ``dec_data`` and -9.7 ps on
  ``row_term[0]``, where the sign-off passes; the route check's pending rows
  bound them.
- The bench judges assertions from the second ``clk`` edge after time 0.
- ``make views-check`` for release 2.0 was not run on this build, since
  release 2.0 was not signed off in it.
- Power and drop are estimates: the macros' power model is typical only.

The release run
---------------

Release 2.2 is commit 615ebb6. Its release run (run 92) was ``make signoff``
on a clean checkout of that commit, with ``build/`` empty and the locked
limits beside the checkout, at the default eight threads, followed by ``make
eco3-views-check`` and ``make eco3-picture`` on the same checkout.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Start and end of ``make signoff``
     - 20:00 and 21:07 UTC, 66.5 minutes
   * - Verdict
     - ``bugloss_vd_eco3``: SIGNOFF PASS, 30 checks passed, ``frozen`` (7
       items), ``crossings`` (15), ``goals`` (10) and ``faults`` (6) among
       them; ``antenna``, ``rebuilt``, ``levels`` and ``record`` not
       applicable
   * - Figures
     - setup +11.2 ps, hold +9.4 ps, 135.96 mW, drop 0.93, 1.13 and 1.01% on
       VDD, VDD_SW and VSS, coverage 98.6% of lines and 98.8% of branches,
       mutants 29 of 30 and 20 of 20; its routed DEF ``99486202``, as in the
       build that trial D ran in; release 2.1's ``bb188557`` and release
       2.0's ``745e088f`` rebuilt on the way
   * - The project's checks
     - release 2.1's start check, release 2.2's route check (-17.4 ps on
       ``dec_data`` and -9.7 ps on ``row_term[0]``, within their rows),
       layout check, equivalence, stream order (+33.7, +21.0 and +14.6 ps),
       the power cycles with ``CODE_INV`` at 0 and 0xF on the RTL and the
       routed netlist, reset, scan shift and macro power: all passed
   * - Views
     - ``make eco3-views-check`` passed at SS and FF, with release 2.1's list
       of the read-back ports (21.9 to 22.8 ps at SS, 11.7 to 12.0 ps at FF)

.. image:: eco3_layout.png

.. image:: eco3_cells.png

The cells that release 2.2 adds are circled, all in the west strip beside the
power controller. Drawn by ``make eco3-picture`` from run 92's build.

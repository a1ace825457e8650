Design review
=============

Faults were found in the plan before design work, and more when cases were
raised against the specification and during design and layout. Each finding
below was worked through on a concrete case. The table gives the fix that the
specification and the design carry, and the bench run, simulation or layout
run that covers it. Bench runs are named as in ``design.json``
(``test=NAME``).

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A rate-matched source keeps the input buffer nearly empty. Power-down
       arrives with 1 to 7 bits in the byte packer, and a halt that waits for
       the byte to complete never ends, because the steps need symbols that
       ``sym_ready`` low no longer takes.
     - serious
     - The halt ends at the next step boundary and needs no symbol. An
       offered byte stays valid until taken, and the partial byte, the bytes
       not yet offered and the buffered symbols are lost. The model restarts
       from equal metrics.
     - ``test=powercycle`` (power-down at each packer fill level 0 to 7, and
       once with ``dec_ready`` held low), ``test=slow``; the four-state
       power-cycle run
   * - R2
     - With one write register, the high half of odd read 2q+1 was
       overwritten before row 128+q was written.
     - serious
     - Macros 0 and 1 of the write copy take only even reads and macros 2
       and 3 only odd reads, each pair with its own write address. The lane
       choice follows the pipelined row number.
     - ``test=workload`` bit for bit against the model, ``test=slow``
       (stalls at every step start)
   * - R3
     - ``presetn`` alone dropped ``pwr_req`` without waiting for
       ``pwr_ack`` low, so a stale ``pwr_ack`` released the core onto a
       supply that the board was removing.
     - serious
     - Four-phase handshake. ``pwr_req`` rises only after ``pwr_ack`` is seen
       low, the reset state drains to ``WAIT_LOW``, and a fall of
       ``pwr_ack`` while powered aborts and sets ``ACK_LOST``.
     - ``test=preset_reset``, ``test=pwrack`` (stale ``pwr_ack`` high,
       ``pwr_ack`` dropped while running, a high pulse in ``REQ``)
   * - R4
     - Core chains that ended at ``scan_out`` lost their clamp, which
       synthesis removed because it saw a constant, so ``scan_out`` went
       unknown with the core off.
     - serious
     - ``vd_core`` has 14 scan-out pins, each through a kept clamp in
       ``u_clamp_west``. The layout ends each core chain at its clamp input.
     - Floorplan and scan check (every core chain ends at its clamp); the
       four-state power-cycle run checks ``scan_out`` while the core is off
   * - R5
     - A ``pclk`` isolation register cut ``dec_valid`` mid-cycle, and its
       600 um path to the east ports missed the output budget.
     - moderate
     - Isolation and handshake enables are always-on ``clk`` registers. The
       handshake clamps close one edge before isolation and open two after
       it, so the two-cycle path from the isolation register to the ports
       decides no transfer.
     - Assertions in both clamp banks; ``test=rst_reset``,
       ``test=preset_reset``; timing of the isolation paths in ``func``
   * - R6
     - In ``shift`` the ``pwr_req`` flop is on the ``pclk`` chain and
       toggles while patterns shift.
     - moderate
     - ``test_mode`` forces ``pwr_req`` high at the port.
     - ``test=testmode``; the scan shift run checks ``pwr_req``
   * - R7
     - The sweep is not in state order, so a running minimum that keeps its
       value on a tie returns state 8192 where states 8192 and 32 tie.
     - moderate
     - The best-state tree compares the state number on equal metrics and
       each step starts from its first row's result.
     - ``test=ties`` with the directed ``tiecase`` (states 3893 and 8957 tie
       at step 83)
   * - R8
     - After 79 reads bit 13 of the pointer is the input of step t-79, not
       t-78, so every output bit was one step off.
     - moderate
     - 79 reads, the emitted bit is that of step s-80, and output starts once
       80 steps are stored.
     - Every run compares the first byte after each reset or power-up
   * - R9
     - Ungated, the 20 decision macros add about 73 mW of clock power.
     - note
     - Each decision macro has its own clock gate, enabled only in a cycle
       where it is written or read.
     - Sign-off power and static IR on the workload
   * - R10
     - Stopping the core clock by case analysis in ``off`` was taken to fail
       the constrained check.
     - not a fault
     - None: the endpoints are timed in ``func``.
     - First full sign-off run in ``off``

Cases raised against the specification
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The core runs with ``dec_valid`` high and ``pwr_ack`` falls, or
       ``presetn`` is asserted. Isolation switched at once, without a halt,
       so the two-cycle path let ``dec_valid`` and ``dec_data`` fall at
       different times around the next edge, and the frame processor could
       take a byte with some bits cleared.
     - serious
     - An abort closes the handshake clamps of ``sym_ready`` and
       ``dec_valid`` first, through registers timed in one cycle to both
       edges (the east one stands in the east strip). Isolation follows one
       edge later. The ``clk``-side registers that do this are reset only by
       ``rst_n``, so ``presetn`` alone cannot skip the order.
     - ``test=pwrack`` and ``test=preset_reset`` (no byte changes while
       offered), the clamp-bank assertions, single-cycle timing of the
       handshake enables in ``func``
   * - C2
     - VDD ramps with VDD_SW off, both resets low and no clock. Isolation and
       ``pwr_req`` come from registers with synchronous resets, so they power
       up at random, and ``pwr_req`` high switches VDD_SW on outside the
       sequence.
     - serious
     - The isolation enable is gated by ``rst_n`` itself and ``pwr_req`` by
       ``rst_n | presetn``, both in always-on gates, with ``test_mode``
       overriding them. With both resets low every clamp is closed and
       ``pwr_req`` is low before any clock edge.
     - The four-state reset run starts from unknown state with the clocks
       stopped; ``test=testmode`` checks the override

Faults found during design
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The core leaves reset three edges before the ``sym_ready`` handshake
       clamp opens, and its own ``sym_ready`` is already high, so a waiting
       source's word was taken twice.
     - serious
     - ``sym_valid`` reaches the core through the west handshake clamp too.
     - ``test=powercycle``
   * - D2
     - A ``core_off`` sample could predate a power-up that the ``clk`` side
       had only just started, and ``pwr_req`` fell with the core clock
       running.
     - serious
     - The sequencer trusts ``core_off`` only after ``seq_run`` has been low
       for three ``pclk`` edges.
     - ``test=pwrack`` (a pulse in ``REQ``), ``test=preset_reset``
   * - D3
     - Gating the clamps with the reset synchronizer's output made a timed
       path from the west synchronizer to the east clamps that missed the
       output budget by 1.3 ns at placement.
     - moderate
     - The clamps are gated by the ``rst_n`` port itself, an asynchronous
       path bounded by its own delay limit, and the handshake enables stay
       plain registers.
     - Placement timing in ``func``
   * - D4
     - At 62% utilization the 8,000 um2 of standard cells give a core 643 um
       wide, 14 um short of the macro rows with a 50 um west strip and gaps
       between pairs.
     - moderate
     - The west strip is 40 um (still under the bump column at x = 25 um)
       and the backs of neighbouring pairs abut.
     - Floorplan and scan check
   * - D5
     - The scan output buffers went in before the chains were stitched,
       inside the clamps' hierarchy; the stitch took a buffer for the clamp
       and joined each core chain's end past the clamp's AND, so the core's
       scan outputs followed the chains while the core was isolated.
       Equivalence, run with ``scan_en`` and ``test_mode`` at 0 and without
       the scan outputs, did not see it.
     - serious
     - The buffers go in after the stitch, and the stitch accepts only a
       clamp's AND as the driver of a core scan output.
     - Sign-off gate simulation of the final netlist (third full run,
       ``runs/08_third_signoff.rst``); the scan-shift run now closes
       isolation after the shift and checks ``scan_out[13:0]`` at 0
   * - D6
     - Synthesis wrote the reset bypass multiplexer with its consensus term
       (test input AND functional input), so ``presetn`` reached the APB
       registers whatever ``test_mode`` held; later the layout repairs
       swapped the AO22's pin pairs and hung other loads on its inverter,
       with the same effect for ``rst_n``.
     - moderate
     - ``vd_test_mux``: one kept inverter and one AO22, left untouched by
       the layout repairs.
     - Sign-off crossing check
   * - D7
     - The layout's own timing of the routed design saw no wires, since the
       extraction reached the timer only when written and read back as
       SPEF; the ECO stage repaired against that timing.
     - moderate
     - The ECO stage and the route report read the extraction back as SPEF.
     - Route report; sign-off slack and slew
   * - D8
     - Always-on nets that cross the switched region (``test_mode`` and
       ``scan_en`` to the east strip, ``scan_out[14]`` from it) kept 600 um
       wires, since no always-on buffer may stand in the switched region:
       slews up to 1.7 ns.
     - moderate
     - Always-on repeaters every 120 um in the south band.
     - Route report slew count; sign-off electrical check
   * - D9
     - The south band's M5 straps were too short for a via stack to its M8
       strap, so the band's and the east strip's current ran 600 um on the
       band's 0.288 um M6 strap alone (4.31% drop on VDD against 2.4%).
     - serious
     - Two VDD M8 straps through the band (2.0 and 1.6 um), joined to its
       M6 strap by an M7 stub at each M5 strap.
     - Sign-off static IR
   * - D10
     - Case analysis holds ``scan_en`` and ``test_mode`` in every mode, so
       the timer gave their trees no slew and the repairs left them at up
       to 0.46 ns at SS, which the sign-off's slew check counts.
     - moderate
     - Every slew repair, and the route report's count, runs with those
       ports free of case analysis.
     - Route report slew count; sign-off electrical check
   * - D11
     - A setup repair hung the ``pwr_req`` gate straight on the ``rst_n``
       port net beside its buffer, and the ``scan_out[14]`` repeaters, driven
       from the east strip, joined the east strip's group and were
       legalized there, 600 um from their port (1.1 ns slew).
     - moderate
     - Port nets are kept from the repairs once buffered, and the band's
       repeaters join no domain group.
     - Sign-off electrical check (port buffers, slew)

Findings at hand-off
--------------------

A review of the signed-off repository for hand-off to chip integration found
the faults below (H) and the gaps in the hand-off views (J).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The scan capture cycle (``test_mode`` 1, ``scan_en`` 0, every clock at
       10 ns) was never timed, so the reset test bypass, the clock gates'
       test enables and the capture paths went unchecked for hold at FF.
     - serious
     - A ``capture`` mode with its own constraints, timed at every corner.
       Its only finding was the polynomial crossing, which test_mode leaves
       unqualified: the tester pulses one clock in each capture cycle, and
       the crossing is listed for that mode with this reason.
     - Sign-off ``slack``, ``electrical`` and ``crossings`` in mode
       ``capture``
   * - H2
     - ``rst_n`` falls just before a ``clk`` edge while the power controller
       is in HALT. The status clamps closed with ``rst_n``, so ``halted`` and
       ``decoding`` changed between edges and raced the reset synchronizer's
       output to ``state_q``, ``count_q`` and the core clock enable.
     - serious
     - The status clamps take the isolation register alone (``status_enable
       = test_mode || isolation_open``), so ``rst_n`` reaches the controller
       only through its synchronizer. The crossing entry that excused the
       race is deleted.
     - Sign-off ``crossings`` without the entry; ``make powercycle-gate``
       (no always-on register unknown)
   * - H3
     - ``rst_n`` alone falls mid-transfer with ``dec_valid`` and
       ``dec_ready`` high. ``dec_data`` passed one clamp and ``dec_valid``
       two, so a receiving edge could take a byte with ``dec_valid`` high and
       data bits already cleared.
     - serious
     - Each ``dec_data`` clamp is held open by the clamped ``dec_valid``
       through a kept OR gate, so ``dec_valid`` falls first and the data
       clamps to 0 after it (interface document, Reset during a transfer).
     - ``make stream-order`` on the routed layout at SS, TT and FF;
       ``test=rst_reset`` (a byte of 0xFF on offer at the fall)
   * - H4
     - The clock tree was the stock builder's, and the plan's early macro
       branch had been dropped with no record.
     - moderate
     - An early branch for the 8 metric macros was built and signed off: it
       cut their input hold buffers from 566 to 141, but the decision banks
       lost their lead and took 1,122 more, and sign-off setup fell from
       +31.7 to +13.0 ps. The stock tree stays, and the plan now describes
       it and the trial.
     - ``make clock-report``; ``runs/11_handoff_closure.rst``
   * - H5
     - Global routing had 882 gcell edges over adjusted capacity, at the
       mouths of the two metric channels where the ACS slices meet the
       macros' read and write buses, so an ECO had no routing room there.
     - moderate
     - Open. Wider metric channels (30 um) and a higher or lower placement
       density were tried; none gave a placement without overflow whose
       timing held from one netlist to the next. The channels stay at 18
       um, and the map of the released layout is committed. After the
       release, the tracks in use show the cause: M6 and M4 in the band are
       82 to 95% full from the first metric channel to the first decision
       column, against 47 to 60% for M6 over the macros, so the overflow is
       traffic through the band rather than pin density at the mouths.
       Twelve placement trials (the router's adjustment given to the
       placement, density caps, blockages at the mouths, densities of 0.50
       to 0.80, the kit's delay cells for hold, the slices' registers held
       at their channels) at best halved the overflow,
       and cost up to 118 ps of setup; a floorplan with a decision column
       between the metric pairs made it 18 times worse. Each remedy found needs a change to
       the specification or the plan: a taller band, signals on M8, fewer
       grid via stacks, or less write traffic between the metric channels.
     - ``runs/congestion.png``; ``runs/11_handoff_closure.rst``;
       ``runs/13_routing_margin.rst``; ``make congestion-table``
   * - H6
     - The static drop passed only on an assumed 16 um bump pad; fed at one
       point per bump, an earlier grid dropped 4.31% on VDD.
     - serious
     - See ``runs/11_handoff_closure.rst`` for the drop with the pad and
       with one point per bump on the released grid.
     - Sign-off ``ir``, with the pad feed and with ``-D feed=point_bumps``
   * - H7
     - Power and drop took the moderate workload, not the specification's
       peak of noisy symbols at full rate.
     - moderate
     - A peak run (``test=peak``), and ``[power] workload`` set to it,
       since it draws more (123.38 against 123.24 mW on the layout of run
       16).
     - Sign-off ``power`` and ``ir``
   * - H8
     - Pins were spread along each edge in the placer's own order.
     - minor
     - Pins stand in groups by interface (plan, Floorplan), from queries
       of the macro rows.
     - ``make check-floorplan`` (pin order)
   * - H9
     - The floorplan typed the macro size, and the placement and grid
       scripts carried bare offsets.
     - minor
     - Each is a named quantity, taken by query where it can be.
     - Reading of ``flow/floorplan.tcl``, ``flow/place.tcl`` and
       ``flow/pdn.tcl``
   * - H10
     - The integration notes said that only M8 and M9 carry the supply, and
       the plan described a clock structure that was not built.
     - minor
     - Both documents now describe what is built.
     - Reading of the integration notes and the plan
   * - J1
     - The timing models gave ``dec_valid`` and ``dec_data`` the isolation
       register's two-cycle arc, about 260 ps late at SS, so the next level
       would see a miss that the block does not have.
     - serious
     - The model-writing session takes the isolation register's setup arcs
       out, on the clamp banks' assertion that isolation switches only
       behind a low handshake clamp, and the views' parasitics come from the
       sign-off's extraction rules.
     - ``make views-check``: SS and FF models in a wrapper with the port
       budgets, within 5 ps of sign-off's port slack or explained
   * - J2
     - The power intent declared no isolation on the core outputs.
     - moderate
     - The clamps are the isolation strategies, enable low, clamp value 0,
       with the three enables as built, and the supply states carry the
       corners' voltages.
     - ``make views-upf`` (each strategy traced to its clamps)
   * - J3
     - The power cycle ran only on the RTL, with six core outputs forced.
     - serious
     - It also runs on the routed netlist, with every output of the
       switched domain unknown while it is off.
     - ``make powercycle-gate`` in ``make ci`` and ``make signoff``
   * - J4
     - The drop maps had no scale or outline, and the layout picture showed
       no cells.
     - minor
     - Redrawn with outline, region, bumps, scale, limit and worst point,
       and the cells coloured by domain and unit.
     - ``make pictures``
   * - J5
     - The integration notes left out clock latency, the bump contact, the
       reset rule, the views' use and the test protocol.
     - moderate
     - Completed (integration notes).
     - Reading of the integration notes
   * - J6
     - The README carried the run history.
     - minor
     - The README is short and the history is in ``runs/``.
     - ``runs/runs.rst``, release section

Change request: two's complement symbols
----------------------------------------

Release 1.1 adds ``CONFIG.SYM_SIGNED``, which inverts bit 3 of every symbol,
as an ECO on the routed database of release 1.0. The change was worked
through before its patch was written (K1 to K7), and two more faults were
found while the ECO stage was brought up (K8, K9). Slacks are those of the
release's sign-off, run 46.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - A ``CONFIG`` write whose access phase is the last ``OFF`` cycle, in
       which the sequencer leaves for ``REQ``. A single master can place it
       there only while a stale ``pwr_ack`` holds ``OFF``, because a write
       right after the ``CTRL`` write that sets ``POWER_ON`` comes a cycle
       too late. Without a rule the bench could not tell whether the write
       lands.
     - moderate
     - The state is taken in the access phase, so the write is accepted. The
       core clock starts only after ``pwr_ack`` has risen, been synchronized
       and the core has been reset for 16 cycles, so the new level is settled
       long before the first core edge. The interface states the outcome.
     - ``test=signed`` (write in the last ``OFF`` cycle, ``pwr_req`` rising
       at the same edge, then a two's complement decode)
   * - K2
     - ``presetn`` in ``RUN`` clears ``SYM_SIGNED`` at a ``pclk`` edge while
       the core clock still runs for the few cycles of the abort.
     - minor
     - None. The abort discards the core's state and its undelivered output,
       and the clamps hold the ports, so the format of those cycles is never
       seen. Decoding after the next power-up uses the reset value, 0.
     - ``test=preset_reset`` (``CONFIG`` cleared by ``presetn``)
   * - K3
     - The core has no copy of ``SYM_SIGNED``: the always-on register drives
       the branch-metric adders directly, across the domain edge and from
       ``pclk`` to ``clk``.
     - moderate
     - Taken like the polynomials: the level changes only in ``OFF``, with
       the core clock stopped, and the core reads it at every step. The
       crossing is listed with the polynomials' reason, and the ``pclk`` to
       ``clk`` bound of one ``clk`` period times the path to the pair
       registers. An input of the switched domain needs no isolation.
     - ECO sign-off (crossings, slack); ``test=signed`` (a power cycle with
       ``SYM_SIGNED`` at 1)
   * - K4
     - In the scan capture mode ``test_mode`` holds the core clock gate open,
       so the pair registers capture through the conversion, which reads
       whatever value the ``pclk`` chain shifted into ``CONFIG``.
     - minor
     - The tester pulses one clock in each capture cycle and ``CONFIG``
       changes only at ``pclk`` shift edges, as the polynomials do. The
       capture-mode crossing row carries the same reason.
     - Equivalence in the capture mode on the ECO netlist; ECO sign-off in
       ``capture``
   * - K5
     - A conversion at the input buffer's write puts an XOR on the
       ``sym_data`` paths at the west edge, where ``sym_valid`` to the buffer
       has 37.6 ps of setup slack at SS and ``sym_data`` 13.5 ps of hold at
       FF, inside the 300 ps input budget.
     - moderate
     - The conversion stands at the buffer's read, on the head register's
       four sign bits ahead of the branch-metric adders, whose worst setup
       slack is 118.8 ps (``pair_high[14]`` from ``head[8]``). Four XNOR
       gates touch no port path.
     - ECO sign-off (slack at the port registers and in ``func``)
   * - K6
     - The new register needs a chain place: a chain that ended on it, or on
       a synchronizer's first stage, or that crossed domains, would break the
       shift mode or the crossing check.
     - minor
     - ``CONFIG`` joins the always-on ``pclk`` chain ahead of the nearest
       ``pclk`` register of that chain, which keeps its ends. The chain
       grows by one flop.
     - ``make scan-shift`` on the ECO netlist; ECO sign-off in ``shift``
   * - K7
     - The new register adds a sink to the ``pclk`` tree, which the
       ``[frozen]`` check holds to release 1.0's.
     - minor
     - Its clock pin joins the leaf net of the nearest ``pclk`` register.
       No tree cell is added or moved, and the added sink stands under the
       ``[frozen]`` exceptions with its reason.
     - ECO sign-off (frozen, clocks)
   * - K8
     - Every load of a head sign bit was moved to the converted bit, which
       also converted the input buffer's own hold path (the head register's
       enable feedback), and one inverter fed both the hold path and the
       adders.
     - serious
     - The ECO stage sorts each load by the registers that it reaches: the
       hold path keeps the register's bit, the adders take the converted
       one, and a gate that feeds both is cloned.
     - Equivalence of the ECO netlist with the patched RTL (``make
       eco1-equiv``), ECO sign-off (equiv)
   * - K9
     - The cone copy read a routed gate in place of the ``pclk`` domain's
       reset, since both agreed under 65,536 random patterns. The gate is the
       reset ANDed with "no accepted write of ``POLY1``", which differs in 4
       rows of its 2,097,152, so a ``POLY1`` write would have cleared
       ``CONFIG``.
     - serious
     - A routed gate is read in place of a gate of the new cone only once
       both truth tables over their leaves agree.
     - ECO sign-off (equiv), ``make eco1-equiv``

The ECO targets named in K1 to K9 (``make eco1-equiv`` and the rest) stand
in release 1.1's commit, dc43e15, since release 2.0 carries the register in
its RTL.

Release 2.0: the 1.5 GHz grade
------------------------------

Release 2.0 is a new layout of release 1.1's function at 666.6 ps, in release
1.1's outline and with its pins. Five faults were found in the plan of the
grade before the work began (G1 to G5), and the grade's own risks were worked
through as the RTL, the flow and the floorplan changed (G6 onwards).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - With each bump fed at its centre, release 1.0's grid dropped 2.36%
       on ``VDD_SW`` and 2.35% on ``VSS`` at 122.7 mW. At the 1.5 GHz peak
       workload, about 136 mW, that scales to about 2.6%, over the 2.4%
       limit. The plan quoted only the pad-fed 1.28%.
     - serious
     - The centre-fed drop stays a target on each rail. The grid is
       redesigned in the floorplan trial, before timing closure.
     - Sign-off ``ir`` at the peak workload, pad-fed, and ``-D
       feed=point_bumps --only power,ir`` on the release layout
   * - G2
     - The lock held the bench but not the expected outputs that it reads,
       so a changed model could rewrite the cases and let a wrong decoder
       pass. Its cell limit and the size check's 1.5 times allowed 225,000
       cells.
     - serious
     - The lock holds the 39 case files, which the merged generator writes
       byte for byte. The cell limit is 100,000, twice the plan's 75,000
       with the size check's margin. The bench's default period stays as
       locked, and the plusarg that sign-off passes overrides it.
     - Lock check; ``--only lock,design,bench`` at 666.6 ps on the merged
       RTL; ``python3 model/gen_cases.py --out tests/cases`` leaves the tree
       unchanged
   * - G3
     - A spare flop with its clock and data tied has no reset and is never
       clocked, so it stays unknown in the four-state power cycle, which
       allows no unknown always-on register. Left off the chains it fails the
       scan check, and spares enlarge the denominator of the SLVT share.
     - serious
     - Each spare flop is clocked from a nearby leaf of its domain's tree,
       its data input tied, and stitched into its domain's chains. The SLVT
       share is counted without spares.
     - ``make powercycle-gate`` and ``make scan-shift`` on the release
       layout; ``make check-floorplan``
   * - G4
     - Footprint compatibility was a note. An outline of 650.00 by 217.38 um
       or a moved pin passes every limit, and the chip can then take only
       one grade. The outline was also sized from the netlist's area, so the
       merged register alone widened the die by 0.32 um.
     - serious
     - The outline is release 1.1's, fixed in the floorplan script. The
       sign-off configuration's ``[frozen]`` table keeps ports, pins, pin
       order and outline against release 1.1's floorplan, which ``make
       release-floorplan`` builds from its commit. A pin that must move is a
       listed miss.
     - Sign-off ``frozen``, judged, on the release layout
   * - G5
     - With the lock of 2.0 in place, ``make signoff`` on release 1.1's
       commit fails the lock comparison, since the limits and the bench
       differ, so release 1.1 cannot be signed off again in this checkout's
       place.
     - serious
     - Accepted: the lock holds one release line. The README names the
       limits that each release was signed off under, which its own commit
       holds, and says that such a rebuild fails only the lock comparison.
     - README, section on releases
   * - G6
     - Synthesis reads the constraints from a sandbox of folders, and the
       constraints now read the period from ``design.json`` in the project's
       root. The file could not be opened there, synthesis only warned, and
       the first trial netlist was built with no ``clk`` at all.
     - serious
     - Synthesis may read the project's root, and the flow stops on any
       constraint line that synthesis could not run.
     - ``make synth``; the stop was seen on the first trial's log
   * - G7
     - Spare gates and flops against the checks: unloaded outputs, tie cells
       in the wrong domain, a switched spare that drives an always-on pin, an
       unknown spare flop in the power cycle, a spare flop that the
       equivalence proof cannot match.
     - moderate
     - Gate inputs are tied by tie cells of their own domain and outputs are
       left open. The spare flops shift in their domain's chains, with their
       data inputs tied, so that they are known once their domain is on.
       Nothing in the switched region drives the always-on domain from a
       spare.
     - Sign-off ``structure``, ``equiv``, ``crossings``; ``make
       powercycle-gate``, ``make scan-shift``, ``make equiv``
   * - G8
     - Hold at FF with more fast cells on the critical paths: each SLVT
       swap on a short path takes hold margin, at both corners.
     - moderate
     - Hold is repaired at SS and FF from the clock tree on, with a 15 ps
       margin, and again on the routed wires.
     - Sign-off ``slack`` at FF in every mode
   * - G9
     - The port budgets are absolute (300 ps in and 330 ps out on the
       streams), so at the shorter period the stream registers keep less
       room for wire: the output packer, placed where timing-driven
       placement put it, missed ``dec_data`` by 150 ps and the ``dec_ready``
       input by 106 ps in the first routed trial.
     - serious
     - The output packer is held at the east end of the central channel,
       beside the decoded-stream pins and the east clamps, as the input
       buffer is at the west end.
     - Sign-off ``slack`` on the ports in ``func``
   * - G10
     - The decision read missed 666.6 ps by 110 to 158 ps after the clock
       tree: the macro's derated 240 ps clock-to-output and the whole
       256-to-1 select in one cycle, into a register whose clock came 80 ps
       before the macro's. The banks' clock gate enables came from the
       traceback's request through two gates, and missed by 70 to 160 ps.
     - serious
     - A read now takes six cycles and one is issued every three: the
       request and address are registered in the bank, the select is split
       by a register between its 16-bit group and its pair, and a column
       register carries the bit back. The next read is issued before the bit
       returns, with both candidate bits returned, and the pointer picks one
       with its own bit 0. The bit is ready by cycle 241 (244 with three
       retries) of the 248 allowed. After the clock tree the read came to
       +9.4 ps and the gate enables to +23.2 ps in the trial build.
     - Sign-off ``bench`` (272 cycles a step, every case), ``mutants``;
       equivalence of the layout netlist; sign-off ``slack``
   * - G11
     - The core reset reached every bank's ``write_pending`` and return
       registers across the decision columns (-128 ps after the clock tree),
       and through them the bank clock gates' enables.
     - moderate
     - The bank's flops have no reset. Its requests come from reset
       registers and are low from the first reset cycle, so the bank is idle
       within five cycles, inside the 16-cycle core reset; a power-down
       mid-step rebuilds it the same way.
     - ``test=rst_reset``, ``test=powercycle``; ``make powercycle``, ``make
       powercycle-gate``, ``make reset-x``
   * - G12
     - The branch metrics' row term was decoded from ``step_cycle``, whose
       step-start logic put it 120 ps over at 666.6 ps.
     - moderate
     - The step control keeps a copy of the row count, ``term_row``, which
       counts while ``step_cycle[8]`` is 0 and waits at 0 otherwise. The
       branch metrics read the row only in cycles 0 to 255, where an
       assertion holds the copy equal to ``step_cycle[7:0]``.
     - Sign-off ``bench`` with the assertion; sign-off ``slack``
   * - G13
     - The metric pipeline (the ACS compare and select, the best-state tree)
       missed by 100 to 150 ps after the clock tree in the first trials. It
       uses six of its seven cycles from a metric macro's read to the write.
     - serious
     - A re-timing that used the seventh cycle (the decision from the
       operands, compare and select in separate cycles, a best-state tree of
       two-cycle stages) was built, passed the bench and the mutants, and was
       not taken: synthesis still built its 16-bit carry chains as ripple
       chains, since it finds the clock out of reach by about 100 ps
       elsewhere and then lets every path miss by as much. After the clock
       tree the metric memory and branch metric paths were cleared, but the
       compare-select paths came out 7 to 17 ps worse and the paths into the
       best-state tree 74 ps worse, for 2,453 more registers. The layout's repairs, given a higher price of speed in
       area, brought the classes to within a few ps in the routed trials.
     - Sign-off ``slack`` on the release layout; ``runs/15_grade_1_5ghz.rst``
   * - G14
     - The stream inputs arrive 300 ps after the mean clock arrival, and
       each steered a wide register set: ``sym_valid`` the write enables of
       all 128 bits of the input buffer and its head register (-50 ps in the
       routed trials), ``dec_ready`` the output buffer's fill count through
       an adder ahead of ``dec_valid``.
     - serious
     - The input buffer writes the free slot at its write pointer in every
       cycle with space, and only the pointers and the fill level follow
       ``sym_valid``; the head register loads the port's word whenever the
       buffer is empty or its one word is popped, which a push then keeps.
       The output packer builds the kept and the popped outcome of the fill
       count and of ``dec_valid`` from registers, and the pop picks one
       last. Both are the same at the ports.
     - Sign-off ``bench`` (``backpressure``, ``slow``, ``peak``),
       ``coverage``, ``mutants``; equivalence of the layout netlist
   * - G15
     - The core clock gate stands at the root of the tree, so its enable is
       due about 400 ps before the registers' clock, and the enable passes an
       OR with ``test_mode`` (-25 ps in one routed trial, placed 47 to 100 um
       from its register).
     - moderate
     - Placement holds the gate and its enable register together in the
       west strip by the ``clk`` pin. Moving ``test_mode`` to the gate's test
       enable beside ``scan_en`` was tried and taken back: the scan stitching
       joins every test enable pin to the scan enable, so in the layout
       netlist ``test_mode`` no longer opened the gate, which the
       equivalence proof in the capture mode found.
     - ``make equiv`` (capture mode); sign-off ``slack``
   * - G16
     - The path from ``halt_req`` to ``sym_ready`` runs through the input
       buffer in the switched domain and back through both west clamps, and
       missed by 42 ps from where placement put the register.
     - moderate
     - Placement holds ``halt_req`` in the west strip beside the input
       buffer. The core's ``halted``, held beside it in one trial, lost 22
       ps on its way to the east handshake register and is left free.
     - Sign-off ``slack`` on ``sym_ready``
   * - G17
     - At a fall of ``rst_n``, ``dec_valid`` must fall before any
       ``dec_data`` bit, and the data clamps' hold inputs branch off
       ``dec_valid``'s net ahead of its port buffer. The hold repair padded
       that branch with a buffer for an end that already met hold, which
       delayed ``dec_valid`` alone: the order failed by 0.9 ps at TT and
       1.3 ps at FF in the first release build.
     - serious
     - The ECO stage takes hold buffers off that branch; the port keeps
       about 38 ps of hold at FF without it, and the order holds by 41, 25
       and 17 ps at SS, TT and FF on that build.
     - ``make stream-order``; sign-off ``slack`` (hold at the ports)
   * - G18
     - The port budgets count from clk's mean clock arrival, and each
       register on a port path must arrive within 5% of the period of it.
       The tree builder balanced the always-on leaves by the ``clk`` pin
       against the core's gated branch only coarsely: in run 65 the
       isolation, handshake, halt and reset-synchronizer registers and a west
       spare flop came 40 to 46 ps early at SS by the flow's extraction
       (42 ps by the sign-off's), over the 33.3 ps allowed. The estimates
       before routing put the same registers within 30 ps.
     - serious
     - The ECO stage balances them on the routed extraction: each port
       register more than 28 ps early gets the fewest clock buffers on its own
       pin that bring it within that, one chain for each leaf net, and the
       hold buffers just after it come out before the hold repair runs. A
       register that captures straight from a scan input port takes the same
       buffers on its scan input, since in the ``off`` mode that port counts
       from the always-on registers' own mean, which the func-mode repairs do
       not see. Delaying the whole always-on branch to the mean left the east
       handshake register's clamped ``dec_data`` paths 27 ps short (run 70)
       and was not taken.
     - Sign-off ``clocks`` (port skew in every mode and corner) and
       ``slack`` (hold into the scan inputs in ``off``)
   * - G19
     - The repairs before routing swap cells to SLVT on the estimates'
       slack, which the routed extraction reads tens of ps better: the
       routed layout of run 65 had 33.1% SLVT cells, over the 28% cap, most
       of them with 50 to 200 ps of setup slack at SS.
     - moderate
     - After its repairs the ECO stage gives each SLVT cell off the clock
       tree with 30 ps of setup slack or more its LVT twin, most slack first,
       and takes the swap back where the cell's slack falls under 30 ps; the
       twins share footprint and pins, so no wire moves for it. The clock
       tree keeps its SLVT buffers: a trial that swapped them too moved the
       mean arrival by 11 ps.
     - ``make check-layout`` (the SLVT share of the routed cells); sign-off
       ``slack``

Change request: inverted code outputs
-------------------------------------

Release 2.1 adds ``CONFIG.CODE_INV``, which decodes each lane whose generator
output is sent inverted as the complement of its symbols, as a metal-only ECO
on release 2.0's routed database. Three faults were found in the plan of the
change (E1 to E3), and the ECO's own risks were worked through before its
patch was written (E4 onwards).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The released bench writes all ones to ``CONFIG`` and expects 0x1, then
       0xFFFF_FFFE and expects 0x0. With ``CODE_INV`` read back it gets 0x1F
       and 0x1E, so the bench fails. The floorplan check holds every spare's
       inputs to its tie net, so every spare that the ECO uses fails it too.
     - serious
     - The released bench stays as it is. The ECO's bench change is part of
       its patch, within the same twelve runs: each lane inverted alone and
       all four, with ``SYM_SIGNED`` at 0 and 1, kept through ``rst_n`` and a
       power cycle, cleared by ``presetn``, refused outside ``OFF``. The
       model's generator writes the new cases as new files. The spare check
       holds only the unused spares to their ties and lists the used ones.
     - ``bugloss_vd_eco2`` sign-off ``bench`` and ``faults``; ``make
       eco2-checks`` (the layout check on the ECO layout), seen to fail on a
       used spare left tied
   * - E2
     - Rebuilding release 2.0 in a second tree leaves nothing that ties the
       rebuilt start to run 74's database. A tool or thread change would
       drift it, and the frozen comparison and the mask comparison would
       then pass against a layout that is not the released one.
     - serious
     - The RTL, bench, constraints and flow stay at release 2.0's content,
       and the change is a patch applied to a copy. The SHA-256 of run 74's
       routed DEF and of its GDS base layers are kept with the ECO, and the
       ECO stage stops when the rebuilt start differs.
     - The ECO stage's start check, seen to fail once on a changed start;
       ``make ci`` on a clean checkout
   * - E3
     - Complementing lane *i*'s symbols at the input buffer's head, where
       ``SYM_SIGNED`` acts, takes 16 XOR functions. The spares have no XOR
       (an AO22 with inverters makes one), they are spread over some 240 um
       of clusters, and the path is one that release 1.1's ECO already had
       to relieve with cloned inverters, which a metal-only change cannot
       add.
     - serious
     - The inversion stands at the row term: ``row_term[i]`` takes
       ``CODE_INV[i]`` in its XOR, four XOR functions for every branch of all
       64 units, on a path with no adder. The patch makes the change at that
       register, so equivalence matches it. On the rebuilt release 2.0 the
       register's own input had 63 to 109 ps of setup slack, too little for
       a spare XOR beside it, so the layout puts each XOR at the input of the
       row term's parity tree with the most slack (126 to 159 ps), where the
       register's next state is affine in that net.
     - Routed timing of the ECO at SS and FF in every mode (``bugloss_vd_eco2``
       ``slack``); ``equiv`` in the functional, reset and capture proofs
   * - E4
     - A ``CONFIG`` write in the same ``pclk`` cycle as a sequencer event, or
       while ``presetn`` is asserted.
     - moderate
     - Sequencer events touch neither ``SYM_SIGNED`` nor ``CODE_INV``, and the
       state is taken in the access phase, so the write lands whenever its
       access phase is an ``OFF`` cycle, the last one included. The
       synchronized ``pclk`` reset blocks the access and clears the bits in
       the same edge, ahead of any write.
     - ``test=signed`` (write in the last ``OFF`` cycle), ``test=apb``,
       ``test=preset_reset``; ``equiv`` reset proof
   * - E5
     - The new bits at power-up of the always-on supply, and in the scan
       capture mode.
     - moderate
     - At power-up the bits are unknown until the first ``pclk`` edge with
       the synchronized reset low, as ``SYM_SIGNED`` is. In the capture mode
       they feed the core unqualified, as the polynomials and ``SYM_SIGNED``
       do, and change only on ``pclk``.
     - ``make eco2-checks`` (reset from an unknown state); sign-off
       ``crossings`` in the capture mode, with the spare flops named beside
       ``SYM_SIGNED``
   * - E6
     - The spare flops have no reset pin, while the RTL resets ``CODE_INV``
       with ``presetn``.
     - serious
     - The APB registers' reset is synchronous, so the synchronized
       ``pclk`` reset is gated into each spare flop's data input, which gives
       the same next state as the RTL at every edge.
     - ``equiv`` reset proof; ``test=preset_reset``; the ``not_reset_by_presetn``
       fault
   * - E7
     - The row term's register captures through an XOR made of spare cells
       in a switched-region cluster 27 um from its parity tree, on wires that
       detour to reach them, and the bit's path from its pclk flop, bounded
       to one core clock period, now runs through the rest of the tree.
     - moderate
     - The clusters are chosen by slack and distance on the rebuilt start,
       the XOR forms of least delay go to the lanes of least slack, and
       buffers of the bit's own cluster drive the wires into the switched
       region. Hold is mended only with spare buffers and inverters, and a
       shortfall is listed with its figure.
     - ``bugloss_vd_eco2`` ``slack`` at SS and FF in every mode; the ECO's
       route report
   * - E8
     - The used spare flops sit in scan chain 15 of the ``pclk`` domain. A
       data input taken off its tie must not break the chain or its order.
     - moderate
     - Only each used flop's data input is rewired. Its scan input, scan
       enable and clock stay as routed, so the chain keeps its length and
       order.
     - ``make eco2-checks`` (scan shift through every chain on the ECO
       netlist); sign-off ``frozen`` (clock tree)
   * - E9
     - A metal-only change must leave the base layers and the power layers
       as released, and a router that reroutes neighbours could reach M8.
     - serious
     - The changed nets are routed on M1 to M7 alone, fill is neither taken
       out nor put back, and a layer-by-layer comparison of release 2.0's
       and release 2.1's GDS lists the layers that change and fails on any
       layer below M1, on M8, on M9 and on the vias to them.
     - ``make eco2-masks``, seen to fail on a GDS with one cell moved;
       sign-off ``frozen`` (base layers, power layers)
   * - E10
     - A read-back or refusal path that crosses from the switched region into
       the always-on domain would go unknown while the core is off.
     - serious
     - The read-back and write logic use spare gates of the west strip, on
       ``VDD``, fed only by always-on nets. The only new wires into the
       switched region are the four ``CODE_INV`` bits.
     - Sign-off ``crossings``; ``make eco2-checks`` (power cycle on the
       routed netlist with ``CODE_INV`` at 0 and with inverted lanes)

Fault report: restart in DOWN and unit assertions
-------------------------------------------------

Release 2.2 mends two faults that releases 2.0 and 2.1 share, as an ECO on
release 2.1's routed database. A core restarted by ``rst_n`` while the
sequencer is in ``RUN`` ran its power-up on after the sequencer had gone to
``DOWN``, and opened ``sym_ready`` for one cycle (F1). The unit assertions of
the core were disabled only by each unit's reset register, which holds its
start value at the first core edge of a power-up (F2). The ECO's own risks
follow (F3 onwards).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - ``rst_n`` low for 4 to 12 ``clk`` cycles, released 3 to 10 cycles
       before the sequencer goes from ``RUN`` to ``DOWN``: 14 to 22 cycles
       into ``DOWN``, ``sym_ready`` is high for a cycle and a symbol word is
       taken, then lost by the power-down.
     - serious
     - The reset, wake and open states of the power controller leave for
       the stop state when the run request falls, as they do when power
       falls, so the handshake clamps never open.
     - ``test=rst_reset`` (six release points, then a full power-up);
       sign-off fault ``restart_runs_on``
   * - F2
     - A power-up from all-ones core state: ``read_slot_range``,
       ``read_slot_not_written`` and ``single_return`` fire in the core's
       reset cycles (from random starts also ``bit_in_return_cycle`` and
       ``term_row_follows``).
     - moderate
     - Every assertion of ``vd_dec_mem``, ``vd_traceback``, ``vd_step_ctrl``
       and ``vd_out_pack`` is also disabled by the core's reset input.
     - ``test=slow`` from all ones; sign-off fault
       ``assertions_on_unit_reset``
   * - F3
     - The resynthesized power controller gives the two handshake registers
       and ``core_on`` one shared next-state net, seven gates deep. The east
       handshake register takes it through a 20-stage repeater chain along
       the south band, and a copy of that cone missed setup by 137 ps on the
       flow's timer.
     - serious
     - Those three registers keep their old cone. The gate ahead of its last
       NOR2 is copied for the NOR2 alone, with its ``OPEN``-to-``ON`` term
       taken through an OAI211 that forces it while run is low in ``OPEN``.
       The late ``halted`` path keeps its gates, and the east register keeps
       its chain.
     - ``make eco3-report`` (+11.7 ps on the flow's timer at SS, from -2.3
       ps on release 2.1); sign-off ``slack``; equivalence
   * - F4
     - New gates that read the old cones' nets load them: an inverter of the
       state register fed six more gates and the east register's path lost
       40 ps.
     - moderate
     - The copied cones read registers and named cells alone, each through
       one buffer of its own.
     - ``make eco3-report``
   * - F5
     - New cells of the always-on power controller placed in the switched
       region, or legalized far from their loads.
     - serious
     - Each new cell is placed at the mean of its always-on neighbours, joins
       their group, and every other cell is locked while it is legalized.
       The stage fails on a new cell inside the switched region. The old
       cones' dead gates are removed first, so the new cells take their
       sites.
     - Sign-off ``crossings``, ``frozen`` (placement, 0 cells moved);
       power cycle on the routed netlist

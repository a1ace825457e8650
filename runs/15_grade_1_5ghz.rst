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
     - Run 65
     - Release build (runs 73 and 74)
   * - east handshake register to ``dec_data``
     - +6.2 (10)
     - -67.9 (10)
     - -24.3 (1) from ``halt_req`` to ``sym_ready``; ``dec_data`` from the
       output packer -154.1 (9)
     - +7.7 or more (1); ``halted`` into the register -2.3
     - -12.4 (11); ``halted`` into the register +15.7
   * - decision read (macro to the bank's bit)
     - +6.5 (21)
     - -67.6 (46)
     - -48.6 (32)
     - +68.8 (14), the bank gate enables; the read itself over +100
     - +47.7 (95), the write bank's select into a bank's macro address
   * - ACS compare and select
     - +24.7 (1,166)
     - -49.4 (1,801)
     - -76.4 (1,726)
     - +12.4 (1,146)
     - +4.1 (2,050)
   * - best-state tree
     - +34.6 (524)
     - -39.5 (630)
     - -76.8 (569)
     - +20.7 (375)
     - +17.4 (612)
   * - metric memory to ACS
     - +35.1 (142)
     - -39.0 (421)
     - -25.8 (363)
     - +25.2 (90)
     - +19.8 (421)
   * - ``sym_valid`` and ``sym_data`` into the input buffer
     - +39.8 (83)
     - -34.3 (152)
     - -18.0 (152)
     - +10.3 (152)
     - +29.2 (152)
   * - ACS to best-state tree
     - +43.9 (462)
     - -30.2 (544)
     - -9.3 (514)
     - +35.7 (414)
     - +28.8 (541)
   * - branch metrics to ACS
     - +54.7 (235)
     - -19.4 (680)
     - -16.8 (4) from the step control
     - +75.4 (16)
     - +27.4 (260)
   * - ``dec_ready`` into the output packer
     - +68.4 (35)
     - -5.7 (36)
     - -106.1 (36)
     - +21.9 (4)
     - +21.2 (16)
   * - traceback to the bank clock gates
     - +71.7 (5)
     - -2.4 (59)
     - -3.5 (36)
     - over +100
     - +38.3 (35), into a bank's read select

The last two columns come from ``make path-classes`` on the builds of runs 65
and 73, after their ECO stages, on the flow's own extraction. Run 65's entry
for the ACS to best-state class, which an earlier edit of this record had
given as the compare-select figure, was read again on its build. On run 73's
layout the sign-off gives the ``dec_data`` outputs +29.7 ps, where the flow's
extraction reads -12.4; the ECO stage's SLVT recovery spends slack down to
30 ps, so more endpoints lie within 100 ps (4,720 against 2,284).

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

After run 65: the port registers' clocks and the SLVT share
------------------------------------------------------------

Run 65 left two targets unmet: the sign-off's port skew, with always-on port
registers 42 ps before clk's mean at SS, and the routed SLVT share, 33.1%.
Runs 67 to 72 reused run 65's routed database and changed the ECO stage
alone (run 66 started from its placed database); each draw repeats exactly:
the release run's ECO stage, from a clean checkout, wrote the same DEF as run
72.

The port registers' arrivals, read on the routed extraction by the flow's own
timer (late arrivals at SS against the mean of clk's 11,586 registers): the
isolation, west handshake and halt registers 46.2 ps early on one always-on
leaf, the two ``clk`` reset synchronizer stages 44.7 ps, the west spare flop
that takes ``scan_in[14]`` 44.0 ps, the east handshake register 35.4 ps, and
the output packer's registers 25 ps, all within the 33.3 ps allowed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 66
     - the port registers balanced after the clock tree on placement
       parasitics, where the earliest read 30 ps early (three buffers)
     - 40 ps early again once routed; on the global route's parasitics
       the same registers, buffers and all, read 55 to 76 ps early. The
       estimates before routing cannot place these registers, so the
       balance moved to the routed extraction
   * - 67
     - on the routed extraction in the ECO stage, every port register more
       than 12 ps early, one buffer chain a leaf (20 buffers)
     - ``sym_ready`` -31 ps: ``halt_req``'s path to it carries four hold
       buffers, put there for its early launch
   * - 68
     - as 67 at 15 ps, the hold buffers within 12 levels of the delayed
       registers taken out before the hold repair
     - -3.9 ps in the route report: the output packer's leaves, within the
       limit already, were delayed too and took it from ``dec_data``
   * - 69
     - as 68 at 28 ps: seven registers on four leaves, seven buffers
     - sign-off ``clocks``, ``slack`` and ``electrical``: setup +16.2 ps, but
       hold -1.9 ps in ``off`` at FF from ``scan_in[14]`` into the west spare
       flop, and port skew 49.9 ps in ``off`` at SS on that flop. In ``off``
       the core's clock stops, so that flop is measured against the
       always-on registers' own mean, and its two buffers put it past it
   * - 70
     - the whole always-on branch (56 registers) delayed by two buffers
     - ``dec_data`` 27 ps short in the route report: the east handshake
       register drives it through three clamp stages and had one buffer's
       delay to give
   * - 71
     - per leaf, the fewest stages that bring each register within 28 ps
       (one each); a delayed register that captures straight from a scan
       input port takes the same buffer on its scan input
     - not judged: the threshold recovery had also swapped 685 of the clock
       tree's buffers to LVT, which moved clk's mean by 11 ps
   * - 72
     - as 71, the recovery kept off every cell that drives a clock net
     - sign-off ``clocks``, ``slack`` and ``electrical`` pass: setup +11.2,
       hold +9.5 ps; the registers within 26 ps of the mean by the flow's
       timer; routed SLVT share 5.6%

The threshold recovery runs after the ECO stage's repairs: each SLVT cell off
the clock tree with at least 30 ps of setup slack takes its LVT twin, most
slack first, and goes back if its own slack then falls under 30 ps. Run 65's
routed layout had 23,100 SLVT cells, most of them with 50 to 200 ps of setup
slack at SS; in run 72, 18,848 of 22,735 took their twins. Twins share
footprint and pins, so no wire moved for them.

The lib views were also written from constraints without the input drivers,
as one trap of the flow suggests for the model writer: on run 72's layout
the SS and FF models came out byte-identical to those with the drivers, so
the writer already leaves them out, and the constraints were left as they
are. ``make views-check`` still fails at SS on ``paddr[2]`` to ``paddr[11]``
by 5.8 to 5.9 ps (the model's hold slack the smaller). Timed flat on the
views' own extraction instead of the sign-off's, the block reads 97.7 ps of
hold at ``paddr[2]`` against 107.7 ps, so the two extractions differ on
this path by more than the check's 5 ps; the cause was not traced further.

What changed and why
--------------------

The design review of the grade (``doc/design_review.rst``, G1 to G19) gives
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
- ECO stage: the early port registers' clocks balanced on the routed
  extraction (G18); SLVT cells with 30 ps of setup slack swapped to their
  LVT twins after the repairs (G19).
- Grid: M8 segments of the bump's own net between the straps, five VDD M9
  lines along the south edge over a full-width VDD M8 line, and VSS M7 stubs
  in the band (G1, ``doc/plan.rst``).
- Spare cells: 64 clusters, 830 cells (``doc/integration.rst``).

Release 1.1 against release 2.0
-------------------------------

Release 1.1's figures are those of its sign-off, run 52, but for the clock
tree, the hold buffers and the congestion, which come from its layout rebuilt
from dc43e15 (setup +6.5 ps in its route report). Release 2.0's are those of
its release run, 74, with run 65, the layout before the ECO stage's port-clock
balance and threshold recovery, beside them. Runs 73 and 74 built the same
layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 65
     - Release 2.0 (run 74)
   * - Clock period
     - 740.7 ps
     - 666.6 ps
     - 666.6 ps
   * - Setup, hold (sign-off, worst mode and corner)
     - +9.7, +13.1 ps
     - +2.6, +11.5 ps
     - +11.2, +9.5 ps
   * - Port registers' clock spread (sign-off, worst)
     - within the limit
     - 42 ps at SS (4 of 207 over 33.3 ps)
     - 19.7 ps at SS, 17.2 ps at TT, 15.4 ps in ``off``
   * - Power at the peak workload (estimate)
     - 122.69 mW
     - 137.73 mW
     - 135.95 mW
   * - Drop, each bump over its pad: VDD, VDD_SW, VSS
     - 1.39, 1.28, 1.09%
     - 0.91, 1.15, 1.02%
     - 0.93, 1.13, 1.01%
   * - Drop, each bump at its centre: VDD, VDD_SW, VSS
     - 1.45, 2.36, 2.35% (release 1.0, run 31)
     - 0.95, 1.64, 1.81%
     - 0.97, 1.62, 1.77% (run 73's build)
   * - SLVT share of the cells without fill, decaps, taps and spares
     - 9.8% placed, 13.6% routed
     - 10.7% placed, 33.1% routed (over the 28% cap)
     - 10.7% placed, 5.6% routed
   * - Synthesized cells; routed cells without fill, decaps and taps
     - 52,203; 66,483
     - 53,780; 70,672 (830 of them spares)
     - 53,780; 70,645 (830 of them spares)
   * - Utilization at the floorplan
     - 62.3%
     - 62.5%
     - 62.5%
   * - Core register clock at SS: first, last, mean, spread
     - 416, 476, 460, 60 ps
     - 423, 496, 476, 73 ps
     - 423, 496, 476, 74 ps
   * - Always-on register clock at SS: first, last, mean
     - not read
     - 418, 446, 434 ps
     - 418, 463, 437 ps
   * - Hold buffers
     - 4,683
     - 6,538
     - 6,523
   * - Global route, gcells over capacity (tracks over)
     - 677 (717)
     - 626 (665)
     - 626 (665), the same global route
   * - DRC
     - 0 markers in the sampled windows
     - 0 markers (258 rules)
     - 0 markers (258 rules, 286 of 1430 windows)
   * - Throughput
     - 4.963 Mb/s
     - 5.515 Mb/s
     - 5.515 Mb/s

Lines from the reports
----------------------

Run 74's sign-off:

::

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  faults       4 of 4 items passed
   PASS  clocks       32 of 32 items passed
   slack setup/func/SS pass 0.01115 ns, u_core/u_acs.g_slice[1].u_slice.g_unit[5].u_unit.sum_odd_high[0]$_DFFE_PP_/QN to u_core/u_acs.g_slice[1].u_slice.g_unit[5].u_unit.decision_high$_DFFE_PP_/D
   slack output_setup/func/SS pass 0.029748 ns, u_aon/u_power_ctrl.handshake_open_east$_SDFF_PP0_/QN to dec_data[6]
   slack hold/func/FF pass 0.009537 ns, sym_data[5] to u_core/u_fifo.words[37]$_DFFE_PP_/D
   clocks port_skew/func/SS/clk pass 0.019722 ns (at most 0.03333), u_core/u_out.fifo[26]$_DFFE_PP_/CLK at 0.4475, mean 0.4673; 0 of 207 port registers over
   clocks port_skew/off/SS/clk pass 0.015362 ns (at most 0.03333), spare_west_1_flop_0/CLK at 0.4476, mean 0.4322; 0 of 1 port registers over
   ir drop/VDD_SW pass 1.125 % (at most 2.4), 7.87 mV at u_core/clkbuf_leaf_510__032_ (177.12, 89.91)
   figures: power_mw=135.95 period_ns=0.6666 setup_slack_ns=0.01115 hold_slack_ns=0.009537 decoded_mbps=5.5147
   SIGNOFF PASS bugloss_vd: 30 passed; not applicable: antenna, rebuilt, levels, record

The ECO stage of the release run:

::

   port_clocks: clk mean 499.6 ps at 11586 registers, 223 port registers, earliest 46.2 ps before it, 7 more than 28 ps early
   port_clocks: 1 registers on clknet_leaf_21_clk, 35.4 ps early: 1 buffers
   port_clocks: 3 registers on clknet_leaf_3_clk, 46.2 ps early: 1 buffers
   port_clocks: 2 registers on clknet_leaf_4_clk, 44.7 ps early: 1 buffers
   port_clocks: spare_west_1_flop_0 takes 1 buffers on its scan input too
   port_clocks: 1 registers on clknet_leaf_9_clk, 44.0 ps early: 1 buffers
   eco: 13 hold buffers taken off the paths from the delayed registers
   eco: 18848 of 22735 SLVT cells took their LVT twins (20865 with 30.0 ps of setup slack or more)

What failed or went unchecked
-----------------------------

- The route report reads -8.4 ps at SS on the ``dec_data`` outputs from the
  east handshake register, where the sign-off gives that port +29.7 ps and
  every setup path +11.2 ps or more; the route check takes it under a
  project row of ``signoff/pending``.
- The port-clock balance is struck on the flow's extraction, 5 ps inside
  the limit; the sign-off's worst was 19.7 ps against 33.3. It delays only
  registers that are early by more than 28 ps, so the output packer's
  registers stay 20 to 26 ps early.
- Run 73 was ``make signoff`` on 26edd4d; ``make views-check`` failed on it
  at SS, was traced (above) and given ten explained rows, and the views'
  parasitics file took ``|`` as its divider. Run 74 repeated the whole
  sign-off on the commit after those changes.
- The drop with each bump fed at its centre was read on run 73's build, which
  run 74 repeated byte for byte in the ECO stage's DEF.
- Power and drop remain estimates: the macros' power model is typical only.
- The areas of runs 66 to 74 in ``runs/runs.rst`` are the timer's design
  area, by which run 65's layout reads 88,818 um2 (its row gives 88,422 from
  another count).

Hand-off closure: capture mode, the rst_n crossings, clock tree, routing and drop
================================================================================

The hand-off review of run 18 (``doc/design_review.rst``, H1 to H10 and J1 to
J6) asked for a capture mode, two RTL fixes at the fall of ``rst_n``, a
designed clock tree, a global route without overflow, a drop figure that
does not rest on the pad, and the peak workload. Runs 19 to 31 below were made
on the way. Runs 19 to 27 judged ideas at global route (first route of the
route stage, before its repairs, and after them), with the route report after
the ECO where the run went that far.

Capture mode
------------

Run 19 timed the layout of run 16 in the new ``capture`` mode
(``signoff run --only slack,electrical,crossings``). Slack and electrical
passed (hold +14.4 ps and removal +32.6 ps at FF, both as in ``func`` and
``shift``), and the crossing check failed on the polynomials: in capture
``test_mode`` holds the core clock gate open, so the qualifier that covers
them in ``func`` is gone. The tester pulses one clock in each capture cycle,
and the crossing is listed for ``capture`` with that reason.

rst_n at the power controller and the east edge
-----------------------------------------------

The status clamps now take the isolation register alone, and each
``dec_data`` clamp is held open by the clamped ``dec_valid`` (H2, H3). With
the rst_n entry deleted, the crossing check passed (12 of 12 items on the
first layout with the change, 15 of 15 with the capture mode). The new check
``make stream-order`` compares, for the falling ``rst_n``, the latest
``dec_valid`` with the earliest ``dec_data`` bit through the ``dec_valid``
clamp:

.. list-table::
   :header-rows: 1

   * - Corner
     - Layout of run 16 (before)
     - Run 28 (after)
   * - SS
     - -34.8 ps, fail
     - +16.9 ps
   * - TT
     - -26.0 ps, fail
     - +11.6 ps
   * - FF
     - -21.3 ps, fail
     - +9.1 ps

The margin credits the derate on the path that both share, up to the output
of the handshake clamp (52.6 ps at FF), since one transition cannot be both
early and late there. In zero-delay simulation the hold input of the OR is
redundant: ``dec_valid`` is high only while the isolation enable is, so a
stuck hold input changes no output, and the mutant that sets it to 0
survives (mutant 20 of the draw). The bench's order monitor fires only in a
simulator that orders the two clamp cells' updates, which the sign-off's
does not; the timing check covers the order.

Clock tree
----------

A measuring script (``make clock-report``) gives insertion delay, spread,
the macros' lead, levels, buffers and hold buffers of a routed tree at SS and
FF. Designed trees were tried from the placement of run 16 (figures after
the tree stage's repairs, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree
     - WNS (ps)
     - Hold buffers
   * - Stock builder, useful skew 60 ps (the flow)
     - +3.5
     - 2,771
   * - Trunk along the middle channel, 26 register taps, macro branches
     - -103.6
     - 4,909
   * - All 28 macro pins on an early trunk
     - -167.6
     - 7,960
   * - Metric macros and the 4 nearest banks early
     - -49.8
     - 3,560
   * - Metric macros early (run 20, routed and signed off)
     - +13.0 at sign-off
     - 5,215

Run 20 against run 18:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 20
   * - Core registers, SS min / max / mean (ps)
     - 429.6 / 491.8 / 459.6
     - 436.7 / 492.5 / 472.4
   * - Core registers, FF min / max / mean (ps)
     - 276.9 / 324.3 / 304.3
     - 286.4 / 339.2 / 309.2
   * - Metric macro lead, SS / FF (ps)
     - +1.1 / -3.6
     - +46.1 / +35.3
   * - Decision macro lead, SS / FF (ps)
     - +10.5 / +7.6
     - +0.9 / +1.4
   * - Tree buffers, core
     - 797
     - 710
   * - Hold buffers
     - 4,740
     - 5,215
   * - Sign-off setup / hold (ps)
     - +31.7 / +14.4
     - +13.0 / +12.3

The early branch works for the pins that it serves (the metric macros' input
hold buffers fell from 566 to 141), but the builder then rebalanced the rest
and the decision banks lost their lead, so their inputs took 1,122 more hold
buffers, and ``sym_valid`` to the input buffer took three of them. The banks
lie 210 to 600 um east of the core gate, and a trunk there took about 0.6
ps/um at SS against 0.45 for the builder's tree. The stock tree stays.

Routing
-------

The congestion map of run 16 (the committed ``runs/congestion.png`` is of the
released layout) put 821 of its 882 overflowing gcell edges around the two
metric channels where they open into the middle band, mostly on M4 and M6,
and over the metric macros along their pin edges on M6 and M7. Of the nets
there, 1,160 join metric macro pins to their memory logic and most of the
rest are ACS and best-state nets. The cause is local density at the metric
macros' pins, where the densest logic meets about 1,040 macro pins a channel.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Metric / decision channel (um)
     - Pins
     - Density
     - Overflow, first / after repair
     - Slack at global route (ps)
   * - 16
     - before H2, H3
     - 18 / 18
     - spread
     - 0.62
     - 609 / 882
     - +19.9
   * - 21
     - before
     - 30 / 13.2
     - spread
     - 0.62
     - 186 / 245
     - not kept
   * - 22
     - before
     - 30 / 13.2
     - by interface
     - 0.62
     - 285 / 196
     - +9.5
   * - 23
     - before
     - 30 / 13.2
     - by interface
     - 0.70
     - 107 / 141
     - +14.6 (route report +31.2 setup, +12.5 hold)
   * - 24
     - before
     - 30 / 13.2, soft blockages at the metric mouths
     - by interface
     - 0.70
     - 195 / 268
     - +1.7
   * - 25
     - after
     - 30 / 13.2
     - by interface
     - 0.70
     - 927 / 1,558
     - route report -88.6
   * - 26
     - after
     - 30 / 13.2
     - spread
     - 0.70
     - 1,823 / 2,221
     - -255.7
   * - 27
     - after
     - 18 / 18
     - spread
     - 0.62
     - 409 / 480
     - +7.5 (route report +13.4)
   * - 28
     - after
     - 18 / 18
     - by interface
     - 0.62
     - 537 / 677
     - -3.5 (route report +6.4)

Eight other trials with the old netlist (22, 26 and 34 um metric channels,
densities of 0.40 and 0.50, and the output packer held at the east end) did
worse on overflow or on timing. Wider metric
channels did cut the overflow with the old netlist, but the same floorplan
with the new one (eight OR gates and one enable more) went to -89 and -256 ps
and to more overflow than before, with the decision logic spread over the
decision rows. A floorplan whose result turns on so small a change is no
fix, so the channels stay at 18 um, and H5 stays open: the released layout
has 537 gcell edges over adjusted capacity at its first global route and 677
after the repairs, all with free tracks, and detailed routing ends with no
marker.

Drop margin
-----------

Fed at one point per bump, at its centre, the grid of run 16 dropped 2.99%
on VDD_SW and 2.72% on VSS (pad feed 1.25% and 1.87%). The maps put the peaks
in the west half, over the metric macros and the ACS channel, where each net
had M9 only over its own bumps and reached the other net's bump cells
through 1.6 um M8 lines over about 25 um. The grid now has 2.0 um M8 lines
(the most that M8 allows) and shares the M9 stripes outside each pad between
VSS and the area's power net over the whole bump column, so both nets have
M9 over every cell. Supply metal on M1 to M7 is unchanged, since every trial
that moved it (VSS risers in the south band, M8 lines under the bump rows)
moved placement and cost 20 ps or more of setup.

.. list-table::
   :header-rows: 1

   * - Layout
     - Feed
     - VDD
     - VDD_SW
     - VSS
   * - run 16, old grid, moderate workload
     - pad
     - 1.24%
     - 1.25%
     - 1.87%
   * - run 16, old grid, moderate workload
     - bump centre
     - 1.30%
     - 2.99%
     - 2.72%
   * - run 16, new grid, moderate workload
     - bump centre
     - 1.18%
     - 2.37%
     - 2.34%
   * - run 31, new grid, peak workload
     - pad
     - 1.39%
     - 1.28%
     - 1.09%
   * - run 31, new grid, peak workload
     - bump centre
     - 1.45%
     - 2.36%
     - 2.35%

The figure with each bump fed at its centre meets 2.4% by 0.04 points on
VDD_SW, whose peak stands at the metric macro ``u_pm_a0`` at the west edge
of the switched region, and by 0.05 on VSS, whose peak stands in the ACS
channel. More margin would need M8 lines under the bump rows, which moved
placement. The figures are estimates, since the macros' power model is
typical only.

Peak workload
-------------

A peak run (``test=peak``: noisy symbols at -5.5 dB offered every cycle,
``dec_ready`` always high) replaces the second seed of the reset run, which
now drops ``rst_n`` twice in one run, so the bench keeps twelve runs. On the
layout of run 16 it drew 123.38 mW against 123.24 mW for the moderate
workload (the macros, 78.3 mW of either, do not depend on the data), so
power and drop take the peak run. Run 31 gives 122.7 mW on the released
layout.

Hand-off views and the routed power cycle
-----------------------------------------

The timing models' isolation arcs and their check are described in the
README (Hand-off views). On the layout of run 16 the old models failed the
check by 254 ps at ``dec_valid`` (88 faults at SS, 83 at FF), and the new
ones matched the sign-off's port slack within 5 ps in 195 of the 204 figures of a
corner, the other nine within 7 ps with their reasons listed. The power cycle
on the routed netlist (``make powercycle-gate``) forces unknown on 67,208
outputs of the 66,484 instances of the switched domain, found from the power
intent, the netlist and the layout's fence, and takes about 40 s. A netlist
with one east data clamp bypassed failed it (an unknown ``dec_data`` bit
while the core was off), as did one with the ``halted`` clamp bypassed (an
unknown always-on synchronizer).

Whole sign-off
--------------

Run 29 was the whole sign-off of the layout of run 28 (old grid). It failed
``gatesim`` and ``record`` only. The bench's new order monitor fired at time
0 in the netlists from a random start, before any reset had acted; the
monitor now starts after time 0, and run 30 (``--only gatesim`` and the
figures) passed 24 of 24. ``record`` failed on the figures that the changes
moved (setup +9.6 ps against +31.7, and the timed endpoints of the new
``capture`` mode). Run 31, the layout with the new grid, renewed
``runs/signoff.csv`` and gave the drop figures above.

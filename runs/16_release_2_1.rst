Release 2.1: inverted code outputs, in metal only
=================================================

Release 2.1 is release 2.0 (4798e9f, run 74) with one functional ECO made in
metal only. ``CONFIG`` bits 4:1, ``CODE_INV[3:0]``, tell the block that
generator *i*'s code bit is sent inverted, and lane *i*'s soft symbols are
then decoded as their complement. The bits are written, like ``SYM_SIGNED``,
only in ``OFF``, read back, reset by ``presetn`` alone and kept through a core
power cycle and ``rst_n``. The RTL, model, bench, power-cycle benches and
interface change as one patch, ``eco/eco2/eco2.patch``, which ``make`` applies
to a copy of the sources in ``build/eco2/src``. Release 2.0's RTL, bench,
constraints and flow are unchanged, ``make`` rebuilds its routed database byte
for byte, and the ECO stage stops unless the rebuilt routed DEF and the GDS's
base layers match the SHA-256s in ``eco/eco2/start.sha256`` (those of run 74's
DEF, ``745e088f``, and of the GDS streamed from it). The change was worked
through first in ``doc/design_review.rst`` (E1 to E10).

Where the inversion stands
--------------------------

The patch makes the change at the branch metrics' row term, ``row_term[i]``
taking ``CODE_INV[i]`` into its XOR, so that equivalence matches it register
for register. In the layout each XOR need not stand at the register's input:
the row term is the parity of ``poly[i][13:6] & read_row``, so the register's
next state is affine in every net of its parity tree, and an XOR with the bit
on any one of them gives the same next state. Forcing each net of each
lane's cone to 0 and then to 1 on random leaf values showed the register's
next state affine in every net of the four trees but one a lane. The figures
at the candidate places, on the rebuilt release 2.0 with the router's
extraction at SS:

.. list-table::
   :header-rows: 1

   * - Place
     - Setup slack before the ECO
     - What limits it
   * - the row term register's input
     - 63.5, 71.1, 79.0 and 109.3 ps on lanes 3, 1, 2, 0
     - the nearest cluster with the kinds is 15 um from the registers, and a
       spare XOR (a NAND2 into an OA21) there cost 100 to 110 ps (trial C)
   * - the parity tree's input of most slack (taken)
     - 125.6, 135.8, 143.5 and 158.8 ps on lanes 3, 1, 0, 2, each an
       ``OR2x2`` output at the tree's west end
     - the path from the bit's ``pclk`` flop then runs through the rest of
       the tree, 250 to 284 ps, under the one-period bound from ``pclk`` to
       ``clk``
   * - a repair inverter's input and output, as a one-level XOR
     - 63.5 to 109.3 ps
     - the tree's full adders' weak outputs had to reach the cluster too: up
       to -118 ps (trial J)

The bit reaches each tree from the west strip, 42 to 124 um away, through a
buffer of its own cluster. The four XORs sit in one switched-region cluster,
``u_core/spare_core_15``, 27 um from the four trees.

Spare cells
-----------

The stage used 42 of the 766 spares (ties apart), all in the west strip's
five clusters and one switched-region cluster; 724 stay on their ties.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Clusters
   * - ``CODE_INV[0..3]``, data gated with the ``pclk`` reset
     - 4 SDFH flops (``flop_1``, on ``pclk``), 4 NOR2, 4 INV, 4 AO22
     - west 2, 4, 5 and 3 for bits 0 to 3
   * - read-back into ``prdata[1..4]`` ahead of the port buffers
     - 4 AO21, 4 INV (the bit), 2 NAND2 and a NOR2 for the read of
       ``CONFIG``, an OA22 as its buffer
     - west 1, 3 and 4 for the read, each bit's own cluster for its AO21
   * - the bits into the switched region
     - 4 BUF, 2 OA21 as buffers of the second polarity
     - each bit's own cluster
   * - the XORs
     - lane 3: NAND2 and OA21; lane 1: INV and OA22; lane 0: INV and AO22;
       lane 2: NOR2 and AO21
     - core 15

The stage
---------

``make eco2`` applies the patch to a copy of the sources, resynthesizes it
with the release's synthesis script, and then works on release 2.0's routed
database (``build/pnr/6_eco.odb``) in five steps. It takes under a minute.

1. ``scripts/check_start.py`` holds the rebuilt start to
   ``eco/eco2/start.sha256`` (``make eco2-start``). A DEF with one character
   changed failed it.
2. ``scripts/eco_spares.py`` finds the logic that differs: the resynthesized
   netlist's four registers that the routed netlist lacks, and the 12 roots
   in their fan-out (their own D pins, the four ``row_term`` D pins and
   ``prdata[1..4]``). It builds the routed netlist with the spare logic of
   ``eco/eco2/spare_logic.txt`` in it, checks that this reaches exactly those
   roots, and that each root takes the new netlist's value under 65,536
   random patterns. A copy of the logic with two inputs of lane 0's AO22
   swapped failed it.
3. ``eco/eco2/eco.tcl`` reads the routed parasitics ahead of the constraints,
   binds each gate of the spare logic to a spare of its kind and each
   ``CODE_INV`` bit to a ``pclk`` spare flop, takes the used spares off their
   ties and connects them. Groups of gates take one cluster each, the group
   of least slack first: a switched-region group by the setup slack of the
   pins that it takes over, a west-strip group by the time left to the bit's
   path, one core period less the delay from its tree pin to the register.
   Among the clusters that hold the kinds, a group takes the one of least
   sum of squared distances to the cells that it connects to.
4. ``eco/eco2/route.tcl`` routes the 66 changed nets on M2 to M7 in a
   scratch session in which every other net is special wiring, so that the
   router moves none of them, and ``scripts/eco_splice.py`` writes their
   wires into the edited DEF.
5. ``scripts/eco_nets.py`` compares the result with the start: every cell,
   fill included, keeps its master, place and orientation, no net but the
   66 changes, and the special nets are unchanged.

What the ECO touched
--------------------

The goals were set from the spare logic before the first whole sign-off run.
The figures are the sign-off's ``frozen`` check against release 2.0's routed
DEF, in run 83.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
     - What
   * - cells added, removed, moved, resized
     - 0 each
     - 0 each
     -
   * - nets routed again
     - at most 66
     - 66
     - the outputs of the 38 spare gates, the ties of the six clusters, and
       22 nets that gained or lost a pin: the write strobe, the reset's
       complement, four ``pwdata`` bits, four ``prdata`` port buffers'
       inputs, the four tree nets and their loads, the flops' outputs and
       the read decode's inputs

``[frozen]`` keeps ports, pins, pin order, outline, base layers, clock tree
and the layers M8, M9, V7 and V8, with no exception. The layer comparison of
release 2.0's and 2.1's GDS (``make eco2-masks``, 358 s in run 83):

.. list-table::
   :header-rows: 1

   * - Layers
     - Result
   * - well, fin, gate, gate cut, active, select, local interconnect, V0, SDT, boundary, M1, the pin and label layers
     - unchanged
   * - M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
     - changed (the 66 nets' wires and vias)
   * - V7, M8, V8, M9
     - unchanged

The comparison failed on a GDS of release 2.0 with one cell moved by one
site: 14 frozen layers differed, M1 and M2 among the allowed ones.

.. image:: eco2_layout.png

.. image:: eco2_cells.png

The used spares are circled: 34 in the west strip's five clusters, 8 in the
switched-region cluster beside the parity trees. Drawn by ``make
eco2-picture`` from run 83's build.

Release 2.0 against release 2.1
-------------------------------

Both columns come from run 83, ``make signoff`` on a clean checkout of
1805587: ``bugloss_vd`` on release 2.0's layout (the same figures as run 74)
and ``bugloss_vd_eco2`` on the ECO's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup, worst of every mode and corner
     - +11.2 ps (``func``, SS, inside an ACS unit)
     - +11.2 ps, the same path
   * - Hold, worst
     - +9.5 ps (``func``, FF, ``sym_data[5]`` into the input buffer)
     - +9.4 ps, the same path
   * - The row term registers' setup, ``func``, SS
     - +77.2 to +123.4 ps from ``term_row``
     - +46.0 to +60.2 ps from ``term_row``; +23.2, +34.4, +58.1 and +61.2 ps
       from the ``CODE_INV`` flops of lanes 0 to 3
   * - Setup in ``shift`` and ``capture`` at SS
     - +162.8 ps
     - +23.2 ps, ``CODE_INV[0]`` into ``row_term[0]``
   * - Hold into the ``CODE_INV`` flops, FF
     - none
     - +22.4 ps, ``pwdata[2]``
   * - ``prdata[1..4]``, output setup at SS
     - +594.6 ps and more, from ``paddr[5]``
     - +272.0 ps and more, from ``paddr[5]`` through the read of ``CONFIG``
   * - Hold in ``off`` at FF
     - +13.1 ps
     - +13.2 ps
   * - Power at the peak workload (estimate)
     - 135.95 mW
     - 135.96 mW
   * - Static drop, pad feed (estimates)
     - VDD 0.93%, VDD_SW 1.13%, VSS 1.01%
     - the same
   * - DRC, LVS
     - 0 markers, pass
     - 0 markers, pass
   * - Router markers
     - 0
     - 0
   * - Spare cells on their ties
     - 766
     - 724
   * - Wire length
     - 1,316,151 um
     - 1,318,379 um
   * - Bench, coverage, mutants, faults
     - 16 of 16; 98.2% and 98.4%; 29 of 30, 20 of 20; 4 of 4
     - 16 of 16 with the new checks; 98.2% and 98.4%; 29 of 30, 20 of 20;
       the 4 faults of the ECO's own logic

The flow's timer against the sign-off's
---------------------------------------

A metal-only ECO is closed on the flow's own timer, so its gap to the
sign-off's was traced first, on release 2.0's ``dec_data`` paths from the
east handshake register, where the route report read -8.4 ps and the
sign-off +29.7 ps.

.. list-table::
   :header-rows: 1

   * - Cause
     - Share of the 38.1 ps
     - What was done
   * - The route report read the constraints before the extraction, and the
       constraints pick each port budget's reference register from the clock
       arrivals that they see: it took one 10.6 ps after the mean at SS
     - -9.5 ps
     - mended: the report and the path classes read the parasitics first
       (b0bd6d6); the report now reads -17.4 ps
   * - The router's extraction against the sign-off's: the same total
       capacitance and resistance on the clock nets, spread over fewer nodes
       in the sign-off's, so the launch branch arrives 8.8 ps later there
     - -8.1 ps
     - none; the ECO stage reads the router's extraction
   * - The place-and-route timer checks the output budget against the early
       arrival at the reference register and gives back 8.4 ps of clock
       reconvergence pessimism; the sign-off's takes the late arrival. The
       same script under OpenROAD gave the sign-off's +29.75 ps exactly.
     - +55.7 ps
     - none: the tools' difference, listed in ``signoff/pending``

On the ECO's own paths, the bits' paths from their ``pclk`` flops under the
one-period bound, the route report reads -19.1 ps on lane 0 and the sign-off
+23.2 ps. Arc by arc the router's arrival is 39 ps later, 1 to 14% on each
arc and most where an arc drives a long wire (14% on the OA21 that drives the
bit into the switched region, 11 to 13% on the two repair inverters after the
tree). With the sign-off's SS parasitics read into the flow's session the
flow's timer reads +15.0 ps: 34 ps of the gap are the extraction, 8 ps the
timer.

Lines from the reports
----------------------

From run 83's log and its sign-off reports:

.. code-block:: text

   PASS  def: found 745e088f13116204accb806d54ac92a5e45829094af8ff1c86e3f9521aca88e6 (6_eco.def), expected 745e088f...
   PASS  gds_base_layers: found e50eba8692289cb203257bb20d595bfb896955681bb5a2704cf69ffbe2e54512 (bugloss_vd.gds), expected e50eba86...
   eco-route: call 1 left 0 violations
   eco-nets: 285175 cells; 0 added, 0 removed, 0 moved, 0 resized
   eco-nets: 38 nets added, 0 removed, 28 with other pins, 0 with other wires alone, of 78000
   eco-nets: special nets unchanged (294959 lines)
   PASS  42 used spare cells, none with an input left on a spare tie net
   changed on frozen layers (base layers, V0, V7 and up, M8 and M9) or in one file only: none
   PASS  0 frozen layers differ, 12 ECO layers differ, 358 s
   replace: PASS, 7611 points in 8 s
   twoway: PASS, 7611 points in 9 s
   capture: PASS, 7611 points in 9 s
   powercycle-gate simulation, SYM_SIGNED=1: PASS (CODE_INV=0xf)
   PASS  frozen       10 of 10 items passed, 255 s
   PASS  faults       4 of 4 items passed, 113 s
   SIGNOFF PASS bugloss_vd: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS bugloss_vd_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record

The worst of the ECO's paths, ``func`` at SS (``timing/func/SS/setup.rpt``):

.. code-block:: text

   Startpoint: spare_west_2_flop_1 (rising edge-triggered flip-flop clocked by pclk)
   Endpoint: u_core/u_bm.row_term[0]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
   Path Group: path delay
        0.1245    0.1245 v spare_west_2_flop_1/QN (SDFHx1_ASAP7_75t_R)
        0.0492    0.1737 ^ spare_west_2_inv_1/Y (INVx1_ASAP7_75t_R)
        0.0712    0.2448 ^ spare_west_2_oa21/Y (OA21x2_ASAP7_75t_R)
        0.0969    0.3418 ^ u_core/spare_core_15_ao22_0/Y (AO22x1_ASAP7_75t_R)
        0.0705    0.4123 v u_core/_075137_/SN (FAx1_ASAP7_75t_L)
        0.0809    0.4932 ^ u_core/_075148_/Y (XOR2x2_ASAP7_75t_L)
        0.0535    0.5467 v u_core/rebuffer12813/Y (INVx6_ASAP7_75t_L)
        0.0556    0.6023 ^ u_core/rebuffer12814/Y (INVx6_ASAP7_75t_L)
        0.0140    0.6163 ^ u_core/u_bm.row_term[0]$_DFF_P_/D (SDFHx3_ASAP7_75t_SL)
        0.6666    0.6666   max_delay
       -0.0271    0.6395   library setup time
                  0.0232   slack (MET)

The faults, each caught by the patched bench:

.. code-block:: text

   written_outside_off   BENCH FAIL signed: read of 0x008: 0x0000001f, expected 0x00000001
   readback_missing      BENCH FAIL signed: read of 0x008: 0x00000001, expected 0x00000003
   lanes_swapped         BENCH FAIL signed: case noisy_signed_inv1 byte 0: got 0x22, model 0xf1
   not_reset_by_presetn  BENCH FAIL preset_reset: read of 0x008: 0x0000001e, expected 0x00000000

What failed or went unchecked
-----------------------------

- The route report, on the router's extraction, reads -19.1 ps on the
  ``CODE_INV`` paths, where the sign-off passes with +23.2 ps; the route
  check's pending row covers it.
- Mapping trials B to J each missed on the flow's timer; trial K missed by
  19.1 ps there and passed in the sign-off. No trial was taken to the whole
  sign-off but K.
- The project's equivalence run found no relation between the four ``CODE_INV`` registers and
  the spare flops that hold them until the flops were given the registers'
  synthesized names in the proof's copy of the netlist (``EQUIV_RENAME``);
  the sign-off's ``equiv`` paired them unaided.
- Power and drop are estimates: the macros' power model is typical only.

Trials
------

Each trial ran the ECO stage on the rebuilt start and read the route report
and the row-term paths at SS on the router's extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Mapping
     - Worst setup, router's extraction
   * - A
     - XORs beside the drivers of the row-term nets, every net routed again
       by the incremental router
     - not timed: the router moved 52 nets that the ECO had not changed,
       clock nets among them, so the changed nets are now routed with every
       other net held as special wiring
   * - B
     - XORs beside the drivers, routed with the other nets held
     - -208.6 ps, 17 slew misses: a spare AO21 drove the 94 um wire to the
       register
   * - C
     - XORs beside the registers, one lane a cluster, relay buffers
     - -38.9 ps: the second-nearest clusters 44 to 54 um away
   * - D
     - two lanes a cluster beside the registers
     - -55.4 ps
   * - E
     - XORs at the parity trees' inputs of most slack, in core 15
     - -60.3 ps, from the ``pclk`` flops through the rest of the trees
   * - F to I
     - buffered bit wires; lane 2 one level later; clusters of the west
       strip ordered by slack and by the time left to the bit's path
     - -16.2, -32.5, -34.5 and -30.6 ps
   * - J
     - one-level XORs at repair inverters' inputs and outputs
     - -118.1 ps
   * - K (taken)
     - tree inputs, the XOR forms of least delay on the lanes of least
       slack, the second polarity through an OA21
     - -19.1 ps on the router's extraction; the sign-off's timing passed
       with +23.2 ps on those paths

Two rules came out of the trials. Where the router left violations with
every other wire held (two lanes' pins side by side in cluster core 17, and
core 20's pins under held wires), the stage drops the clusters of the nets
with violations and assigns again, up to four times; the release build
routes clean on the first assignment. And a pin that a spare takes over
counts four times in a cluster's distance, since the old driver was sized
for the wire and a spare has the drive of the smallest cells.

The release run
---------------

Release 2.1 is commit 1805587. Its release run (run 83) was ``make
signoff`` on a clean checkout of that commit, with ``build/`` empty and the
locked limits beside the checkout, at the default eight threads, followed by
``make views-check`` and ``make eco2-views-check`` on the same checkout.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Start and end of ``make signoff``
     - 06:15 and 07:47 UTC, 92.1 minutes
   * - Verdicts
     - ``bugloss_vd``: SIGNOFF PASS, 30 checks passed; ``bugloss_vd_eco2``:
       SIGNOFF PASS, 30 checks passed, ``frozen`` (10 items), ``faults`` (4)
       and ``goals`` (10) among them; ``antenna``, ``rebuilt``, ``levels``
       and ``record`` not applicable in both
   * - Release 2.0's layout
     - setup +11.2 ps, hold +9.5 ps, 135.95 mW, as in run 74; its routed DEF
       ``745e088f``, as in runs 72 to 74
   * - Release 2.1's layout
     - setup +11.2 ps, hold +9.4 ps, 135.96 mW; 0 cells added, removed, moved
       or resized, 66 nets routed again; its routed DEF ``bb188557``, as in
       the build that the trials ran in
   * - The project's checks
     - the start check, the ECO's own comparison with its start, both route
       checks, the mask comparison (12 layers changed, none frozen), both
       equivalence runs (functional, reset and capture passes), the layout
       checks with the used spares listed, the stream order, the power
       cycles (``CODE_INV`` at 0 and 0xF, ``SYM_SIGNED`` at 0 and 1, RTL and
       routed netlist), reset and scan shift on both layouts, and the macro
       power check on both power reports: all passed; ``make signoff`` exit 0
   * - Views
     - ``make views-check`` passed at SS and FF on release 2.0's views.
       ``make eco2-views-check`` failed at first: 19 ports at SS and 19 at FF
       showed 21.8 to 22.9 ps and 11.7 to 12.0 ps less setup slack in the
       models than in the routed block, every APB input and ``prdata[1]`` to
       ``prdata[4]``. On the ECO's own parasitics, the model writer's timer
       puts the read-back buffer's arc (``spare_west_3_oa22``, an OA22x2 with
       its four inputs on one net and 190 ps of input slew) 21.4 ps slower
       than the sign-off's timer at SS and 11.1 ps at FF; every other arc of
       the path agrees within 0.4 ps. The release 2.1 list of explained
       differences (``tests/cases/views_explained_eco2.tsv``) gives these
       ports bounds of 25 and 15 ps


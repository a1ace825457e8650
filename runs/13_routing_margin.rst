After release 1.0: routing margin and checks
============================================

Review row H5 stayed open at release 1.0: the released layout has 537 gcell
edges over adjusted capacity at its first global route and 677 after the
repairs. These runs look for the cause on the released floorplan, and try the
placement changes that the cause suggests, and one change of the floorplan
that spreads the metric pairs. None removes the overflow, and the released
layout stands.

Method
------

Each trial but run 45 starts from the floorplan of release 1.0 (its database
as run 32 built it); run 45 builds its own from the release's netlist. It
runs placement, the clock tree and the global route with its
repairs, from a copy of the flow's scripts that differs in one line or one
block. Each trial uses four threads. Run 33 changes nothing. It repeats the
release's figures exactly: 537 and 677 edges, and -51.3 and -3.5 ps of setup
before and after the repairs, as run 32's route stage gave them. Run 33 shows
that a trial is comparable with the release.

The congestion table below is ``make congestion-table`` on the release
build. It reads the global route's database, as ``make congestion-map``
does, and gives the tracks in use as a share of the gcells' tracks. The
router counts as in use its wires, the blockages, and the quarter of each
layer that its adjustment keeps back for detailed routing. So an empty gcell
reads 25% (no gcell of the released layout reads less), and 100% is the
adjusted capacity. The table gives the shares on the horizontal layers, in
the band between the macro rows and over each macro row, in spans of 20 um.

Where the tracks go
-------------------

Share of tracks in use on the released layout, in percent of the adjusted
capacity, by span of x (um):

.. list-table::
   :header-rows: 1

   * - Layer, region
     - 60
     - 80
     - 100
     - 120
     - 140
     - 160
     - 180
     - 200
     - 220
     - 240
     - 300
     - 400
     - 500
   * - M6, band
     - 62
     - 86
     - 87
     - 88
     - 91
     - 92
     - 95
     - 93
     - 87
     - 79
     - 58
     - 63
     - 56
   * - M6, over the north macros
     - 49
     - 56
     - 54
     - 50
     - 57
     - 56
     - 60
     - 50
     - 47
     - 49
     - 63
     - 57
     - 52
   * - M4, band
     - 55
     - 83
     - 83
     - 82
     - 86
     - 89
     - 92
     - 89
     - 83
     - 75
     - 49
     - 57
     - 46
   * - M2, band
     - 57
     - 78
     - 76
     - 76
     - 81
     - 86
     - 88
     - 81
     - 74
     - 68
     - 48
     - 51
     - 44

- **The band.** From the first metric channel (x about 80) to the first
  decision column (x about 230), M6 and M4 in the band are 82 to 95% full
  along the whole stretch, against their adjusted capacity. The overflowing
  gcells are where this meets the channel mouths. M6 over the macros on
  either side is only 47 to 60% full, counting the same quarter.
- **Nets across the band.** On run 33's clock-tree database, 2,030 nets cross
  the vertical line x = 170 um (the mouth of the second metric channel): a
  net crosses when its pins lie on both sides of the line. 1,917 of them have
  no macro pin, and 81 reach a metric macro's write pins. At x = 230 um,
  2,291 nets cross, 1,024 of them read and write buses of decision macros.
- **Where the traffic comes from.** The plan has each ACS slice write to its
  own channel and to the other metric channel, one pitch away. That write
  traffic, the best-state tree and the decisions going east all cross the
  same 41.3 um band.
- **The grid.** On run 33's clock-tree database, the router derates M6 and M7
  by 32.4% and 32.5%, against the 25% adjustment. The other 7.4 points are
  blockages, and on these layers the only blockages are the power grid's
  straps and via stacks.
- **The repairs.** In run 33, hold repair inserted 2,589 buffers at the clock
  tree and 1,080 more at global route. At the clock tree, 962 of them drive a
  macro's write, address or enable input directly; those inputs need 50 ps of
  hold. The overflow rose from 537 to 677 edges between the two routes.

Trials
------

Setup and hold are the worst slack at the slow and fast corners after the
repairs at global route, on global-route parasitics. Overflow is counted at
the first route and after the repairs.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against the release flow
     - Overflow, first / after repair
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
   * - 33
     - none
     - 537 / 677
     - -3.5
     - -3
     - +8.5
   * - 34
     - the router's layer adjustment (0.25) given to the timing-driven
       placement as well, so that its congestion estimate reads the same
       capacity as the router
     - 471 / 588
     - -23.5
     - -277
     - +3.8
   * - 35
     - a cap of 0.70 on the density that the placement's cell swelling may
       reach (it reached 0.91 in run 33)
     - 515 / 648
     - -9.3
     - -59
     - -2.9
   * - 36
     - runs 34 and 35 together
     - 412 / 531
     - -28.8
     - -250
     - +5.8
   * - 37
     - as run 36, with blockages of 50% density over the band at each metric
       channel mouth (8 um either side of the channel) during global placement
     - 769 / 720
     - -53.2
     - -719
     - +12.6
   * - 38
     - as run 37 at 30% density
     - 13,831 / 15,084
     - -169.4
     - -68,476
     - -5.7
   * - 39
     - as run 36 with a target density of 0.50
     - 7,303 / 7,237
     - -228.8
     - -54,583
     - +5.0
   * - 40
     - target density 0.70
     - 336 / 508
     - -121.2
     - -1,170
     - +2.4
   * - 41
     - runs 34 and 40 together
     - 425 / 397
     - -26.1
     - -181
     - +7.6
   * - 42
     - as run 41 with a target density of 0.80
     - 345 / 350
     - -24.2
     - -132
     - +6.7
   * - 43
     - as run 33 with the kit's hold delay cells (HB1 to HB4) free for hold
       repair
     - 474 / 575
     - -10.5
     - -15
     - +9.4
   * - 44
     - runs 42 and 43 together
     - 398 / 386
     - -12.7
     - -18
     - +11.6
   * - 45
     - the metric pairs spread along the band: a decision column between
       the two metric pairs, from a floorplan of its own
     - 7,220 / 11,936
     - -345.2
     - -63,228
     - -65.6
   * - 47
     - each ACS slice's 1,008 registers held, through the timing-driven
       placement, in half of the channel of the metric pair whose macros it
       reads, as the plan's floorplan picture places the slices
     - 11,041 / 14,969
     - -282.8
     - -31,232
     - -42.3

What the trials show
--------------------

- **Spreading the metric pairs makes it far worse.** With a decision
  column between the two metric pairs (run 45), the write traffic between
  the metric channels and the best-state tree must cross twice the
  distance, and the overflow grew about 18 times.
- **The plan's slice places make it far worse.** The placement puts slice
  1, the best-state tree and much of the metric logic around the mouth of
  the second metric channel, and slice 3 east of the metric block; the plan
  draws each slice at its own channel. Holding the slices' registers there
  (run 47) gave 22 times the overflow.
- **Lower density makes it worse.** Lowering the density, at the channel
  mouths (runs 37 and 38) or everywhere (run 39), spreads the logic further
  along the band. That lengthens the nets that cross it, and the overflow
  grew by more than 20 times.
- **Higher density helps only a little.** Packing tighter (runs 40 to 42,
  and 44) cut the overflow by at most half, and cost 9 to 118 ps of setup at
  global route, where the release stood at -3.5 ps.
- **Delay cells.** Freeing the delay cells cut the hold buffers from 3,669 to
  3,279. The overflow fell by 12 to 15%.
- **The cause.** The overflow is demand through the band, not local pin
  density. That is why run 24's soft blockages, and the 50% and 30% blockages
  here, made it worse.
- **What a fix needs.** It needs more horizontal room in the band, or less
  traffic through it. Each way found lies outside the present specification
  or plan:

  - a taller band: the die-area goal and the 3:1 outline fix it at 41.3 um;
  - signals on M8: the specification keeps M8 and M9 for power;
  - fewer via stacks through M6 and M7: the centre-fed drop keeps 0.04
    points of margin on VDD_SW;
  - a memory plan that sends less write traffic between the metric channels.

H5 stays open, and the released layout and its figures are unchanged.

Timing models and the port drivers
----------------------------------

The models are written from the ``func`` constraints, which give every input
a driving cell. A timing model can count the clock port's driver into every
arc, which would hide hold misses at the next level. To test this, the SS
and FF models of the released layout were written again with the driving
cells left out (the constraints as written out showed none). Both came out
byte-identical to the released models. So the models carry no port driver,
and the views stay as they are.

Equivalence in the scan capture mode
------------------------------------

``make equiv`` gains a third job: the routed netlist against the RTL with
``test_mode`` at 1 and ``scan_en`` at 0, from any power-up. On the released
layout's netlist all three jobs passed, each on 7,611 points in 5 to 6 s.

To see the check fail, one netlist copy had the east handshake clamp's
``test_mode`` input tied to 0. The two functional jobs passed on it. The
capture job ended with no proof when its wall budget ran out (758 s), with
15,528 points differing when registers were paired by name. The script
counts that as a failure.

Sign-off of the present flow
----------------------------

Two changes after the release touch the flow's files without changing the
layout:

- The power intent has left the constraint stamps, since only its own view
  reads it.
- The SPEF view takes its via resistances from the platform's RC settings.
  On the released layout that SPEF is byte-identical to the release's but
  for its date.

Run 46 was ``make signoff`` on a clean checkout of f1a2bb4, with ``build/``
empty and the locked limits beside the checkout, at eight threads, followed
by ``make views-check``:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Start and end of ``make signoff``
     - 23:46:48 and 00:22:09 UTC, 35.4 minutes
   * - Verdict
     - SIGNOFF PASS, 29 checks passed (``lock`` and ``record`` among them);
       frozen, antenna, rebuilt, levels and faults not applicable
   * - Exit status of ``make signoff``, ``make views-check``
     - 0 and 0
   * - Against release 1.0 (run 32)
     - synthesized netlist and routed DEF byte-identical; timing models
       byte-identical; SPEF identical but for its date
   * - Setup, hold, power
     - +9.7 ps, +13.1 ps, 122.7 mW, as in run 32


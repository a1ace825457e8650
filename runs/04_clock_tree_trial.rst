Clock-tree trials
=================

Run: the clock-tree stage on trial placements (not yet part of ``make``),
with setup repair and hold repair at 5 ps margin after the tree.

The first tree treated the 28 macro clock pins as ordinary sinks. The core
tree had 20 levels and a latency of 478 to 512 ps, and the decision macros,
behind their own clock gates, were clocked later than the return registers
that take their read data, so the read paths missed by up to 116 ps:

::

  [INFO CTS-0901]  Latency 478.1 - 512.4 ps, skew 34.3 ps, largest slew at a register 37.5 ps
  u_core/u_dec.g_bank[8].u_bank.read_bit$_SDFF_PP0_/D   1183.45  1299.94  -116.48 (VIOLATED)

The second trial took the macro clock pins (the eight metric macros' and the
twenty decision-bank clock gates') off the tree while it was built and then
hung each on a tree buffer about 70 ps ahead of the registers. The register
tree became shallower (347 to 382 ps), but the choice of buffer weighed
distance too little: ten bank gates were hung on one leaf net far from them,
and the read paths then missed by up to 468 ps. The buffer is now chosen
within 60 um of the pin, with each micron counted as a picosecond.

The east handshake register also missed its setup by 206 to 292 ps after the
tree, on its 600 um input from the west strip.

A third trial searched only the buffers behind the core clock gate (the
second had also offered buffers of the always-on branch and of other gated
branches, which would have changed the function), widening the search to 120
and 240 um where nothing nearer was early enough. Near the decision macros no
buffer of the tree is 70 ps ahead of the registers, so eighteen bank gates
went onto one early net in the middle of the core and the read paths missed
by up to 262 ps (WNS -262 ps, TNS -2,401 ps). An early branch needs buffers
of its own, which the stage does not build yet.

The fourth trial left the macros on the tree as ordinary sinks and let the
tree spend up to 60 ps of useful skew: latency 489 to 540 ps, skew 51 ps, WNS
-35.7 ps, TNS -768 ps and hold +6.4 ps at the slow corner. That is the stage
as it stands. The early macro branch of the plan stays open, and the macros'
hold is left to the fast-corner repair after the tree.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latency (ps)
     - WNS (ps)
     - TNS (ps)
   * - macros on the tree
     - 478 to 512
     - -259.7
     - -6,995
   * - early branch, far buffers of any branch
     - 347 to 382
     - -467.6
     - -7,497
   * - early branch, core tree only
     - 369 to 394
     - -261.9
     - -2,401
   * - macros on the tree, 60 ps useful skew
     - 489 to 540
     - -35.7
     - -768

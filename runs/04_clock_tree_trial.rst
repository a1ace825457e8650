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

These trials did not reach routing. The clock tree, routing and sign-off
remain open.

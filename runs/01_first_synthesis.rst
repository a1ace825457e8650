First synthesis and floorplan
=============================

Run: synthesis of the full RTL at P = 64 at the slow corner, then the
floorplan without a grid and a first placement (no timing repair).

Synthesis gave 51,224 cells and 10,355 registers, 84,251 um2 with the 28
macros (6,047 um2 of standard cells, 7,953 um2 once every flop is a scan
flop). That is far below the 75,000 instances of the plan, which assumed
12,000 um2 of cells. P = 64 is the top of the accepted range, so it stays, and
the planned size is corrected to this figure (plan, Sizes).

::

  Note: [FLOW-040] 51224 cells, 10355 of them registers, area 84251.1; the clock of 10000 ps
  is missed by 3982 ps, at pclk, clk by 118 ps, by an estimate of the layout

At 62% the outline is 643.4 x 216.0 um. The planned west strip of 50 um, seven
macro pairs of 84.5 um with gaps between them and an east strip do not fit in
643 um (they need about 657 um), so the west strip became 40 um, which still
covers the bump column at x = 25 um, and neighbouring pairs abut back to back.

The first placement showed two faults of the constraints and one of the
design:

* ``presetn`` to ``prdata`` missed by 3,942 ps. The bound on the asynchronous
  reset was a plain ``set_max_delay`` of one clock period, from which the
  port's 4.5 ns output delay is subtracted. The reset-to-port bounds now add
  the port budget, and the reset release stays timed by its synchronizer.
* The isolation enable reached ``dec_valid`` in 2,114 ps against 389 ps: the
  east handshake enable was gated by the west reset synchronizer and built in
  the west strip.

Fixes: reset bounds per port group in the constraints; the clamps gated by
``rst_n`` itself; a separate register for the east handshake enable.

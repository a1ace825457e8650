Placement closure of the final RTL
==================================

Run: the RTL with a reset register per core unit, registered polynomials and
pipelined branch-metric table, through ``make place``.

The first run (WNS -94 ps, TNS -23,000 ps) had the whole core mirrored east
to west: the input buffer stood at x = 541 um, 500 um from the symbol pins,
and the ACS array was smeared over the middle band. The first, untimed
placement (used to order the scan chains) had been run without the pins, and
the timing-driven placement kept its orientation. With the pins seen it came
out the right way round, at -72 ps, with the input buffer still pulled to the
middle (x = 307 um) by the branch-metric unit:

::

  sym_valid (in)                                    321.4
  u_clamp_west/u_hs_sym_valid/u_and/Y               358.9
  ... eight repeaters along the middle band ...
  u_core/u_fifo.count[1]$_DFF_P_/D                  770.4
  slack (VIOLATED)                                  -93.9

Holding both the input buffer (west) and the output packer (east) in place
through the timing-driven placement dragged the decision packer and the
traceback east with the output packer, and the ACS decisions with them (WNS
-375 ps on ACS decision registers). Holding only the input buffer, by the
symbol pins, closed the placement:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - first placement without pins
     - -94.0
     - -23,000
     - -3.0
   * - pins seen
     - -71.9
     - -7,280
     - -5.1
   * - input buffer and packer held
     - -947.0
     - -52,828
     - -3.2
   * - input buffer held
     - +9.6
     - 0
     - -4.3

Hold is with ideal clocks before the tree and is left to the clock-tree stage.
The -947 ps of the third run was a scan link: the always-on ``clk`` chain was
ordered by rows and ran from the east strip's register back to the west
strip. The always-on chains are now ordered west to east, so the east
register comes last and only the chain's scan output crosses the block, under
the 5.5 ns bound that scan outputs carry outside the shift mode.

The early sign-off run then found scan_in without a functional input delay;
with a nominal 100 ps budget outside the shift mode (3e, then 3f in ``make
ci`` at commit a3702ac) the scan-input paths to the first flop of each chain
are timed too, and the placement ended at -15.5 ps WNS and -46 ps TNS, inside
the -37 ps that placement was held to. The worst endpoints are the output
buffer's registers, from ``dec_ready`` at the east edge to the packer in the
middle of the core.

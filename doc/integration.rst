Bugloss-VD integration notes
============================

The block is one hardened level, ``bugloss_vd``, with two supplies that the
chip provides and one that the board switches. These notes give what the
chip and the board must do for it to work as the interface document
(Bugloss-VD interface) specifies.

Placement in the chip
---------------------

The outline is about 647 x 218 um, long side east-west, set from 62%
utilization at the floorplan (the figure of the last placement run is in
``runs/runs.rst``). It is meant to sit between two receiver-channel blocks on
its north and south edges, which carry no pins. Every pin is on the west edge
(clocks, resets, symbol stream, APB, power handshake, test) except the decoded
stream, which is on the east edge, toward the frame processor. Pins are on M4
and M6. Signals inside the block use M1 to M7, and M8 and M9 carry its supply
straps, so a route over the block must stay above M9 or keep clear of it.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - Net
     - Domain
     - Feed
   * - ``VDD``
     - always-on: the west strip, the south band and the east strip
     - bumps over the west strip, at (25, 25 + 50j) um with the power net on
       odd j
   * - ``VDD_SW``
     - the decoder core, one rectangle (``PD_CORE``)
     - bumps over the core at (25 + 50i, 25 + 50j) um, i >= 1, power net on
       odd i + j
   * - ``VSS``
     - both, joined in metal inside the block
     - the other bumps of the checkerboard

Each bump lands on a 16 um pad over M9 stripes of its own net, and the
block's drop figures assume that contact. Both supplies are at the same
voltage, and the block has no level shifters or power switches. The static
drop limit of the chip (3% at 1.25 times the peak workload) is held by the
block alone at 2.4% of the workload, since it is a single level.

Power sequencing by the board
-----------------------------

The board switches VDD_SW in answer to ``pwr_req`` and reports the result on
``pwr_ack`` (four-phase: ``pwr_ack`` follows ``pwr_req`` up and down). It must
not remove VDD_SW while ``pwr_req`` is high, and it must keep VDD_SW on
whenever ``test_mode`` is high, since ``test_mode`` forces ``pwr_req`` high so
that scan shifting cannot request a power-down. A fall of ``pwr_ack`` while
the core runs is taken as a supply loss: the core is isolated and reset at
once and ``STATUS.ACK_LOST`` is set.

Resets and clocks
-----------------

``rst_n`` (``clk`` domain) and ``presetn`` (``pclk`` domain) are asserted
asynchronously and must stay low for at least four cycles of their own clock
while it runs. While both are low, isolation is on and ``pwr_req`` is low
before any clock runs. ``clk`` is 1.35 GHz and ``pclk`` 100 MHz, with no
phase relation between them.

Timing at the ports
-------------------

The block's port budgets count from the mean clock arrival at its registers:
300 ps input and 330 ps output delay on the two streams, 4.5 ns each way on
APB and the power handshake, 4.5 ns on every port in the shift mode, each
input driven by ``BUFx2_ASAP7_75t_R`` and each output loading 10 fF. The reset
inputs are bounded to one ``clk`` period from the port to the synchronizers.
``make views`` writes the abstract, a timing model for each of SS, TT and FF,
the routed netlist, its parasitics, each mode's constraints and the power
intent (see the README's hand-off views).

Test
----

Sixteen scan chains: chains 0 to 13 are core chains on ``clk`` (about 740 flops
each), which end through clamps at ``scan_out[0]`` to ``scan_out[13]``, chain
14 is the always-on ``clk`` chain and chain 15 the ``pclk`` chain. ASAP7's
scan flop has only an inverted output, so every link of a chain inverts. The
four flops of the two reset synchronizers are not on a chain.

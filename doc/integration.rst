Bugloss-VD integration notes
============================

The block is one hardened level, ``bugloss_vd``, with two supplies that the
chip provides and one that the board switches. These notes give what the
chip and the board must do for it to work as the interface document
(Bugloss-VD interface) specifies. Figures marked as estimates rest on the
macros' abstract power model, which is typical only.

Placement in the chip
---------------------

The outline is 647.5 x 218.2 um, long side east-west, set from 62%
utilization at the floorplan of release 1.0. Releases 1.1 (1.35 GHz) and 2.0
(1.5 GHz) share it, with the same signal pins, layers and order, so the chip
can take either grade without a floorplan change; the sign-off's ``frozen``
check holds release 2.0's to release 1.1's floorplan. It is meant to sit between two receiver-channel
blocks on its north and south edges, which carry no pins. The pins are on M4
and M6, in groups by interface:

.. list-table::
   :header-rows: 1

   * - Edge and span (from the south edge)
     - Ports
   * - west, 1.1 to 90.5 um
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - west, 90.5 to 99.1 um
     - ``clk``, ``rst_n``
   * - west, 99.1 to 123.1 um
     - ``sym_valid``, ``sym_ready``, ``sym_data``
   * - west, 123.1 to 217.1 um
     - ``pclk``, ``presetn``, ``pwr_req``, ``pwr_ack``, APB
   * - east, 90.5 to 131.8 um
     - ``dec_valid``, ``dec_ready``, ``dec_data``

Signals inside the block use M1 to M7. The supply uses every layer: M1 and M2
rails on the rows, M5 and M6 straps in each domain, M7 stubs in the south band
that join its M6 strap to the M8 straps above it, M8 straps across the whole
block and M9 stripes under the bumps. The abstract (LEF) therefore obstructs
M1 to M9 over the block, apart from its pins, and a chip route must go round
it. The supply pins are the M9 stripes of each bump. In release 2.0 the
stripes of the bottom row of bumps start 15.6 um from the south edge, above
five VDD M9 lines along that edge, where those of release 1.1 start at 5.4 um; each
pad stands where it stood and touches the same five stripes.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Domain
     - Bumps
   * - ``VDD``
     - always-on: the west strip, the south band and the east strip
     - over the west strip, at (25, 25 + 50j) um with the power net on odd j
   * - ``VDD_SW``
     - the decoder core, one rectangle (``PD_CORE``)
     - over the core at (25 + 50i, 25 + 50j) um, i >= 1, power net on odd
       i + j
   * - ``VSS``
     - both, joined in metal inside the block
     - the other bumps of the checkerboard

Both supplies are at the same voltage (0.63, 0.70 and 0.77 V at SS, TT and
FF), and the block has no level shifters or power switches. The static drop
limit of the chip (3% at 1.25 times the peak workload) is held by the block
alone at 2.4% of the workload, since it is a single level.

The chip must land each bump on a pad at least 16 um square that contacts
every M9 stripe under it. The block's drop figures are given for that
contact and for a feed at the bump's centre only (``runs/runs.rst``); both are
estimates. At the peak workload the block draws about 123 mW (estimate).

Power sequencing by the board
-----------------------------

The board switches VDD_SW in answer to ``pwr_req`` and reports the result on
``pwr_ack`` (four-phase: ``pwr_ack`` follows ``pwr_req`` up and down). It must
not remove VDD_SW while ``pwr_req`` is high, and it must keep VDD_SW on
whenever ``test_mode`` is high, since ``test_mode`` forces ``pwr_req`` high so
that scan shifting cannot request a power-down. A fall of ``pwr_ack`` while
the core runs is taken as a supply loss: the core is isolated and reset at
once and ``STATUS.ACK_LOST`` is set. VDD must be up before either reset is
released.

The power intent (``constraints/bugloss_vd.upf``) gives the two domains, the
supply states and the clamps as the isolation strategies: every core output
is clamped to 0 by an AND2 in the always-on domain while its enable is low.
The port clamps take ``isolation_enable`` (``test_mode || (isolation_open &&
rst_n)``), the status clamps ``status_enable`` (``test_mode ||
isolation_open``), and each ``dec_data`` clamp ``isolation_enable ||
dec_valid``. The file names the clamp cell, not the clamp instances, since the
router refuses ``-instance``; the instances are listed in its comments.
OpenROAD's own UPF reader refuses the file's version line, its supply
commands and ``-elements``.

Resets
------

``rst_n`` (``clk`` domain) and ``presetn`` (``pclk`` domain) are asserted
asynchronously and must stay low for at least four cycles of their own clock
while it runs. While both are low, the port clamps are closed and ``pwr_req``
is low before any clock runs.

A fall of ``rst_n`` closes the stream clamps between clock edges. At the east
edge ``dec_valid`` falls first and each ``dec_data`` bit holds the offered
byte until ``dec_valid`` is low, so a receiving edge sees a whole byte or
none. On the routed block of release 2.0 the order holds by 14.6 ps at FF,
21.0 ps at TT and 33.7 ps at SS, measured at the pins: skew between ``dec_valid`` and the
``dec_data`` bits on the chip's wires counts against that margin. A byte
taken in that window is not known to the block, which is being reset.

Clocks
------

``clk`` is 1.5 GHz and ``pclk`` 100 MHz, with no phase relation between
them. The chip's tree should be balanced against these insertion delays at
the block's registers (routed block of release 2.0, run 74, without derates):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
   * - ``clk``, core registers (11,502)
     - 423 / 476 / 496
     - 272 / 309 / 326
   * - ``clk``, always-on registers (56)
     - 418 / 437 / 463
     - 275 / 284 / 309
   * - ``pclk`` registers (88)
     - 73 / 77 / 82
     - 44 / 47 / 54

The port budgets count from the mean arrival at the registers, so the timing
models already carry this latency. The always-on registers on port paths
(the isolation, handshake, halt and ``clk`` reset-synchronizer registers and
the first flop of the ``clk`` always-on chain) carry one extra clock buffer
each, which brings them within 20 ps of the core's mean at SS.

Timing at the ports and the views
---------------------------------

The block's port budgets are 300 ps input and 330 ps output delay on the two
streams, 4.5 ns each way on APB and the power handshake, and 4.5 ns on every
port in the shift and capture modes, each input driven by
``BUFx2_ASAP7_75t_R`` and each output loading 10 fF. The reset inputs are
bounded to one ``clk`` period from the port to the synchronizers.

``make views`` writes:

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - ``bugloss_vd.lef``
     - floorplan and routing of the chip
   * - ``bugloss_vd_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - chip timing in the functional mode, one model a corner
   * - ``bugloss_vd.v`` and ``bugloss_vd.spef``
     - flat timing of the chip with the block's netlist, in every mode
   * - ``bugloss_vd_func.sdc``, ``_off``, ``_shift``, ``_capture``
     - the block's constraints of each mode, as the timer writes them
   * - ``bugloss_vd.upf``
     - the chip's power intent
   * - ``bugloss_vd.gds``
     - the chip's GDS merge

The timing models hold the functional mode only. They leave out the
isolation register's two-cycle arcs to ``sym_ready``, ``dec_valid`` and
``dec_data`` (the clamp banks assert that isolation switches only while the
handshake clamps hold those ports low), keep its hold arcs, and carry no
on-chip variation on their clock-to-output arcs, so the chip must apply its
5% derate to the model. A model cannot express the reset bound that starts at
the ports without clock latency. The test modes and the off mode are timed
flat, with the netlist, the SPEF and the mode's constraints. The flat
instance names hold slashes, so the SPEF declares ``|`` as its divider: read
it in OpenSTA after ``set_path_divider |``. ``make views-check`` times the
SS and FF models in a wrapper with the port budgets and compares each port's
slack with the sign-off's. The models lump each input's port net into one pin
capacitance, so at the inputs with the longest nets they differ from the
routed block by more than 5 ps (``tests/cases/views_explained.tsv``). On
release 2.0's layout the SS model shows 5.8 to 5.9 ps less hold slack than
the routed block at ``paddr[2]`` to ``paddr[11]``: every bit's worst hold
path ends at one register through one OAI22, which the model writer's timer
puts 5.5 ps faster than the sign-off's on the same parasitics. The list
explains it, and ``make views-check`` passes at SS and FF; the model errs on
the safe side at those ports.

Spare cells
-----------

A later fix can be made in metal only from 64 clusters of spare cells, 830
cells (1.2% of the routed cells), on a 40 um grid over both domains. Each
cluster holds two inverters, a buffer, a NAND2, a NOR2, two AO22 (a mux, with
one inverter on the select), an OA22, an AO21, an OA21 and a tie cell of its
own domain that holds every gate input low; the gate outputs are open. The
clusters outside the east strip also hold two scan flops, data tied low,
clocked from a leaf of their domain's tree and stitched at the tails of its
chains, so that they are known once their domain is on. The cells are named
``u_core/spare_core_N_*`` in the switched region and ``spare_west_N_*``,
``spare_south_N_*`` and ``spare_east_N_*`` in the always-on strips and band,
and ``runs/layout.png`` circles them.

.. list-table::
   :header-rows: 1

   * - Area
     - Clusters
     - Gates
     - Scan flops
     - Tie cells
   * - switched region
     - 43
     - 430
     - 86
     - 43
   * - west strip
     - 5
     - 50
     - 10
     - 5
   * - south band
     - 15
     - 150
     - 30
     - 15
   * - east strip
     - 1
     - 10
     - 0
     - 1

Release 2.1 uses 42 of them for ``CONFIG.CODE_INV``: the four ``pclk`` flops
and 30 gates of the west strip's clusters 2 to 5, the NOR2 of cluster 1, and
eight gates of ``u_core/spare_core_15``. The other 724 stay on their ties,
among them every spare of the south band, the east strip and 42 of the 43
switched-region clusters. Left in the west strip are 20 gates (cluster 1's
but its NOR2, and one to four a cluster in the others), its five ``clk``
flops and one ``pclk`` flop, in cluster 1, so a further change to the APB
registers has little room there. Release 2.2 uses no spare: its 63 new cells
of the power controller stand beside it in the west strip, placed into free
sites, among them those of the 24 gates that it removes.

Test
----

``test_mode`` high opens the clamps, runs the core clock, takes both resets
straight from their ports and forces ``pwr_req`` high. ``scan_en`` high
shifts every chain by one bit at each edge of its clock, at 10 ns. In the
capture cycle (``scan_en`` low) the tester pulses one clock only, ``clk`` or
``pclk``, since the polynomial registers and, from release 1.1, ``CONFIG`` on
``pclk`` feed the core on ``clk`` unqualified in test mode. From release 2.1
``CODE_INV`` does too, from the spare flops that hold it.

Sixteen scan chains: chains 0 to 13 are core chains on ``clk`` (822 flops
each, 816 in chain 13, spare flops included), which end through clamps at
``scan_out[0]`` to ``scan_out[13]``, chain 14 is the always-on ``clk`` chain
(54 flops) and chain 15 the ``pclk`` chain (86 flops). ASAP7's scan flop has only an
inverted output, so every link of a chain inverts. The four flops of the two
reset synchronizers are not on a chain. The core chains' last flops have no
reset, so ``scan_out[0]`` to ``scan_out[13]`` are unknown for a few
microseconds after a power-up, until the core has run.

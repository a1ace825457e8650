Bugloss-VD plan
===============

Bugloss-VD is one Viterbi decoder of a ground-station telemetry ASIC, for a
constraint-length-15, rate-1/4 convolutional code. It has 16,384 states,
16-bit modulo path metrics and 4-bit soft symbols, and decodes 5.51 Mb/s at
1.5 GHz. The block is one hardened level, ``bugloss_vd``, in ASAP7. Its
decoder core is on a switched supply, VDD_SW, which the board removes when no
link uses the long code, and a small always-on controller on VDD holds the
APB registers and the power sequence. What is seen at the ports and in the
registers is specified in the interface document (Bugloss-VD interface), and
the core's cycle-level plan in the microarchitecture document (Bugloss-VD
microarchitecture).

Architecture
------------

A trellis step updates all 16,384 states in butterfly order. P = 64 ACS units
(32 butterflies) take one row of 64 old metrics a cycle from one copy of the
metric memory and write 64 new metrics to the other copy, so a step reads 256
rows and takes 16,384 / 64 + 16 = 272 cycles. The 16 extra cycles cover the
six-edge metric pipeline (the last write at cycle 261) and the best-state
tree (the best state by cycle 266), so the next step can read at 272. The
traceback of the previous step runs in the same 272 cycles, three cycles a
read, and emits one decoded bit a step.

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - ``vd_sym_fifo``
     - 8-word input buffer with a head register
   * - ``vd_step_ctrl``
     - step sequence, stalls at the step start, halt
   * - ``vd_bm``
     - 16-entry branch-metric table per step, row codeword term per row
   * - ``vd_acs_array``
     - 4 slices of 8 butterflies, local branch-metric selection
   * - ``vd_pm_mem``
     - 8 metric macros (copies A and B), read registers, write registers
   * - ``vd_best``
     - pipelined 64-input compare tree and running minimum
   * - ``vd_dec_mem``
     - decision packer, write bus, 20 decision macros with local selects
   * - ``vd_traceback``
     - pointer loop, 79 reads a step
   * - ``vd_out_pack``
     - byte packer and 4-byte output buffer
   * - ``vd_aon``
     - APB registers, power sequencer, core-side power control, reset
       synchronizers, core clock gate

Two points of the reference paper on long-constraint-length Viterbi decoders
with folded ACS arrays apply. Its section on processor clustering and
interconnections groups states into clusters that exchange metrics with only
two others per step: here a slice of 8 butterflies reads one metric macro and
writes two positions only, its own channel and the other metric channel one
pitch away. Its section on folding the global topology leaves a whole trellis
step for traceback, which the 272-cycle step gives the pointer loop. The
paper's rate-k/n decomposition does not apply to a rate-1/4 code.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - ACS units P
     - 64 (the top of the accepted range 32 to 64)
     - plan
   * - Trellis step
     - 272 cycles, 5.51 Mb/s at 1.5 GHz
     - 16,384 / 64 + 16
   * - Metric macros
     - 8 x ``fakeram7_256x256``, 1,024 bits each way a cycle
     - two copies of 16,384 x 16 bits
   * - Decision macros
     - 20 x ``fakeram7_256x256``, 80 steps, 4 steps a macro
     - 16,384 decisions a step
   * - Macro area
     - 28 x 33.25 x 84.0 um = 78,204 um2
     - LEF
   * - First synthesis
     - 51,224 cells, 10,355 registers; standard cells 6,047 um2 (7,953
       um2 once every flop is a scan flop)
     - run record "First synthesis and floorplan"
   * - Synthesis of the frozen RTL
     - 52,169 cells, 11,069 registers, 84,442 um2 with the macros; 8,196 um2
       of standard cells after the scan swap
     - ``make synth``
   * - Planned size, corrected
     - about 52,000 synthesized cells and about 60,500 placed instances with
       taps, end caps and repair buffers
     - the 75,000 of the plan assumed 12,000 um2 of cells; P = 64 is the
       largest accepted P and nothing is padded

Registers by unit at the first synthesis: ``u_acs`` 3,922, ``u_pm`` 2,605,
``u_dec`` 2,148, ``u_best`` 1,226, ``u_fifo`` 155, ``u_bm`` 100, ``u_out``
46, ``u_ctrl`` 35, ``u_tb`` 31, ``u_aon`` 103. The timing fixes that
followed added 237 registers: a reset register per core unit, the registered
polynomials, the branch-metric pair sums and each ACS unit's constant codeword
term. The combinational cells carry no unit name after synthesis, so the
breakdown is by registers.

Floorplan
---------

The outline is 3:1 with the long side east-west, between two receiver blocks
on the north and south edges, which carry no pins. The core is sized so that
standard cells (after the scan swap), taps and macros fill 62% of it:

* core area = (78,204 + 8,196) / 0.62 = 139,360 um2
* core height = sqrt(139,360 / 3) = 215.5 um, rounded to 216.0 um (a
  multiple of 2.16 um, the common step of rows and M4 tracks)
* core width = 139,360 / 216.0 = 645.2 um; die 647.4 x 218.2 um with a
  1.08 um margin

::

  north: receiver block, no pins
  +-----+--------------------------------------------------------------+----+
  | AON | A0> <A1 A2> <A3 | D0> <D1  D2> <D3  D4> <D5  D6> <D7  D8> <D9 |AON |
  | 40  |  ACS slices, best tree  |  packer, write bus, traceback      |east|
  | um  | B0> <B1 B2> <B3 | D10><D11 D12><D13 D14><D15 D16><D17 D18><D19|    |
  +-----+--------------------- AON band (south, 4.3 um) ------------------+----+
  west pins: clocks, APB, symbols, power, test           east pins: decoded

Macros stand in a north row and a south row in R0 or MY, never rotated. A
pair faces its pin edges (M4, on the macro's R0 west edge) across an 18 um
channel: the west macro of a pair is mirrored (MY), the east one is R0.
Neighbouring pairs stand back to back, 0.54 um apart. The pair pitch is 2 x
33.25 + 18 = 84.5 um, rounded up to 84.564 um on the 0.108 um grid, and seven
pairs take 595.2 um. Copy A runs along the north and copy B along the south,
A_k above B_k, so the slices of a channel sit between the macros that they
read. The decision macros fill five channel columns east of the metric block,
D0 to D9 north and D10 to D19 south. The middle band between the rows is
216.0 - 2 x 84.0 - 6.5 = about 41 um high.

A metric channel carries the full read and write buses of two macros (about
1,040 pins) to the ACS slices, and global routing overflows at the mouths of
the two metric channels (``runs/congestion.png``). Wider metric channels (30
um, with 13.2 um decision channels in the same width) were tried and are not
used: they cut the overflow in some placements and made overflow and timing
far worse in others (``runs/11_handoff_closure.rst``).

The west always-on strip is 40 um wide (41.08 um from the die edge to the
switched region), so that the bump column at x = 25 um lies over it, and holds the controller, both synchronizers, the west clamp
bank and the pins. The always-on area reaches the east edge through a south
band of 16 rows (4.3 um) and an east strip of 12.2 um, which holds the
east clamp bank and its handshake register beside the decoded-stream pins.
The switched region ``PD_CORE`` is one rectangle: the core area less the west
strip, the south band and the east strip. It is a fence, so every core cell
stays inside it and every always-on cell, buffers included, stays outside.

Pins use M4 and M6 and stand in groups by interface. The west edge, next to
the demodulator, holds from south to north:

.. list-table::
   :header-rows: 1

   * - Span
     - Ports
     - Beside
   * - 1.1 to 90.5 um (south macro row)
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - the always-on chains' ends and the west clamp bank
   * - 90.5 to 99.1 um
     - ``clk``, ``rst_n``
     - the core clock gate and the reset synchronizers, at the foot of the
       central channel where the core tree starts
   * - 99.1 to 123.1 um (middle of the channel)
     - ``sym_valid``, ``sym_ready``, ``sym_data``
     - the input buffer, which the placement holds at the channel's west end
   * - 123.1 to 217.1 um (north macro row)
     - ``pclk``, ``presetn``, ``pwr_req``, ``pwr_ack``, APB
     - the APB registers and the sequencer

The decoded stream (``dec_valid``, ``dec_ready``, ``dec_data``) is on the
east edge between the macro rows (90.5 to 131.8 um), toward the frame
processor, beside the east clamp bank and its handshake register. The output
packer itself is left to the placement: in a trial that held it at the east
end of the channel, setup after the clock tree fell to -96 ps on its paths
from the step controller.

Power
-----

UPF (``constraints/bugloss_vd.upf``) defines ``PD_AON`` on VDD and ``PD_CORE``
(``u_core``) on VDD_SW, both at the same voltage and sharing VSS. The
library has no isolation cells, so every core output passes an AND2 clamp
(``vd_clamp``) in ``u_clamp_west`` or ``u_clamp_east``, in always-on rows,
with an always-on active-low enable. No always-on net is buffered inside the
switched region: the fence keeps its buffers out, and the isolation enable
reaches the east strip along the south band.

Each domain has its own grid: M1 and M2 rails on the rows, M5 (0.216 um every
4.32 um a pair) and M6 (0.288 um every 10.8 um a pair) straps in its region,
M8 straps 2.0 um wide (the first one above the south band 1.6 um), power and
VSS taking turns every 5.4 um, and M9 under the bumps. M9 may be at most 2 um
wide, so the M9 over each bump's 48 um cell is a set of 1.9 um stripes 1 um
apart, one of them centred on the bump. The five stripes under the bump's pad
are on its own net. The others take turns between VSS and the power net of the
area and run the whole height of the bump column, so that both nets have M9
over every cell. Between the M8 straps, 3.4 um apart, lies a 1.4 um M8
segment of the net of the bump above it, joined to M9 only, which doubles
each bump's own M8 and gives a bump fed at its centre a landing beside it.
Bumps stand at (25 + 50i,
25 + 50j) um, VDD and VSS over the always-on area and VDD_SW and VSS over the
switched region, checkerboarded. VSS is one net joined in metal across both
regions. Signals use M1 to M7, and the supply wiring on them is the same as
with 1.6 um M8 straps.

Each bump lands on a 16 um square pad, which touches the five M9 stripes under
it. The drop analysis feeds a rail at points 2 um apart along those stripes
inside each pad (``flow/bumps.py`` writes them from the floorplan). The grid
must also meet the limit with each bump fed at its centre alone
(``flow/bumps.py --feed point``), in case the pad makes a poorer contact.

No bump stands over the south band, so the band's own current and the east
strip's flow about 600 um from the west bumps. The band therefore has two VDD
M8 straps, 2.0 um wide (the most that M8 allows) and 1.6 um wide, 1 um apart,
the second one over the switched region's first rows. The band's M5 straps are
too short for a via stack up to M8, so an M7 stub at each of them joins the
band's M6 strap to both M8 straps. At 1.5 GHz that was not enough: clock
leaves and spare cells in the band's east end dropped 5.7% on VDD, and the
band's VSS reached the rest of VSS only along its M6 strap (6.3%). Five VDD M9
lines now run along the bottom of the core from edge to edge, below the first
row of pads, over a full-width VDD M8 line, and the upright M9 stripes start
above them; an M7 stub at each of the band's VSS M5 straps joins its M6 strap
to the first VSS M8 strap.

The static drop limit is 3% at 1.25 times the peak workload, so 2.4% at the
workload itself, since the drop is linear in current. The block is one level,
so it has the whole of that share. Macro power for the drop is Liberty's
figure plus the clock: at least 5 mW a metric macro and 1.5 mW a decision
macro. Figures that rest on the macros' abstract, typical-only model are
estimates.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Serves
   * - ``clk``
     - 0.6666 ns (1.5 GHz); release 1.1 runs at 0.7407 ns (1.35 GHz) in the
       same outline
     - the core through the always-on clock gate ``u_aon/u_core_clk_gate``
       in the west strip, the always-on ``clk`` registers, and the east
       handshake register
   * - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - the APB registers and the sequencer, in the west strip

Every decision macro has its own clock gate, enabled only in a cycle where it
is written or read. The core tree is built by the tree builder from the core
clock gate, with the clock wires priced on M5 and up to 60 ps of useful skew,
and it holds every register, the 8 metric macros and the 20 bank clock gates.
At the slow corner the core registers see 416 to 476 ps of insertion delay
(14 to 16 levels, 735 buffers and 30 clock gates), and the macro clock pins
see their edge between 12 ps after and 37 ps before the registers' mean (``make
clock-report`` gives the figures of each build).

An early branch for the macro clock pins, about 70 ps ahead of the registers,
was tried and is not built. With the 8 metric macros on a branch of their
own, 46 ps ahead at the slow corner, their input hold buffers fell from 566
to 141, but the decision banks lost their lead (10.5 to 0.9 ps) and their
inputs took 1,122 more hold buffers. Sign-off setup fell from +31.7 to +13.0
ps and hold from +14.4 to +12.3 ps. The decision banks lie 210 to 600 um
east of the core gate, too far for a branch that leads the register tree.
Crossings between the clocks go through two-stage synchronizers, or are held
data qualified by one (the polynomials, which change only while the core is
off and its clock stopped, or at a ``presetn`` that also aborts the core), and
are bounded to one ``clk`` period.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - Setup at SS, 0.63 V, 100 C
     - 666.6 ps less 22 ps uncertainty, 5% OCV on cells and nets, 10% on
       the macros, whose views are typical only
   * - Hold at FF
     - 8 ps uncertainty, 5% OCV
   * - Stream ports
     - 300 ps input and 330 ps output delay against the mean clock arrival
   * - APB and power handshake
     - 4.5 ns each way against ``pclk``
   * - Shift mode
     - every clock at 10 ns, 4.5 ns on every port
   * - SLVT share
     - at most 28% of cells
   * - Utilization at the floorplan
     - 62%
   * - Static drop
     - 2.4% of each rail at the workload

Metric path budget, from the read edge E0 of a metric macro to its write
edges (the microarchitecture document gives the registers): the macro's
clock-to-output is 218 ps, 240 ps with the 10% derate. Of the 644.6 ps setup
budget (666.6 ps less 22 ps uncertainty) that leaves about 405 ps for the A/B
select, the escape to the read register beside the macro pins and that
register's setup. The sum, compare and transport stages each have a whole
cycle. Of the seven edges that the architecture allows, the pipeline uses
six.

Verification
------------

The specification and the reference model (``model/vd_model.py``) came first.
The self-checking testbench was written from the specification by another
engineer than the RTL's authors, and compares every decoded byte with the
model's cases. The project's own four-state runs cover what the sign-off
command cannot: the power cycle with the core's outputs forced unknown while
it is off, and a reset run from unknown state. Scan shift through every chain
is to run on the routed netlist.

The RTL is frozen at commit 85d8168, the last change to ``rtl/``, with 98.1%
of its lines and 98.2% of its branches covered by the bench. From there an RTL
change names, in its commit message, the report, review or failing test that
calls for it.

Known weaknesses of the verification:

* The test-mode item never pulses ``rst_n`` in test mode, so the reset
  taken straight from the port is checked only as released: the item powers
  the core up through the registers and expects ``RUN`` with ``CORE_ON``,
  which the power controller reaches only out of reset. That check was added
  for a mutant that had survived the earlier bench (``test_mode`` stuck at 0
  at the ``clk`` reset synchronizer's bypass).
* In test mode the item drops ``pwr_ack`` by hand before the power-on
  request, since the board model follows the forced ``pwr_req`` and would
  hold the sequencer out of ``OFF``. Power-down in test mode is left
  unchecked, because the specification does not say whether it completes.
* The switched domain is powered from time 0 in simulation, so at the first
  ``clk`` edge, before the power controller's synchronous reset has acted, the
  core clock gate can pass an edge to a core whose reset input holds its
  start value. The bench turns assertions off until that edge has passed. In
  silicon the core has no supply then, since ``pwr_req`` is held low.
* The input buffer is held at the west end of the core by the placement script
  rather than by a region, since every core cell belongs to the switched
  region's group.

Bugloss-VD interface
====================

Bugloss-VD decodes one downlink channel coded with a constraint-length-15,
rate-1/4 convolutional code. It takes four 4-bit soft symbols per trellis step
on a 16-bit valid/ready stream and returns the decoded bits eight to a byte on
an 8-bit valid/ready stream. An APB3 port sets the four generator polynomials
and the symbol format, and controls the switched supply of the decoder core
through a four-phase power handshake. This document gives what is seen at the
ports and in the registers, in enough detail to verify the block from it.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.5 GHz (period 0.6666 ns). Clocks the decoder core and
       the always-on ``clk`` registers.
   * - ``pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, active low. Asserted asynchronously,
       released through a two-stage synchronizer.
   * - ``presetn``
     - in
     - Reset of the ``pclk`` domain, active low. Asserted asynchronously,
       released through a two-stage synchronizer.

Both resets must be held low for at least four cycles of their own clock
while that clock runs. A reset of one domain alone has these effects.

* ``rst_n`` alone resets the decoder core and every always-on ``clk``
  register. The port clamps close at once, so ``sym_ready`` and ``dec_valid``
  fall without waiting for a clock edge. The clamps of the status bits
  ``halted`` and ``decoding`` close at the next ``clk`` edge, with the
  isolation register, so that the power controller sees them change only at
  its own edges. Buffered symbols, path metrics, stored
  decisions and undelivered output are lost. The APB registers and the
  sequencer keep their state. If the sequencer is in ``UP`` or ``RUN`` when
  ``rst_n`` is released, the core is started again as in a power-up (core
  reset for 16 cycles, then isolation released) and decodes the following
  symbols from equal path metrics, and ``STATUS`` may read ``RUN`` before
  ``CORE_ON`` is set. In the other states the reset core counts as off. If
  the sequencer leaves ``RUN`` before such a restart has opened the handshake
  clamps, the restart stops there: the clamps stay closed, and the core is
  isolated, reset and its clock stopped, as at the end of a power-down (from
  release 2.2).
* ``presetn`` alone resets the APB registers and the sequencer. The sequencer
  takes the core down at once in the order of an abort (see `Power
  sequence`_), keeps ``pwr_req`` high until the core is isolated, reset and
  its clock stopped, then drops ``pwr_req`` and waits for ``pwr_ack`` low.
  ``pready`` is low while the ``pclk`` domain is in reset, so no APB access
  completes then. An access that starts in the first cycle after ``presetn``
  rises is held in its access phase by ``pready`` low until the synchronizer
  releases the domain (two ``pclk`` edges), and then completes normally.
* While both resets are low, the port clamps are forced closed and ``pwr_req``
  is forced low by always-on gates driven straight from the two reset ports,
  so the outputs are safe from the moment VDD is up, before any clock runs.
  The status clamps close at the first ``clk`` edge, while the registers
  that read them are still in reset.
  ``test_mode`` overrides both.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``sym_valid``
     - 1
     - in
     - ``clk``
     - A step's symbols are offered.
   * - ``sym_ready``
     - 1
     - out
     - ``clk``
     - The input buffer takes the symbols at this edge.
   * - ``sym_data``
     - 16
     - in
     - ``clk``
     - Symbol *i* of a step in ``sym_data[4i+3:4i]``, offset binary (0 is a
       confident 0, 15 a confident 1), or two's complement (-8 is a confident
       0, +7 a confident 1) while ``CONFIG.SYM_SIGNED`` is 1. Symbol *i*
       belongs to polynomial *i*, and is taken as its complement while
       ``CONFIG.CODE_INV`` bit *i* is 1.
   * - ``dec_valid``
     - 1
     - out
     - ``clk``
     - A decoded byte is offered.
   * - ``dec_ready``
     - 1
     - in
     - ``clk``
     - The byte is taken at this edge.
   * - ``dec_data``
     - 8
     - out
     - ``clk``
     - Eight decoded bits, the earliest in bit 7.
   * - ``psel``, ``penable``, ``pwrite``
     - 1
     - in
     - ``pclk``
     - APB3 control.
   * - ``paddr``
     - 12
     - in
     - ``pclk``
     - Byte address.
   * - ``pwdata``, ``prdata``
     - 32
     - in, out
     - ``pclk``
     - APB3 data.
   * - ``pready``, ``pslverr``
     - 1
     - out
     - ``pclk``
     - APB3 response.
   * - ``pwr_req``
     - 1
     - out
     - ``pclk``
     - Request for the switched supply VDD_SW.
   * - ``pwr_ack``
     - 1
     - in
     - async
     - The board reports VDD_SW up (high) or down (low).
   * - ``scan_en``
     - 1
     - in
     - ``clk``, ``pclk``
     - Scan shift enable. Also the test enable of every clock gate.
   * - ``test_mode``
     - 1
     - in
     - static
     - Test mode (see `Test`_).
   * - ``scan_in``, ``scan_out``
     - 16
     - in, out
     - ``clk``, ``pclk``
     - Scan chains. Chains 0 to 13 are core chains on ``clk``, chain 14 the
       always-on ``clk`` chain and chain 15 the ``pclk`` chain.

A transfer on either stream happens at a rising ``clk`` edge where valid and
ready are both high. ``dec_data`` and ``dec_valid`` hold while
``dec_valid`` is high and ``dec_ready`` low. ``sym_ready`` does not depend on
``sym_valid``, and ``dec_valid`` does not depend on ``dec_ready``.

Decoding
--------

Code and trellis
~~~~~~~~~~~~~~~~

The encoder register is {u, s13 ... s0}, with u the new input bit and s13 the
newest stored bit. Codeword bit *i* is the parity of polynomial *i* ANDed with
that 15-bit register, so polynomial bit 14 taps u and bit 0 taps s0. The next
state is (u << 13) | (s >> 1). There are 16,384 states, and butterfly *j*
takes old states 2j and 2j+1 to new states j (u = 0) and j + 8192 (u = 1).

Metrics
~~~~~~~

The branch metric of codeword c against offset-binary symbols y is the sum
over i of (c_i ? 15 - y_i : y_i), from 0 to 60. With ``SYM_SIGNED`` at 1, bit 3
of each received symbol is inverted first, which maps -8 to +7 onto 0 to 15,
and the metric is taken of the result. Path metrics are 16-bit and wrap modulo
2^16. Candidate a is smaller than candidate b when (a - b) mod 2^16, read as a
signed 16-bit number, is negative. For each new state the smaller of its two
candidates wins, and a tie takes the even predecessor. The decision bit of a
new state is 1 when the odd predecessor wins. Every path metric is 0 before
the first step after a core reset (equal metrics).

The best state of a step is the new state with the smallest metric, by the
same modulo compare, and the lowest index among equal metrics.

Traceback and output
~~~~~~~~~~~~~~~~~~~~

Steps are numbered from 0 after each core reset. During step s, with
s >= 80, the decoder starts at the best state n of step s-1 and reads the
decisions of steps s-1 down to s-79, one step at a time, replacing n by
{n[12:0], d} after each read. After these 79 reads, bit 13 of n is the decoded
input bit of step s-80, which is emitted. Steps 0 to 79 emit nothing. Emitted
bits fill a byte from bit 7 down to bit 0, and a full byte joins the output
buffer of four bytes, the byte on offer included.

There is no flush: the last 80 steps of a stream are decoded only when later
symbols arrive.

Step timing
~~~~~~~~~~~

A step starts when the input buffer holds a symbol word, the output buffer has
a free byte and no halt is pending. It takes exactly 272 ``clk`` cycles
(16,384 / 64 + 16) from its start to the earliest start of the next step, so
the decoder delivers one bit every 272 cycles, 5.51 Mb/s at 1.5 GHz, while
symbols arrive in time and the output is taken. The input buffer holds eight
symbol words. Stalls happen only between steps.

Registers
---------

Addresses are byte addresses on ``paddr``. Every register is 32 bits wide, and
bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``POWER_ON``: 1 asks for the core powered and decoding, 0 for it
       powered down.
   * - 0x004
     - ``STATUS``
     - RO, bit 4 W1C
     - see fields
     - bit 0 ``PWR_REQ`` (the port), bit 1 ``PWR_ACK`` (synchronized), bit 2
       ``CORE_ON`` (core running, isolation released), bit 3 ``CORE_OFF``
       (core isolated, in reset, clock stopped), bit 4 ``ACK_LOST`` (sticky),
       bit 5 ``HALTED`` (core stopped at a step boundary), bit 6
       ``DECODING`` (80 steps stored since the last core reset), bits 10:8
       ``SEQ_STATE``.
   * - 0x008
     - ``CONFIG``
     - RW
     - 0x0
     - bit 0 ``SYM_SIGNED``: 1 takes the symbols on ``sym_data`` as two's
       complement, 0 as offset binary. From release 1.1. Release 1.0
       refuses this address.

       bits 4:1 ``CODE_INV``: bit 1+i set means that generator *i*'s code bit
       is sent inverted. From release 2.1. Releases 1.1 and 2.0 read these
       bits as 0 and ignore writes to them.
   * - 0x010, 0x014, 0x018, 0x01C
     - ``POLY0`` to ``POLY3``
     - RW
     - 0x4CD1, 0x52B9, 0x67B7, 0x715D
     - bits 14:0, generator polynomial 0 to 3. The reset values are the
       octal polynomials 46321, 51271, 63667 and 70535.

``HALTED`` and ``DECODING`` come from the core and read 0 while the core is
isolated. ``SEQ_STATE`` encodes the sequencer: 0 ``OFF``, 1 ``REQ``, 2 ``UP``,
3 ``RUN``, 4 ``DOWN``, 5 ``DROP``, 6 ``ABORT``, 7 ``WAIT_LOW``.

``CONFIG`` and the polynomials are always-on registers. They keep their values
through a core power cycle and through ``rst_n``, and only ``presetn`` resets
them.

``CODE_INV`` serves encoders that send one or more generator outputs inverted,
and a receiver locked 180 degrees out of phase, which sees all four inverted.
While bit *i* is 1, symbol *i* of every step is decoded as its complement,
which is exact negation in both formats: 15 - y in offset binary and -1 - y in
two's complement. Decoding a stream whose generator *i* output is inverted
with bit *i* set gives the same bytes as decoding the stream sent without the
inversion with the bit clear. With ``CODE_INV`` at 0 the block behaves as
release 2.0.

APB access rules
~~~~~~~~~~~~~~~~

* Accesses take no wait state: ``pready`` is high in every access phase,
  except while the ``pclk`` domain is in reset.
* Every access takes the registers and the sequencer state as they are in its
  access phase.
* ``pslverr`` is high in the access phase of a refused access, which has no
  effect. A read of a refused access returns 0. Refused are: an address that
  is not in the table or not a multiple of 4, and a write of ``CONFIG`` or
  ``POLY0`` to ``POLY3`` while the sequencer is not in ``OFF``.
* A write of ``STATUS`` is accepted. A 1 in bit 4 clears ``ACK_LOST``, and
  other bits are ignored.
* ``prdata`` is 0 outside the access phase of a read.
* The core reads the polynomials, ``SYM_SIGNED`` and ``CODE_INV`` at every
  step. They change only in ``OFF``, when the core clock is stopped and the
  core is held in reset, or when ``presetn`` resets them, which also aborts
  the core.

Power sequence
--------------

The sequencer runs on ``pclk`` and follows ``CTRL.POWER_ON``. Always-on
``clk`` registers carry out its steps on the core side. The sequencer sees
``pwr_ack`` through a two-stage synchronizer, so its state follows a change of
``pwr_ack`` at the third ``pclk`` edge after it, and a ``CTRL`` write at the
edge after its access phase.

.. list-table::
   :header-rows: 1

   * - State
     - ``pwr_req``
     - Leaves when
   * - ``OFF``
     - 0
     - ``POWER_ON`` is 1 and the synchronized ``pwr_ack`` is low: to ``REQ``
   * - ``REQ``
     - 1
     - ``pwr_ack`` is high: to ``UP``
   * - ``UP``
     - 1
     - the core reports running: to ``RUN``. ``pwr_ack`` low: to ``ABORT``
   * - ``RUN``
     - 1
     - ``POWER_ON`` is 0: to ``DOWN``. ``pwr_ack`` low: to ``ABORT``
   * - ``DOWN``
     - 1
     - the core reports off: to ``DROP``. ``pwr_ack`` low: to ``ABORT``
   * - ``DROP``
     - 1
     - next cycle: to ``WAIT_LOW``
   * - ``ABORT``
     - 1 (after ``presetn``, until the core is off)
     - the core reports off: to ``WAIT_LOW``
   * - ``WAIT_LOW``
     - 0
     - ``pwr_ack`` is low: to ``OFF``

Power-up. In ``UP`` the core clock is enabled with the core reset held for 16
``clk`` cycles. The reset is released, isolation is released one cycle later,
and the handshake clamps of ``sym_ready`` and ``dec_valid`` open two cycles
after that. The core then decodes from equal metrics.

Power-down. In ``DOWN`` the core is halted. It stops taking symbols at once
(``sym_ready`` low), finishes the step in progress, keeps a byte that is
already offered on ``dec_valid`` until it is taken, and offers no other byte.
Once the core is at the step boundary with ``dec_valid`` low it reports
``HALTED``. The handshake clamps then close, isolation closes one ``clk``
cycle later together with the core reset, and the core clock stops two
cycles after that. The partial byte, the bytes not yet offered and the
buffered symbols are lost, and the next power-up starts from equal metrics.

Abort. A fall of the synchronized ``pwr_ack`` in ``UP``, ``RUN`` or ``DOWN``
sets ``ACK_LOST``, clears ``POWER_ON`` and goes to ``ABORT``. ``presetn``
puts the sequencer in ``ABORT`` too (without setting ``ACK_LOST``). In an
abort there is no halt. The handshake clamps close at the next ``clk`` edge,
which takes ``sym_ready`` and ``dec_valid`` low through paths timed in one
cycle, and isolation, core reset and clock stop follow as in a power-down. A
byte that was offered is lost.

Requests that meet
~~~~~~~~~~~~~~~~~~

* ``POWER_ON`` is a target. A change during a sequence takes effect when the
  sequencer next reaches ``RUN`` or ``OFF``: clearing it during ``REQ`` or
  ``UP`` powers the core up fully and then down again, and setting it during
  ``DOWN``, ``DROP`` or ``WAIT_LOW`` powers the core down fully and then up
  again.
* A stale ``pwr_ack`` high in ``OFF`` holds the sequencer in ``OFF``, with
  ``pwr_req`` low, until it falls.
* A high pulse of ``pwr_ack`` in ``REQ`` that the synchronizer catches
  starts the power-up, and its fall then aborts it. One it misses has no
  effect.
* A write of ``CONFIG`` or ``POLY0`` to ``POLY3`` is refused in every state
  but ``OFF``. The state is taken in the access phase, so a write whose access
  phase is the last ``OFF`` cycle, in which the sequencer leaves for ``REQ``,
  is accepted, and the core uses the new value from that power-up on.
* An APB write to ``CTRL`` or ``STATUS`` in the same ``pclk`` cycle as a
  sequencer event loses to the event: an ``ACK_LOST`` set by the
  event stays set if the same write clears it, and ``POWER_ON`` written 1 in
  the cycle of an abort stays 0.

Decision memory against traceback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Decisions of step t are written into slot t mod 80. The traceback of step s
never reads slot s mod 80, which step s is writing. Where a decision write and
a traceback read meet on one decision macro in one cycle, the write is done
and the read is tried again in the next cycle. This happens at most three
times a step and does not lengthen the step.

Stalls within a step
~~~~~~~~~~~~~~~~~~~~

* A symbol word offered while a step runs is taken whenever the input buffer
  has room, at any cycle of the step.
* ``dec_ready`` low has no effect on a running step. The output buffer's free
  byte, checked at the step's start, takes the step's bit.
* A halt requested during a step takes effect at the step's end.

Test
----

``test_mode`` high releases isolation, enables the core clock gate, takes both
resets straight from their ports (bypassing the synchronizers and the core
reset register) and forces ``pwr_req`` high, since the board keeps VDD_SW on
in test. ``scan_en`` high shifts every chain by one bit at each edge of its
clock. Chains never cross a power domain or a clock. ``scan_out[0]`` to
``scan_out[13]`` come from the core through clamps and read 0 while the core
is isolated outside test.

Isolation
---------

Every output of the core passes a clamp that forces it to 0 while isolation
is on: ``sym_ready``, ``dec_valid``, ``dec_data``, the core status bits and
the 14 core scan outputs. ``sym_ready`` and ``dec_valid`` also pass
handshake clamps, whose enable is timed in one ``clk`` cycle to both edges of
the block. The handshake clamps close one ``clk`` edge before isolation and
open two edges after it. So isolation switches only at an edge at which
``sym_ready`` and ``dec_valid`` have been low for a whole cycle, and the
two-cycle path from the isolation register to the east edge never decides the
value of a handshake signal. The testbench asserts this on every clamp.

Reset during a transfer
~~~~~~~~~~~~~~~~~~~~~~~

A fall of ``rst_n`` closes isolation without a ``clk`` edge, so both streams
stop between edges and a receiving edge can come while their ports change.
The clamps order the change so that such an edge sees either a whole
transfer or none.

* At the west edge ``sym_ready`` falls. A symbol word offered in that cycle
  is lost with the buffered symbols, whether or not the source sees it taken.
* At the east edge ``dec_valid`` falls first. Each ``dec_data`` bit keeps the
  offered byte until ``dec_valid`` is low, and only then clamps to 0. An edge
  that sees ``dec_valid`` and ``dec_ready`` high takes the whole byte on
  offer, and no edge sees ``dec_valid`` high with a cleared data bit.

Each ``dec_data`` clamp is held open by the clamped ``dec_valid`` through a
kept OR gate, so it can close only after ``dec_valid`` has fallen. While the
core is off both inputs of the gate are low. In a power-down or an abort
``dec_valid`` is low a cycle before isolation closes, so the hold changes
nothing there. On the routed layout, at every corner, the earliest change of
any ``dec_data`` bit that follows the fall of ``rst_n`` must come later than
the latest fall of ``dec_valid``.

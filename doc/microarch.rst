Bugloss-VD microarchitecture
============================

The block is one hardened level, ``bugloss_vd``. The decoder core
``u_core`` (module ``vd_core``) is on the switched supply VDD_SW, and the
controller ``u_aon`` (module ``vd_aon``) and the clamp banks ``u_clamp_west``
and ``u_clamp_east`` are on the always-on supply VDD. The number of ACS units
is P = 64, so a row of 64 states (32 butterflies) is read each cycle.

Hierarchy and wrappers
----------------------

.. list-table::
   :header-rows: 1

   * - Instance path
     - Module
     - Job
   * - ``u_aon``
     - ``vd_aon``
     - APB registers, power sequencer (``pclk``), core-side power control
       (``clk``), core clock gate, reset synchronizers
   * - ``u_clamp_west``
     - ``vd_clamp_west``
     - clamps of ``sym_ready``, status and the 14 core scan outputs
   * - ``u_clamp_east``
     - ``vd_clamp_east``
     - clamps of ``dec_valid`` and ``dec_data``
   * - ``u_core``
     - ``vd_core``
     - the decoder
   * - ``u_core.u_fifo``
     - ``vd_sym_fifo``
     - 8-word input buffer
   * - ``u_core.u_ctrl``
     - ``vd_step_ctrl``
     - step sequence, stalls, halt
   * - ``u_core.u_bm``
     - ``vd_bm``
     - 16-entry branch-metric table and row codeword bits
   * - ``u_core.u_pm``
     - ``vd_pm_mem``
     - 8 metric macros, read registers, A/B select, write registers
   * - ``u_core.u_acs``
     - ``vd_acs_array``
     - 4 slices of 8 butterflies
   * - ``u_core.u_best``
     - ``vd_best``
     - pipelined 64-input compare tree and running minimum
   * - ``u_core.u_dec``
     - ``vd_dec_mem``
     - decision packer, write bus, 20 macros with local selects
   * - ``u_core.u_tb``
     - ``vd_traceback``
     - pointer loop
   * - ``u_core.u_out``
     - ``vd_out_pack``
     - byte packer and 4-byte output buffer

Wrappers (one module per file, in ``rtl/``):

.. list-table::
   :header-rows: 1

   * - Module
     - Ports
     - Contents
   * - ``vd_sram_256x256``
     - ``clk, ce, we, addr[7:0], wdata[255:0], rdata[255:0]``
     - one ``fakeram7_256x256``
   * - ``vd_clk_gate``
     - ``clk, enable, test_enable, gated_clk``
     - one ``ICGx2_ASAP7_75t_R`` (enable latched while the clock is low)
   * - ``vd_sync``
     - ``clk, reset_n, data_in, data_out``, parameter ``RESET_VALUE``
     - two scan flops with synchronous reset (``reset_n`` low loads
       ``RESET_VALUE``)
   * - ``vd_reset_sync``
     - ``clk, reset_n, test_mode, reset_sync_n``
     - two flops with asynchronous clear, the only non-scan flops;
       ``test_mode`` bypasses them with ``reset_n``
   * - ``vd_clamp``
     - ``data_in, enable, data_out``
     - one ``AND2x2_ASAP7_75t_R``, kept through synthesis

The macro model: ``fakeram7_256x256`` is simulated by the project's own model
(``tb/models/fakeram7_256x256.sv``). At a rising ``clk`` with ``ce_in`` high
it reads ``rd_out <= mem[addr_in]`` (the old word), and with ``we_in`` high it
also writes ``mem[addr_in] <= wd_in``. With ``ce_in`` low ``rd_out`` becomes
unknown. The design never uses ``rd_out`` after a cycle without a read.

Register conventions: every core flop has a synchronous active-low reset or
none (ASAP7 scan flops have no asynchronous reset). Wide datapath registers
(metrics, sums, write data, decision words) have no reset. Control registers
(valid bits, counters, states) are reset. Each unit takes its reset from a
register of its own in ``vd_core``, loaded from ``u_core.rst_n``, so that the
reset reaches the unit's flops from nearby; every unit therefore enters and
leaves reset one cycle after the core's reset input. The core leaves reset in
the cycle in which isolation opens, and the handshake clamps open two cycles
later, so the added cycle is not seen at the ports. In ``test_mode`` the units
take ``rst_n`` directly.

vd_core ports
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - gated core clock from ``u_aon``
   * - ``rst_n``
     - in
     - core reset, synchronous, active low (from ``u_aon``)
   * - ``scan_en``, ``test_mode``
     - in
     - test controls (``scan_en`` goes to every clock gate's test enable)
   * - ``scan_in[13:0]``
     - in
     - core chains' inputs; unused in the RTL
   * - ``scan_out[13:0]``
     - out
     - core chains' outputs; tied low in the RTL, driven by the chains
       after scan insertion
   * - ``poly0`` .. ``poly3`` ``[14:0]``
     - in
     - generator polynomials, static while the core runs
   * - ``halt_req``
     - in
     - halt at the next step boundary (level; held until the core is reset)
   * - ``halted``
     - out
     - at a step boundary, no step running, ``dec_valid`` low, after
       ``halt_req``
   * - ``decoding``
     - out
     - 80 steps stored since reset (output has started)
   * - ``sym_valid``, ``sym_ready``, ``sym_data[15:0]``
     - in, out, in
     - symbol stream
   * - ``dec_valid``, ``dec_ready``, ``dec_data[7:0]``
     - out, in, out
     - decoded stream

Cycle numbering
---------------

Cycle c = 0 is the first cycle of a step (``step_start`` high). The metric
macros of the read copy see address r with ``ce`` high in cycle c = r, for
r = 0 to 255, and sample it at the end of that cycle (edge E0). Edge Ek is the
end of cycle r + k.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - E0
     - macro samples the read address
     - address from ``vd_step_ctrl``
   * - E1
     - read register (``vd_pm_mem``), beside the macro pins, after the A/B
       select. Loads 0 in the first step after reset. Beside it, the four
       6-bit branch metrics of each butterfly
     - macro clock-to-output and escape; branch-metric selection from the
       table by the row term, which leads the data by one cycle
   * - E2
     - sums (``vd_acs_array``): four candidates per butterfly
     - add
   * - E3
     - new metrics and decisions (``vd_acs_array``)
     - modulo compare and select
   * - E4
     - write register of the pair, low row; high half held
     - transport to the write macros
   * - E5
     - macro writes the low row; write register takes the high row
     -
   * - E6
     - macro writes the high row
     -

The new metrics and decisions of row r are register outputs in cycle r + 4.
The last read of a step is in cycle 255 and its last write edge is the end of
cycle 261. The best state of the step is a register output from cycle 266.
The next step's first read is in cycle 272 at the earliest.

The branch-metric table is loaded at the end of cycle 0 from two registered
pair sums (symbols 0 and 1, symbols 2 and 3, for the four codeword-bit
combinations of each pair), which are loaded every cycle from the input
buffer's head register. The head register holds the step's word for at least
the cycle before ``step_start``, which ``vd_core`` asserts. The polynomials
are registered in the core, and each ACS unit registers the part of its
codewords that depends on the polynomials alone.

Metric memory
-------------

Copies A and B each have four macros. Macro k holds lanes 16k to 16k+15 of a
row, lane l in bits 16(l mod 16)+15 to 16(l mod 16). Row r holds states 64r to
64r+63, state 64r+l in lane l. In step t the read copy is A when t is even and
B when t is odd, and the other copy is written.

Butterfly m (0 to 31) of read row r takes old states 64r+2m and 64r+2m+1, so
it is butterfly j = 32r+m and gives new states 32r+m and 8192+32r+m. For an
even read r = 2q these are lane m of rows q and 128+q. For an odd read r =
2q+1 they are lane m+32 of the same rows. So macros 0 and 1 of the write copy
take only even reads and macros 2 and 3 only odd reads, and each pair has its
own write address: the pair writes row q at E5 and row 128+q at E6 of its
read. The even/odd choice comes from bit 0 of the pipelined row number, never
from a free-running parity.

Branch metrics
--------------

Codeword bit i of branch (u, s) is parity(poly_i & {u, s}). For butterfly j =
32r+m and predecessor s = 2j+b this is
parity(poly_i[13:6] & r) ^ parity(poly_i[5:1] & m) ^ (b & poly_i[0]) ^
(u & poly_i[14]). ``vd_bm`` computes, at each step's start, the table
bm[c] = sum over i of (c_i ? 15 - y_i : y_i) for all 16 codewords c, and
with each read row the 4-bit row term parity(poly_i[13:6] & r), aligned with
the row's data at the sum stage. Each butterfly adds its own constant term
and the b and u terms, and looks up its four metrics in the broadcast table.

ACS
---

For new state n with u = n[13] and j = n[12:0]: cand0 = pm[2j] + bm(c(u,
2j)), cand1 = pm[2j+1] + bm(c(u, 2j+1)), modulo 2^16. The decision is 1 when
cand1 is smaller (modulo compare), and the new metric is the winner. The
decision word of row r is dec_lo[m] (new state 32r+m) and dec_hi[m] (new state
8192+32r+m).

Best state
----------

``vd_best`` takes the 64 new metrics of each row with their state numbers
(32r+m and 8192+32r+m) and finds the smallest metric, lowest state number on
a tie, with the modulo compare, in a pipelined tree. A running minimum over
the rows starts from row 0's result (not from a constant, since a modulo
compare has no largest value), and compares the state number on equal
metrics, since the sweep is not in state order.

Decision memory
---------------

64 decisions a row are packed four rows to a 256-bit word. Word w of a step
(w = 0 to 63, from rows 4w to 4w+3) holds the decisions of new states 128w to
128w+127 in bits 0 to 127 and 8192+128w to 8192+128w+127 in bits 128 to 255:
the decision of new state n is bit {n[13], n[6:0]} of word n[12:7]. Step t
uses slot t mod 80, which is macro (t mod 80) / 4, words (t mod 4) x 64 to (t
mod 4) x 64 + 63. The 20 macros share one pipelined write-data bus, and each
has its own ``ce``, ``we``, address and clock gate, enabled only in cycles
where that macro is written or read. A write and a traceback read of the same
macro in one cycle: the write wins and the read is retried in the next cycle.

Traceback
---------

In step s >= 80 the pointer starts at the best state of step s-1 and makes 79
reads (steps s-1 down to s-79), one issued every three cycles. A read takes
six cycles: the grant, the bank's request and address registers beside the
macro, the macro, the first half of the local select (the 16-bit group, on
the macro clock) into a register, the second half (one bit for each value of
the state's bit 0) into the bank's return register, and the column register
on the way back, after which the pointer picks the bit with its own bit 0 and
becomes {n[12:0], d}. The next read is issued before that bit is back, since
its word address and seven of its eight select bits do not depend on it.
Bit 13 of the final pointer is the decoded bit of step s-80. The bit is ready
by cycle 241 of the step, or 244 with three retries, within the 248 allowed.
The bank's flops have no reset: its requests come from reset registers, so it
is idle within five cycles of the unit reset, and the core reset stays off the
bank clock gates' enables.

Core-internal interfaces
------------------------

From ``vd_step_ctrl``: ``step_start`` (pulse in cycle 0), ``step_cycle[8:0]``,
``step_first`` (step 0 after reset), ``step_slot[6:0]`` (t mod 80 of the
running step, stable during it), ``tb_enable`` (this step is 80 or later),
``tb_slot[6:0]`` (slot of the previous step), ``term_row[7:0]`` (a copy of
``step_cycle[7:0]`` for the branch metrics' row terms, which counts while
``step_cycle[8]`` is 0 and waits at 0 otherwise, so that the step start stays
off its path). The next step starts when
``step_cycle`` has reached 272 (or no step runs), the input buffer is not
empty, ``vd_out_pack`` has room, the traceback is idle and ``halt_req`` is
low. The symbol word is popped in the step's cycle 0 and held by ``vd_bm``.

``vd_acs_array`` to ``vd_dec_mem`` and ``vd_best``, in cycle r + 4:
``row_valid``, ``row[7:0]``, ``new_metric[64][15:0]`` (index m for state
32r+m, index 32+m for 8192+32r+m), ``dec_lo[31:0]``, ``dec_hi[31:0]``.

``vd_best`` to ``vd_traceback``: ``best_state[13:0]``, valid from cycle 266
of the step to cycle 265 of the next step. The traceback samples it at
``step_start``.

``vd_traceback`` to ``vd_dec_mem``: read request ``tb_rd_valid``,
``tb_rd_slot[6:0]``, ``tb_rd_state[13:1]``; back ``tb_rd_grant`` (same cycle)
and, later, ``tb_rd_bit_valid`` and ``tb_rd_bit[1:0]``, the decisions of
both states that share bits 13 to 1.

``vd_traceback`` to ``vd_out_pack``: ``bit_valid`` (one pulse a step s >=
80), ``bit``. ``tb_busy`` to ``vd_step_ctrl``, a register output high from
cycle 1 of the step until the bit is emitted (cycle 241, or 244 with three
retries).

``vd_out_pack``: ``room`` (the 4-byte buffer is not full), ``halt_req`` in
(offer no new byte; keep the offered one until it is taken), ``idle``
(``dec_valid`` low and no byte will be offered).

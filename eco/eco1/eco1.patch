diff --git a/design.json b/design.json
index 4233bcb..d7157fd 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
    "+test=workload",
    "+test=peak",
    "+test=backpressure +seed=1",
-   "+test=backpressure +seed=2",
+   "+test=signed +seed=2",
    "+test=slow",
    "+test=rst_reset",
    "+test=preset_reset",
diff --git a/doc/interface.rst b/doc/interface.rst
index fa6bcfd..3e582a1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -5,9 +5,9 @@ Bugloss-VD decodes one downlink channel coded with a constraint-length-15,
 rate-1/4 convolutional code. It takes four 4-bit soft symbols per trellis step
 on a 16-bit valid/ready stream and returns the decoded bits eight to a byte on
 an 8-bit valid/ready stream. An APB3 port sets the four generator polynomials
-and controls the switched supply of the decoder core through a four-phase
-power handshake. This document gives what is seen at the ports and in the
-registers, in enough detail to verify the block from it.
+and the symbol format, and controls the switched supply of the decoder core
+through a four-phase power handshake. This document gives what is seen at the
+ports and in the registers, in enough detail to verify the block from it.
 
 Clocks and resets
 -----------------
@@ -89,7 +89,9 @@ Ports
      - in
      - ``clk``
      - Symbol *i* of a step in ``sym_data[4i+3:4i]``, offset binary (0 is a
-       confident 0, 15 a confident 1). Symbol *i* belongs to polynomial *i*.
+       confident 0, 15 a confident 1), or two's complement (-8 is a confident
+       0, +7 a confident 1) while ``CONFIG.SYM_SIGNED`` is 1. Symbol *i*
+       belongs to polynomial *i*.
    * - ``dec_valid``
      - 1
      - out
@@ -172,8 +174,10 @@ takes old states 2j and 2j+1 to new states j (u = 0) and j + 8192 (u = 1).
 Metrics
 ~~~~~~~
 
-The branch metric of codeword c against symbols y is the sum over i of
-(c_i ? 15 - y_i : y_i), from 0 to 60. Path metrics are 16-bit and wrap modulo
+The branch metric of codeword c against offset-binary symbols y is the sum
+over i of (c_i ? 15 - y_i : y_i), from 0 to 60. With ``SYM_SIGNED`` at 1, bit 3
+of each received symbol is inverted first, which maps -8 to +7 onto 0 to 15,
+and the metric is taken of the result. Path metrics are 16-bit and wrap modulo
 2^16. Candidate a is smaller than candidate b when (a - b) mod 2^16, read as a
 signed 16-bit number, is negative. For each new state the smaller of its two
 candidates wins, and a tie takes the even predecessor. The decision bit of a
@@ -237,6 +241,13 @@ bits not listed read 0 and ignore writes.
        bit 5 ``HALTED`` (core stopped at a step boundary), bit 6
        ``DECODING`` (80 steps stored since the last core reset), bits 10:8
        ``SEQ_STATE``.
+   * - 0x008
+     - ``CONFIG``
+     - RW
+     - 0x0
+     - bit 0 ``SYM_SIGNED``: 1 takes the symbols on ``sym_data`` as two's
+       complement, 0 as offset binary. From release 1.1. Release 1.0
+       refuses this address.
    * - 0x010, 0x014, 0x018, 0x01C
      - ``POLY0`` to ``POLY3``
      - RW
@@ -248,6 +259,10 @@ bits not listed read 0 and ignore writes.
 isolated. ``SEQ_STATE`` encodes the sequencer: 0 ``OFF``, 1 ``REQ``, 2 ``UP``,
 3 ``RUN``, 4 ``DOWN``, 5 ``DROP``, 6 ``ABORT``, 7 ``WAIT_LOW``.
 
+``CONFIG`` and the polynomials are always-on registers. They keep their values
+through a core power cycle and through ``rst_n``, and only ``presetn`` resets
+them.
+
 APB access rules
 ~~~~~~~~~~~~~~~~
 
@@ -255,13 +270,14 @@ APB access rules
   except while the ``pclk`` domain is in reset.
 * ``pslverr`` is high in the access phase of a refused access, which has no
   effect. A read of a refused access returns 0. Refused are: an address that
-  is not in the table or not a multiple of 4, and a write of ``POLY0`` to
-  ``POLY3`` while the sequencer is not in ``OFF``.
+  is not in the table or not a multiple of 4, and a write of ``CONFIG`` or
+  ``POLY0`` to ``POLY3`` while the sequencer is not in ``OFF``.
 * A write of ``STATUS`` is accepted. A 1 in bit 4 clears ``ACK_LOST``, and
   other bits are ignored.
 * ``prdata`` is 0 outside the access phase of a read.
-* The core reads the polynomials at every step. They can change only in
-  ``OFF``, when the core clock is stopped and the core is held in reset.
+* The core reads the polynomials and ``SYM_SIGNED`` at every step. They can
+  change only in ``OFF``, when the core clock is stopped and the core is held
+  in reset.
 
 Power sequence
 --------------
@@ -335,7 +351,10 @@ Requests that meet
 * A high pulse of ``pwr_ack`` in ``REQ`` that the synchronizer catches
   starts the power-up, and its fall then aborts it. One it misses has no
   effect.
-* A write of ``POLY0`` to ``POLY3`` is refused in every state but ``OFF``.
+* A write of ``CONFIG`` or ``POLY0`` to ``POLY3`` is refused in every state
+  but ``OFF``. The state is taken in the access phase, so a write whose access
+  phase is the last ``OFF`` cycle, in which the sequencer leaves for ``REQ``,
+  is accepted, and the core uses the new value from that power-up on.
 * An APB write to ``CTRL`` or ``STATUS`` in the same ``pclk`` cycle as a
   sequencer event is applied after the event: an ``ACK_LOST`` set by the
   event stays set if the same write clears it, and ``POWER_ON`` written 1 in
diff --git a/model/gen_cases.py b/model/gen_cases.py
index cb76984..a353f6f 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -248,6 +248,12 @@ CASES = [
     ("ones", case_ones),
 ]
 
+# two's complement copies of offset-binary cases, decoded with CONFIG.SYM_SIGNED at 1
+SIGNED_CASES = [
+    ("noisy_signed", "noisy"),
+    ("peak_signed", "peak"),
+]
+
 
 def write_lines(path, note, lines):
     path.write_text("\n".join([note] + lines) + "\n")
@@ -262,6 +268,38 @@ def paragraph(text, indent=""):
                          subsequent_indent=indent).splitlines() + [""]
 
 
+def signed_case(source):
+    words = [vd.flip_sign_bits(word) for word in source["words"]]
+    decoded = vd.decode(words, source["polys"], sym_signed=True)
+    if decoded.bytes != source["bytes"]:
+        raise RuntimeError("two's complement copy decodes to other bytes")
+    return dict(source, words=words, bytes=decoded.bytes, best_metrics=decoded.best_metrics)
+
+
+def signed_readme(seed, signed_results):
+    lines = [f".. generated by model/gen_cases.py of release 1.1, seed {seed}; do not edit", "",
+             "Two's complement cases", "======================", ""]
+    lines += paragraph("""From release 1.1, ``CONFIG.SYM_SIGNED`` at 1 selects two's complement
+        symbols (-8 for a confident 0, +7 for a confident 1). The generator writes
+        these cases from the offset-binary cases named in the table, with bit 3 of
+        every symbol inverted, and the model decodes them with ``SYM_SIGNED`` at 1.
+        The polynomials and bytes are those of the source case, so the channel
+        figures of ``README.rst`` apply. ``signed_cases.txt`` lists them, apart
+        from ``cases.txt``, so that release 1.0's files and its model tests stay as
+        they were. The generator that writes them is release 1.1's, which ``make
+        eco1-cases`` runs from the patched copy of the sources.""")
+    lines += [".. list-table::", "   :header-rows: 1", "",
+              "   * - Case", "     - Source", "     - Steps", "     - Bytes"]
+    for name, source, case in signed_results:
+        lines += [f"   * - ``{name}``", f"     - ``{source}``", f"     - {len(case['words'])}",
+                  f"     - {len(case['bytes'])}"]
+    lines += [""]
+    lines += paragraph("""The testbench decodes ``noisy_signed`` under backpressure and, after a
+        power cycle that keeps ``SYM_SIGNED`` at 1, ``peak_signed`` at the full
+        rate.""")
+    return lines
+
+
 def readme(seed, results):
     cases = dict(results)
     polys = ", ".join(f"0x{p:04X}" for p in cases["altpoly"]["polys"])
@@ -389,8 +427,21 @@ def main():
             print(f"{'':10s} first wrap at step {wrap['step']}, straddled steps {wrap['straddle']}, "
                   f"bytes changed by a plain compare {wrap['changed_bytes']}")
 
+    sources = dict(results)
+    signed_results = []
+    for name, source in SIGNED_CASES:
+        case = signed_case(sources[source])
+        write_lines(args.out / f"{name}.sym.hex", note, [f"{w:04x}" for w in case["words"]])
+        write_lines(args.out / f"{name}.dec.hex", note, [f"{b:02x}" for b in case["bytes"]])
+        write_lines(args.out / f"{name}.poly.hex", note, [f"{p:04x}" for p in case["polys"]])
+        signed_results.append((name, source, case))
+        print(f"{name:10s} from {source}, two's complement, steps {len(case['words']):4d}  bytes {len(case['bytes']):3d}")
+
     write_lines(args.out / "cases.txt", note, [name for name, _ in results])
     (args.out / "README.rst").write_text(readme(args.seed, results))
+    signed_note = f"// generated by model/gen_cases.py of release 1.1, seed {args.seed}; do not edit"
+    write_lines(args.out / "signed_cases.txt", signed_note, [name for name, _, _ in signed_results])
+    (args.out / "signed_cases.rst").write_text("\n".join(signed_readme(args.seed, signed_results)))
 
 
 if __name__ == "__main__":
diff --git a/model/test_vd_model.py b/model/test_vd_model.py
index 5370598..219049b 100644
--- a/model/test_vd_model.py
+++ b/model/test_vd_model.py
@@ -203,9 +203,57 @@ def test_restart_is_decode_of_later_stream():
     assert len(after) == 8
 
 
+def test_sign_bit_conversion():
+    for value in range(-8, 8):
+        for i in range(4):
+            offset = vd.flip_sign_bits((value & 0xF) << (4 * i))
+            assert vd.unpack_symbols(offset) == [value + 8 if j == i else 8 for j in range(4)]
+    assert vd.flip_sign_bits(0x7F80) == 0xF708
+    assert vd.flip_sign_bits(vd.flip_sign_bits(0x1234)) == 0x1234
+
+
+def test_signed_branch_metrics_are_offset_binary_metrics():
+    for word in (0x0000, 0x7777, 0x8888, 0xF08C, 0x3C96):
+        signed = vd.branch_metric_table(vd.flip_sign_bits(word), sym_signed=True)
+        assert list(signed) == list(vd.branch_metric_table(word))
+    assert list(vd.branch_metric_table(0x8888, sym_signed=True)) == [0, 15, 15, 30, 15, 30, 30, 45,
+                                                                     15, 30, 30, 45, 30, 45, 45, 60]
+
+
+def test_signed_decode_matches_offset_binary():
+    rng = np.random.default_rng(31)
+    polys = (0x692B, 0x5CB3, 0x7C0F, 0x5B93)
+    bits = [int(b) for b in rng.integers(0, 2, 180)]
+    words = vd.soft_symbols(vd.encode(bits, polys), -5.5, rng)
+    signed_words = [vd.flip_sign_bits(word) for word in words]
+    offset = vd.decode(words, polys)
+    signed = vd.decode(signed_words, polys, sym_signed=True)
+    assert signed.bytes == offset.bytes
+    assert signed.best_states == offset.best_states
+    assert signed.best_metrics == offset.best_metrics
+    assert vd.decode(signed_words, polys).best_metrics != offset.best_metrics
+
+
+def test_signed_noiseless_decode():
+    rng = np.random.default_rng(32)
+    bits = [int(b) for b in rng.integers(0, 2, 200)]
+    signed_words = [vd.flip_sign_bits(word) for word in noiseless(bits)]
+    result = vd.decode(signed_words, sym_signed=True)
+    assert result.bits == bits[:120]
+    assert result.best_metrics[-1] == 0
+    assert vd.expected_after_restart(signed_words[100:], sym_signed=True) == vd.decode(noiseless(bits)[100:]).bytes
+
+
+def case_names():
+    names = []
+    for listing in ("cases.txt", "signed_cases.txt"):
+        names += [line for line in (CASES / listing).read_text().splitlines()
+                  if line and not line.startswith("//")]
+    return names
+
+
 def test_generated_cases_match_model():
-    names = [line for line in (CASES / "cases.txt").read_text().splitlines()
-             if line and not line.startswith("//")]
+    names = case_names()
     assert len(names) >= 7
     for name in names:
         words = vd.read_hex(CASES / f"{name}.sym.hex")
@@ -213,7 +261,18 @@ def test_generated_cases_match_model():
         expected = vd.read_hex(CASES / f"{name}.dec.hex")
         assert len(polys) == 4
         assert len(expected) == (len(words) - 80) // 8
-        assert vd.decode(words, polys).bytes == expected, name
+        assert vd.decode(words, polys, sym_signed=name.endswith("_signed")).bytes == expected, name
+
+
+def test_signed_cases_are_copies_of_their_sources():
+    signed = [name for name in case_names() if name.endswith("_signed")]
+    assert {"noisy_signed", "peak_signed"} <= set(signed)
+    for name in signed:
+        source = name.removesuffix("_signed")
+        words = vd.read_hex(CASES / f"{source}.sym.hex")
+        assert vd.read_hex(CASES / f"{name}.sym.hex") == [vd.flip_sign_bits(word) for word in words]
+        for kind in ("dec", "poly"):
+            assert vd.read_hex(CASES / f"{name}.{kind}.hex") == vd.read_hex(CASES / f"{source}.{kind}.hex")
 
 
 if __name__ == "__main__":
diff --git a/model/vd_model.py b/model/vd_model.py
index 4a89198..f2ee48b 100644
--- a/model/vd_model.py
+++ b/model/vd_model.py
@@ -19,6 +19,10 @@ ROW_STATES = 32
 
 SOFT_SCALE = 4
 
+CONFIG_ADDRESS = 0x008
+SYM_SIGNED = 0x1
+SIGN_BITS = 0x8888
+
 
 def parity(values):
     x = np.asarray(values, dtype=np.uint32)
@@ -61,12 +65,22 @@ def soft_symbols(codewords, esn0_db=None, rng=None):
     return [int(sum(int(row[i]) << (4 * i) for i in range(4))) for row in symbols]
 
 
+def flip_sign_bits(word):
+    """Convert a symbol word between two's complement and offset binary.
+
+    Inverting bit 3 of each symbol maps -8..7 onto 0..15 and back, so the
+    same function serves both directions.
+    """
+    return int(word) ^ SIGN_BITS
+
+
 def unpack_symbols(word):
     return [(word >> (4 * i)) & 0xF for i in range(4)]
 
 
-def branch_metric_table(word):
-    symbols = unpack_symbols(word)
+def branch_metric_table(word, sym_signed=False):
+    """Branch metric of each codeword, defined on offset-binary symbols."""
+    symbols = unpack_symbols(flip_sign_bits(word) if sym_signed else word)
     table = np.zeros(16, dtype=np.uint16)
     for c in range(16):
         table[c] = sum(15 - y if (c >> i) & 1 else y for i, y in enumerate(symbols))
@@ -82,7 +96,8 @@ def modulo_less(a, b):
 class Trellis:
     """Codewords of both branches into every new state, for one set of polynomials."""
 
-    def __init__(self, polys=DEFAULT_POLYS):
+    def __init__(self, polys=DEFAULT_POLYS, sym_signed=False):
+        self.sym_signed = bool(sym_signed)
         self.polys = tuple(int(p) & 0x7FFF for p in polys)
         new_state = np.arange(STATES, dtype=np.uint32)
         u = new_state >> 13
@@ -92,7 +107,7 @@ class Trellis:
 
     def candidates(self, metrics, word):
         """Candidates of every new state through its even and its odd predecessor."""
-        table = branch_metric_table(word)
+        table = branch_metric_table(word, self.sym_signed)
         candidate0 = np.tile(metrics[0::2], 2) + table[self.even_codeword]
         candidate1 = np.tile(metrics[1::2], 2) + table[self.odd_codeword]
         return candidate0, candidate1
@@ -139,14 +154,15 @@ class DecodeResult:
     best_metrics: list = field(default_factory=list)
 
 
-def decode(words, polys=DEFAULT_POLYS, best=best_state):
+def decode(words, polys=DEFAULT_POLYS, best=best_state, sym_signed=False):
     """Decode symbol words from a core reset exactly as the hardware does.
 
     The bit of step s-80 is emitted in step s, so a stream of N steps gives
     N-80 bits and (N-80)//8 bytes. best picks the best state of a step from
-    its metrics and is only replaced to study other rules.
+    its metrics and is only replaced to study other rules. sym_signed is
+    CONFIG.SYM_SIGNED and is ignored when polys is already a Trellis.
     """
-    trellis = polys if isinstance(polys, Trellis) else Trellis(polys)
+    trellis = polys if isinstance(polys, Trellis) else Trellis(polys, sym_signed)
     metrics = np.zeros(STATES, dtype=np.uint16)
     slots = np.zeros((DECISION_SLOTS, STATES), dtype=np.uint8)
     result = DecodeResult()
@@ -169,13 +185,14 @@ def decode(words, polys=DEFAULT_POLYS, best=best_state):
     return result
 
 
-def expected_after_restart(words, polys=DEFAULT_POLYS):
+def expected_after_restart(words, polys=DEFAULT_POLYS, sym_signed=False):
     """Bytes expected for the symbols taken after a core power-up or reset.
 
     The core restarts from equal metrics at step 0, so this is decode() of
     that stream alone. A core halted later delivers a prefix of these bytes.
+    CONFIG keeps its value through the power cycle.
     """
-    return decode(words, polys).bytes
+    return decode(words, polys, sym_signed=sym_signed).bytes
 
 
 def read_hex(path):
@@ -188,13 +205,16 @@ def read_hex(path):
 
 
 def main(argv):
-    if len(argv) != 2:
-        print("usage: vd_model.py CASE_PREFIX   (reads CASE_PREFIX.sym.hex and .poly.hex)")
+    sym_signed = "--signed" in argv[1:]
+    arguments = [argument for argument in argv[1:] if argument != "--signed"]
+    if len(arguments) != 1:
+        print("usage: vd_model.py [--signed] CASE_PREFIX   (reads CASE_PREFIX.sym.hex and .poly.hex;")
+        print("       --signed takes the symbols as two's complement, as with CONFIG.SYM_SIGNED at 1)")
         return 2
-    prefix = argv[1]
+    prefix = arguments[0]
     words = read_hex(prefix + ".sym.hex")
     polys = read_hex(prefix + ".poly.hex")
-    result = decode(words, polys)
+    result = decode(words, polys, sym_signed=sym_signed)
 
     print("step  symbols  best_state  best_metric  bit")
     for step, word in enumerate(words):
diff --git a/rtl/bugloss_vd.sv b/rtl/bugloss_vd.sv
index 6ce17b1..114e081 100644
--- a/rtl/bugloss_vd.sv
+++ b/rtl/bugloss_vd.sv
@@ -31,6 +31,7 @@ module bugloss_vd (
   logic [14:0] poly1;
   logic [14:0] poly2;
   logic [14:0] poly3;
+  logic        sym_signed;
   logic        halt_req;
   logic        halted;
   logic        decoding;
@@ -72,6 +73,7 @@ module bugloss_vd (
     .poly1                 (poly1),
     .poly2                 (poly2),
     .poly3                 (poly3),
+    .sym_signed            (sym_signed),
     .halt_req              (halt_req),
     .halted                (halted),
     .decoding              (decoding),
@@ -124,6 +126,7 @@ module bugloss_vd (
     .poly1     (poly1),
     .poly2     (poly2),
     .poly3     (poly3),
+    .sym_signed (sym_signed),
     .halt_req  (halt_req),
     .halted    (core_halted),
     .decoding  (core_decoding),
diff --git a/rtl/vd_aon.sv b/rtl/vd_aon.sv
index c3d4b5e..66169cb 100644
--- a/rtl/vd_aon.sv
+++ b/rtl/vd_aon.sv
@@ -25,6 +25,7 @@ module vd_aon (
   output logic [14:0] poly1,
   output logic [14:0] poly2,
   output logic [14:0] poly3,
+  output logic        sym_signed,
   output logic        halt_req,
   input  logic        halted,
   input  logic        decoding,
@@ -92,7 +93,8 @@ module vd_aon (
     .poly0          (poly0),
     .poly1          (poly1),
     .poly2          (poly2),
-    .poly3          (poly3)
+    .poly3          (poly3),
+    .sym_signed     (sym_signed)
   );
 
   // power sequencer
diff --git a/rtl/vd_apb_regs.sv b/rtl/vd_apb_regs.sv
index 0e00861..6888dd4 100644
--- a/rtl/vd_apb_regs.sv
+++ b/rtl/vd_apb_regs.sv
@@ -23,11 +23,13 @@ module vd_apb_regs (
   output logic [14:0] poly0,
   output logic [14:0] poly1,
   output logic [14:0] poly2,
-  output logic [14:0] poly3
+  output logic [14:0] poly3,
+  output logic        sym_signed
 );
 
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
+  localparam logic [11:0] ADDR_CONFIG = 12'h008;
   localparam logic [7:0] ADDR_POLY_ROW = 8'h01;
   localparam logic [2:0] SEQ_OFF = 3'd0;
   localparam int ACK_LOST_BIT = 4;
@@ -35,6 +37,7 @@ module vd_apb_regs (
   logic        access;
   logic        select_ctrl;
   logic        select_status;
+  logic        select_config;
   logic        select_poly;
   logic [1:0]  poly_index;
   logic        refused;
@@ -52,10 +55,12 @@ module vd_apb_regs (
   // address decode
   assign select_ctrl = paddr == ADDR_CTRL;
   assign select_status = paddr == ADDR_STATUS;
+  assign select_config = paddr == ADDR_CONFIG;
   assign select_poly = paddr[11:4] == ADDR_POLY_ROW && paddr[1:0] == 2'b00;
   assign poly_index = paddr[3:2];
 
-  assign refused = !(select_ctrl || select_status || select_poly) || (pwrite && select_poly && seq_state != SEQ_OFF);
+  assign refused = !(select_ctrl || select_status || select_config || select_poly)
+    || (pwrite && (select_config || select_poly) && seq_state != SEQ_OFF);
   assign write = access && pwrite && !refused;
   assign pslverr = access && refused;
 
@@ -92,6 +97,15 @@ module vd_apb_regs (
     end
   end
 
+  // symbol format, written like the polynomials only while the core is off
+  always_ff @(posedge pclk) begin
+    if (!reset_n) begin
+      sym_signed <= 1'b0;
+    end else if (write && select_config) begin
+      sym_signed <= pwdata[0];
+    end
+  end
+
   assign poly0 = poly[0];
   assign poly1 = poly[1];
   assign poly2 = poly[2];
@@ -123,6 +137,9 @@ module vd_apb_regs (
     if (select_status) begin
       read_data = status;
     end
+    if (select_config) begin
+      read_data[0] = sym_signed;
+    end
     if (select_poly) begin
       read_data[14:0] = poly[poly_index];
     end
diff --git a/rtl/vd_bm.sv b/rtl/vd_bm.sv
index c7b49bd..1af3aaf 100644
--- a/rtl/vd_bm.sv
+++ b/rtl/vd_bm.sv
@@ -2,12 +2,14 @@ module vd_bm (
   input  logic                  clk,
   input  logic                  table_load,
   input  logic [15:0]           sym_word,
+  input  logic                  sym_signed,
   input  logic [7:0]            read_row,
   input  logic [3:0][14:0]      poly,
   output logic [15:0][5:0]      bm_table,
   output logic [3:0]            row_term
 );
 
+  logic [15:0]     sym_offset;
   logic [3:0][4:0] pair_low;
   logic [3:0][4:0] pair_high;
   logic [3:0]      term_read;
@@ -21,13 +23,17 @@ module vd_bm (
     return 5'(first) + 5'(second);
   endfunction
 
+  // two's complement symbols become offset binary with their sign bit inverted.
+  // sym_signed is a pclk register that changes only while the core clock is stopped.
+  assign sym_offset = sym_word ^ {4{sym_signed, 3'b000}};
+
   // pair sums of symbols 0 and 1 and of symbols 2 and 3, every cycle. the head of
   // the input buffer holds the word of a step from the cycle before step_start to
   // the pop, so these registers hold that word's sums in cycle 0.
   always_ff @(posedge clk) begin
     for (int code = 0; code < 4; code++) begin
-      pair_low[code] <= pair_metric(sym_word[7:0], 2'(code));
-      pair_high[code] <= pair_metric(sym_word[15:8], 2'(code));
+      pair_low[code] <= pair_metric(sym_offset[7:0], 2'(code));
+      pair_high[code] <= pair_metric(sym_offset[15:8], 2'(code));
     end
   end
 
diff --git a/rtl/vd_core.sv b/rtl/vd_core.sv
index 7145aeb..54141c5 100644
--- a/rtl/vd_core.sv
+++ b/rtl/vd_core.sv
@@ -11,6 +11,7 @@ module vd_core (
   input  logic [14:0] poly1,
   input  logic [14:0] poly2,
   input  logic [14:0] poly3,
+  input  logic        sym_signed,
   input  logic        halt_req,
   output logic        halted,
   output logic        decoding,
@@ -139,6 +140,7 @@ module vd_core (
     .clk        (clk),
     .table_load (table_load),
     .sym_word   (fifo_head),
+    .sym_signed (sym_signed),
     .read_row   (step_cycle[7:0]),
     .poly       (poly),
     .bm_table   (bm_table),
diff --git a/tb/bugloss_vd_tb.sv b/tb/bugloss_vd_tb.sv
index 0a29c6b..4d09ee3 100644
--- a/tb/bugloss_vd_tb.sv
+++ b/tb/bugloss_vd_tb.sv
@@ -7,6 +7,7 @@ module bugloss_vd_tb;
 
   localparam logic [11:0] ADDR_CTRL   = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
+  localparam logic [11:0] ADDR_CONFIG = 12'h008;
   localparam logic [11:0] ADDR_POLY0  = 12'h010;
 
   localparam logic [31:0] STATUS_PWR_REQ   = 32'h001;
@@ -20,8 +21,10 @@ module bugloss_vd_tb;
 
   localparam int SEQ_OFF      = 0;
   localparam int SEQ_REQ      = 1;
+  localparam int SEQ_UP       = 2;
   localparam int SEQ_RUN      = 3;
   localparam int SEQ_DOWN     = 4;
+  localparam int SEQ_ABORT    = 6;
   localparam int SEQ_WAIT_LOW = 7;
 
   localparam logic [31:0] STATUS_AT_RESET = STATUS_CORE_OFF;
@@ -50,7 +53,9 @@ module bugloss_vd_tb;
   localparam int CASE_TAPS      = 8;
   localparam int CASE_PEAK      = 9;
   localparam int CASE_ONES      = 10;
-  localparam int CASE_COUNT     = 11;
+  localparam int CASE_NOISY_SIGNED = 11;
+  localparam int CASE_PEAK_SIGNED  = 12;
+  localparam int CASE_COUNT     = 13;
 
   localparam int SOURCE_FULL  = 0;
   localparam int SOURCE_GAPS  = 1;
@@ -144,7 +149,7 @@ module bugloss_vd_tb;
 
   // cases
   string       case_name [CASE_COUNT] = '{"workload", "ties", "altpoly", "noisy", "restart_a", "restart_b", "tiecase", "wrap", "taps", "peak",
-                                          "ones"};
+                                          "ones", "noisy_signed", "peak_signed"};
   logic [15:0] case_words [CASE_COUNT][MAX_WORDS];
   logic [7:0]  case_bytes [CASE_COUNT][MAX_BYTES];
   logic [14:0] case_polys [CASE_COUNT][4];
@@ -463,6 +468,12 @@ module bugloss_vd_tb;
   int          pready_low_seen = 0;
   logic [31:0] apb_rdata;
   logic        apb_err;
+  logic        apb_pwr_req;
+  int          apb_done_edge = 0;
+  int          pclk_edges = 0;
+  int          pwr_req_rise_edge = -1;
+
+  always @(posedge pwr_req) pwr_req_rise_edge = pclk_edges;
 
   always @(posedge pclk or negedge presetn) begin
     if (!presetn) preset_edges <= 0;
@@ -470,6 +481,7 @@ module bugloss_vd_tb;
   end
 
   always @(posedge pclk) begin
+    pclk_edges++;
     if (psel && penable) begin
       if (test_mode ? !presetn : (preset_edges < 2)) begin
         if (pready) fail("pready high while the pclk domain is in reset");
@@ -481,6 +493,8 @@ module bugloss_vd_tb;
         apb_done++;
         apb_rdata = prdata;
         apb_err = pslverr;
+        apb_pwr_req = pwr_req;
+        apb_done_edge = pclk_edges;
       end
     end
     if (preset_edges == 2 && !(psel && penable && !pwrite) && prdata !== 32'h0)
@@ -560,6 +574,38 @@ module bugloss_vd_tb;
     apb_check(ADDR_POLY0 + 12'(4 * index), {17'h0, current});
   endtask
 
+  task automatic check_config_refused(input logic current);
+    apb_write(ADDR_CONFIG, {31'h0, ~current}, 1'b1);
+    apb_check(ADDR_CONFIG, {31'h0, current});
+  endtask
+
+  // a stale pwr_ack holds the sequencer in OFF with POWER_ON set. It falls at a negedge, and
+  // the write starts at once, so that its access phase is the last OFF cycle, or one cycle
+  // later (late), so that it is the first REQ cycle. pwr_req rises at the edge that leaves OFF.
+  task automatic config_write_at_request(input logic value, input bit late);
+    pwr_req_rise_edge = -1;
+    @(negedge pclk);
+    pwr_ack = 1'b0;
+    if (late) @(negedge pclk);
+    apb_write(ADDR_CONFIG, {31'h0, value}, late);
+    if (pwr_req_rise_edge != apb_done_edge - int'(late))
+      fail($sformatf("CONFIG write ended at pclk edge %0d and pwr_req rose at %0d, expected the %s",
+                     apb_done_edge, pwr_req_rise_edge, late ? "edge before" : "same edge"));
+  endtask
+
+  // back-to-back refused CONFIG writes from a power-down request until pwr_req falls. A write
+  // that ends at the edge where pwr_req falls had its access phase in DROP.
+  int config_drop_writes = 0;
+
+  task automatic config_writes_until_drop(input logic current, input int delay);
+    repeat (delay) @(negedge pclk);
+    while (pwr_req) begin
+      apb_write(ADDR_CONFIG, {31'h0, ~current}, 1'b1);
+      if (apb_pwr_req && !pwr_req) config_drop_writes++;
+    end
+    apb_check(ADDR_CONFIG, {31'h0, current});
+  endtask
+
   // waits
   task automatic wait_cycles(input int count);
     repeat (count) @(posedge clk);
@@ -721,11 +767,15 @@ module bugloss_vd_tb;
     source_mode = SOURCE_GAPS;
     sink_mode = SINK_RANDOM;
     power_up();
-    wait_bytes(3, 400 * STEP_CYCLES, "noisy under backpressure");
+    check_backpressure(CASE_NOISY);
+  endtask
+
+  task automatic check_backpressure(input int id);
+    wait_bytes(3, 400 * STEP_CYCLES, $sformatf("%s under backpressure", case_name[id]));
     sink_mode = SINK_HELD;
     wait_cycles(random_range(60, 80) * STEP_CYCLES);
     sink_mode = SINK_RANDOM;
-    wait_bytes(case_byte_count[CASE_NOISY], 1200 * STEP_CYCLES, "noisy under backpressure");
+    wait_bytes(case_byte_count[id], 1200 * STEP_CYCLES, $sformatf("%s under backpressure", case_name[id]));
     sink_mode = SINK_READY;
     wait_cycles(4 * STEP_CYCLES);
     $display("backpressure: %0d cycles output held, %0d input idle, %0d input full (longest %0d)",
@@ -734,6 +784,56 @@ module bugloss_vd_tb;
     if (in_idle_cycles < 10 * STEP_CYCLES) fail("the input buffer never ran dry");
   endtask
 
+  task automatic run_signed();
+    load_case(CASE_NOISY_SIGNED);
+    load_case(CASE_PEAK_SIGNED);
+    load_case(CASE_RESTART_A);
+    wait_pclk(10);
+    apb_check(ADDR_CONFIG, 32'h0);
+
+    // SYM_SIGNED set in the cycle in which POWER_ON starts the power-up
+    board_auto = 1'b0;
+    pwr_ack = 1'b1;
+    wait_pclk(5);
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_pclk(10);
+    apb_check(ADDR_STATUS, STATUS_CORE_OFF | STATUS_PWR_ACK);
+    start_stream(CASE_NOISY_SIGNED, case_word_count[CASE_NOISY_SIGNED], case_byte_count[CASE_NOISY_SIGNED]);
+    source_mode = SOURCE_GAPS;
+    sink_mode = SINK_RANDOM;
+    config_write_at_request(1'b1, 1'b0);
+    board_auto = 1'b1;
+    power_up(1'b0);
+    apb_check(ADDR_CONFIG, 32'h1);
+    check_config_refused(1'b1);
+    check_backpressure(CASE_NOISY_SIGNED);
+
+    // through a power cycle
+    power_down();
+    apb_check(ADDR_CONFIG, 32'h1);
+    source_mode = SOURCE_FULL;
+    source_late_cycles = 0;
+    out_stall_cycles = 0;
+    run_full_rate(CASE_PEAK_SIGNED);
+    apb_check(ADDR_CONFIG, 32'h1);
+
+    // back to offset binary, with a write in the first REQ cycle refused
+    power_down();
+    apb_write(ADDR_CONFIG, 32'h0);
+    apb_check(ADDR_CONFIG, 32'h0);
+    board_auto = 1'b0;
+    pwr_ack = 1'b1;
+    wait_pclk(5);
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_pclk(10);
+    start_stream(CASE_RESTART_A, TRACEBACK_STEPS + 32, 4);
+    config_write_at_request(1'b1, 1'b1);
+    apb_check(ADDR_CONFIG, 32'h0);
+    board_auto = 1'b1;
+    power_up(1'b0);
+    wait_bytes(4, 200 * STEP_CYCLES, "restart_a after SYM_SIGNED was cleared");
+  endtask
+
   task automatic run_slow();
     longint taken_cycle;
     longint ready_fall_cycle;
@@ -856,6 +956,18 @@ module bugloss_vd_tb;
     if (status !== (STATUS_RUNNING | STATUS_DECODING))
       fail($sformatf("STATUS 0x%08h after rst_n, expected 0x%08h", status, STATUS_RUNNING | STATUS_DECODING));
     pwr_req_hold = 1'b0;
+
+    // CONFIG is kept through rst_n
+    power_down();
+    apb_write(ADDR_CONFIG, 32'h1);
+    @(negedge clk);
+    rst_n = 1'b0;
+    wait_cycles(8);
+    @(negedge clk);
+    rst_n = 1'b1;
+    wait_cycles(RESTART_EDGES);
+    apb_check(ADDR_CONFIG, 32'h1);
+    apb_check(ADDR_STATUS, STATUS_AT_RESET);
   endtask
 
   task automatic run_preset_reset();
@@ -907,11 +1019,24 @@ module bugloss_vd_tb;
     power_up();
     wait_bytes(case_byte_count[CASE_RESTART_A], 2 * case_word_count[CASE_RESTART_A] * STEP_CYCLES, "restart_a after presetn");
     apb_check(ADDR_STATUS, STATUS_RUNNING | STATUS_DECODING);
+
+    // CONFIG is cleared by presetn
+    power_down();
+    apb_write(ADDR_CONFIG, 32'h1);
+    apb_check(ADDR_CONFIG, 32'h1);
+    @(posedge pclk);
+    #(random_range(5, 95) / 10.0);
+    presetn = 1'b0;
+    wait_pclk(6);
+    @(negedge pclk);
+    presetn = 1'b1;
+    apb_check(ADDR_CONFIG, 32'h0);
+    wait_off(STATUS_AT_RESET);
   endtask
 
   task automatic run_apb();
     logic [31:0] status;
-    logic [11:0] refused [16] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h008, 12'h00C, 12'h011, 12'h013,
+    logic [11:0] refused [16] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h009, 12'h00C, 12'h011, 12'h013,
                                 12'h01D, 12'h020, 12'h024, 12'h030, 12'h100, 12'h404, 12'h800, 12'hFFC};
     load_case(CASE_ALTPOLY);
     wait_pclk(10);
@@ -919,6 +1044,7 @@ module bugloss_vd_tb;
     // reset values
     apb_check(ADDR_CTRL, 32'h0);
     apb_check(ADDR_STATUS, STATUS_AT_RESET);
+    apb_check(ADDR_CONFIG, 32'h0);
     for (int i = 0; i < 4; i++) apb_check(ADDR_POLY0 + 12'(4 * i), {17'h0, POLY_AT_RESET[i]});
 
     // unmapped and misaligned addresses
@@ -926,10 +1052,16 @@ module bugloss_vd_tb;
     foreach (refused[i]) apb_write(refused[i], 32'hFFFF_FFFF, 1'b1);
     apb_check(ADDR_CTRL, 32'h0);
     apb_check(ADDR_STATUS, STATUS_AT_RESET);
+    apb_check(ADDR_CONFIG, 32'h0);
     for (int i = 0; i < 4; i++) apb_check(ADDR_POLY0 + 12'(4 * i), {17'h0, POLY_AT_RESET[i]});
     if (pwr_req !== 1'b0) fail("pwr_req high after refused writes");
 
     // unlisted bits
+    apb_write(ADDR_CONFIG, 32'hFFFF_FFFF);
+    apb_check(ADDR_CONFIG, 32'h1);
+    apb_write(ADDR_CONFIG, 32'hFFFF_FFFE);
+    apb_check(ADDR_CONFIG, 32'h0);
+    apb_write(ADDR_CONFIG, 32'h1);
     apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
     apb_check(ADDR_CTRL, 32'h0);
     apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
@@ -940,6 +1072,9 @@ module bugloss_vd_tb;
       apb_write(ADDR_POLY0 + 12'(4 * i), 32'hA5A5_0000 | (32'h1234 << i));
       apb_check(ADDR_POLY0 + 12'(4 * i), (32'h1234 << i) & 32'h7FFF);
     end
+    apb_check(ADDR_CONFIG, 32'h1);
+    apb_write(ADDR_CONFIG, 32'h0);
+    apb_check(ADDR_CONFIG, 32'h0);
     wait_pclk(20);
     if (pwr_req !== 1'b0) fail("pwr_req high with POWER_ON clear");
 
@@ -951,9 +1086,11 @@ module bugloss_vd_tb;
     apb_write(ADDR_CTRL, 32'h1);
     apb_check(ADDR_STATUS, STATUS_IN_REQ);
     check_poly_refused(0, case_polys[CASE_ALTPOLY][0]);
+    check_config_refused(1'b0);
     power_up(1'b0);
     apb_check(ADDR_CTRL, 32'h1);
     for (int i = 0; i < 4; i++) check_poly_refused(i, case_polys[CASE_ALTPOLY][i]);
+    check_config_refused(1'b0);
     wait_bytes(case_byte_count[CASE_ALTPOLY], 2 * case_word_count[CASE_ALTPOLY] * STEP_CYCLES, "altpoly");
 
     // WAIT_LOW while the board is slow to remove the supply
@@ -965,6 +1102,7 @@ module bugloss_vd_tb;
     dec_quiet = 1'b1;
     apb_check(ADDR_STATUS, STATUS_WAIT_LOW);
     check_poly_refused(3, case_polys[CASE_ALTPOLY][3]);
+    check_config_refused(1'b0);
     wait_off(STATUS_AT_RESET);
     board_min = 2;
     board_max = 12;
@@ -997,12 +1135,16 @@ module bugloss_vd_tb;
       wait_bytes(2, 12 * STEP_CYCLES, $sformatf("fill %0d", fill));
       wait_cycles(10 * STEP_CYCLES);
       apb_write(ADDR_CTRL, 32'h0);
-      wait_sym_ready_low(100);
+      fork
+        wait_sym_ready_low(100);
+        config_writes_until_drop(1'b0, fill % 3);
+      join
       stream_word_limit = case_word_count[id];
       wait_off(STATUS_AT_RESET);
       if (stream_bytes != 2) fail($sformatf("fill %0d: %0d bytes, expected 2", fill, stream_bytes));
       if (stream_taken != words) fail($sformatf("fill %0d: %0d words taken, expected %0d", fill, stream_taken, words));
     end
+    if (config_drop_writes == 0) fail("no refused CONFIG write had its access phase in DROP");
 
     // a byte offered while dec_ready is low is kept through the halt, and no other follows
     start_stream(CASE_RESTART_A, case_word_count[CASE_RESTART_A], case_byte_count[CASE_RESTART_A]);
@@ -1019,6 +1161,7 @@ module bugloss_vd_tb;
         != (STATUS_PWR_REQ | STATUS_DECODING))
       fail($sformatf("STATUS 0x%08h while a byte is held in DOWN", status));
     check_poly_refused(1, POLY_AT_RESET[1]);
+    check_config_refused(1'b0);
     if (!pwr_req || sym_ready || !dec_valid) fail("ports not as expected while a byte is held in DOWN");
     sym_quiet = 1'b1;
     halt_keep_pending = 1'b1;
@@ -1033,6 +1176,52 @@ module bugloss_vd_tb;
     power_down();
   endtask
 
+  // pwr_ack rises at a negedge and falls three pclk edges later. An access issued a cycle after
+  // the rise ends at the fourth edge, in the first UP cycle, and the next at the seventh, in the
+  // first ABORT cycle. STATUS reads show the states, and CONFIG writes at the same edges are refused.
+  task automatic ack_pulse_abort(input bit config_writes);
+    logic [31:0] status;
+    int rise_edge;
+    int expected_state [2] = '{SEQ_UP, SEQ_ABORT};
+    apb_write(ADDR_CTRL, 32'h1);
+    wait_pwr_req(1'b1, 20);
+    abort_window = 1'b1;
+    sym_quiet = 1'b0;
+    dec_quiet = 1'b0;
+    core_isolated = 1'b0;
+    @(negedge pclk);
+    pwr_ack = 1'b1;
+    rise_edge = pclk_edges;
+    fork
+      begin
+        wait_pclk(3);
+        @(negedge pclk);
+        pwr_ack = 1'b0;
+      end
+      begin
+        @(negedge pclk);
+        for (int i = 0; i < 2; i++) begin
+          if (config_writes) begin
+            apb_write(ADDR_CONFIG, 32'h1, 1'b1);
+          end else begin
+            read_status(status);
+            if (status[10:8] != 3'(expected_state[i]))
+              fail($sformatf("SEQ_STATE %0d at pclk edge %0d after the pwr_ack pulse, expected %0d",
+                             status[10:8], apb_done_edge - rise_edge, expected_state[i]));
+          end
+          if (apb_done_edge != rise_edge + 4 + 3 * i)
+            fail($sformatf("access ended %0d pclk edges after pwr_ack rose", apb_done_edge - rise_edge));
+        end
+      end
+    join
+    wait_off(STATUS_AT_RESET | STATUS_ACK_LOST);
+    apb_check(ADDR_CTRL, 32'h0);
+    apb_check(ADDR_CONFIG, 32'h0);
+    apb_write(ADDR_STATUS, STATUS_ACK_LOST);
+    apb_check(ADDR_STATUS, STATUS_AT_RESET);
+    abort_window = 1'b0;
+  endtask
+
   task automatic run_pwrack();
     logic [31:0] status;
     load_case(CASE_RESTART_A);
@@ -1102,22 +1291,8 @@ module bugloss_vd_tb;
     // a pulse that the synchronizer catches starts the power-up, and its fall aborts it
     source_enable = 1'b0;
     board_auto = 1'b0;
-    apb_write(ADDR_CTRL, 32'h1);
-    wait_pwr_req(1'b1, 20);
-    abort_window = 1'b1;
-    sym_quiet = 1'b0;
-    dec_quiet = 1'b0;
-    core_isolated = 1'b0;
-    @(negedge pclk);
-    pwr_ack = 1'b1;
-    wait_pclk(3);
-    @(negedge pclk);
-    pwr_ack = 1'b0;
-    wait_off(STATUS_AT_RESET | STATUS_ACK_LOST);
-    apb_check(ADDR_CTRL, 32'h0);
-    apb_write(ADDR_STATUS, STATUS_ACK_LOST);
-    apb_check(ADDR_STATUS, STATUS_AT_RESET);
-    abort_window = 1'b0;
+    ack_pulse_abort(1'b0);
+    ack_pulse_abort(1'b1);
 
     // POWER_ON cleared in REQ
     apb_write(ADDR_CTRL, 32'h1);
@@ -1251,6 +1426,7 @@ module bugloss_vd_tb;
       "rst_reset":    watchdog_cycles = 450_000;
       "ties":         watchdog_cycles = 1_000_000;
       "backpressure": watchdog_cycles = 400_000;
+      "signed":       watchdog_cycles = 800_000;
       "slow", "pwrack": watchdog_cycles = 350_000;
       "powercycle":   watchdog_cycles = 800_000;
       default:        watchdog_cycles = 300_000;
@@ -1280,6 +1456,7 @@ module bugloss_vd_tb;
       "workload":     run_full_rate(CASE_WORKLOAD);
       "peak":         run_full_rate(CASE_PEAK);
       "backpressure": run_backpressure();
+      "signed":       run_signed();
       "slow":         run_slow();
       "rst_reset":    run_rst_reset();
       "preset_reset": run_preset_reset();
diff --git a/tests/reset_x/reset_x_tb.sv b/tests/reset_x/reset_x_tb.sv
index 491c2d5..8380d01 100644
--- a/tests/reset_x/reset_x_tb.sv
+++ b/tests/reset_x/reset_x_tb.sv
@@ -11,7 +11,8 @@ module reset_x_tb;
 
   localparam logic [11:0] ADDR_CTRL = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
-  localparam logic [11:0] ADDR_UNMAPPED = 12'h008;
+  localparam logic [11:0] ADDR_CONFIG = 12'h008;
+  localparam logic [11:0] ADDR_UNMAPPED = 12'h00C;
   localparam logic [11:0] ADDR_POLY0 = 12'h010;
 
   localparam logic [31:0] STATUS_AT_RESET = 32'h0000_0008;
@@ -234,6 +235,7 @@ module reset_x_tb;
       fail($sformatf("STATUS %h pslverr %b after %0d reads, expected %h", status, status_error, status_reads, STATUS_AT_RESET));
     apb_check(ADDR_CTRL, 32'h0, 1'b0);
     for (int i = 0; i < 4; i++) apb_check(ADDR_POLY0 + 12'(4 * i), {17'h0, POLY_AT_RESET[i]}, 1'b0);
+    apb_check(ADDR_CONFIG, 32'h0, 1'b0);
     apb_check(ADDR_UNMAPPED, 32'h0, 1'b1);
     repeat (20) @(posedge pclk);
 

"""Bit-exact reference model of the Bugloss-VD decoder.

The model follows the "Decoding" section of the Bugloss-VD interface document
and the ACS, best-state and traceback sections of the microarchitecture.
"""

import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

DEFAULT_POLYS = (0x4CD1, 0x52B9, 0x67B7, 0x715D)
STATES = 16384
HALF = STATES // 2
TRACEBACK_READS = 79
DECISION_SLOTS = 80
ROW_STATES = 32

SOFT_SCALE = 4

CONFIG_ADDRESS = 0x008
SYM_SIGNED = 0x1
SIGN_BITS = 0x8888


def parity(values):
    x = np.asarray(values, dtype=np.uint32)
    for shift in (8, 4, 2, 1):
        x = x ^ (x >> shift)
    return x & 1


def codeword(polys, register):
    word = np.zeros(np.shape(register), dtype=np.uint8)
    for i, poly in enumerate(polys):
        word |= (parity(np.asarray(register) & poly) << i).astype(np.uint8)
    return word


def encode(bits, polys=DEFAULT_POLYS, state=0):
    """Return the 4-bit codeword of every input bit, starting from state."""
    words = []
    for u in bits:
        register = (int(u) << 14) | state
        words.append(int(codeword(polys, register)))
        state = (int(u) << 13) | (state >> 1)
    return words


def soft_symbols(codewords, esn0_db=None, rng=None):
    """Map codewords to 16-bit symbol words, symbol i in bits 4i+3:4i.

    Each code bit is sent as -1 (bit 0) or +1 (bit 1) with Gaussian noise of
    variance 1 / (2 Es/N0) and quantized to 8 + floor(4 r), clipped to 0..15.
    With esn0_db None the symbols are noiseless and fully confident (0 or 15).
    """
    bits = np.array([[(word >> i) & 1 for i in range(4)] for word in codewords], dtype=np.int64).reshape(-1, 4)
    if esn0_db is None:
        symbols = bits * 15
    else:
        sigma = np.sqrt(1.0 / (2.0 * 10.0 ** (esn0_db / 10.0)))
        received = (2 * bits - 1) + sigma * rng.standard_normal(bits.shape)
        symbols = np.clip(8 + np.floor(SOFT_SCALE * received), 0, 15).astype(np.int64)
    return [int(sum(int(row[i]) << (4 * i) for i in range(4))) for row in symbols]


def flip_sign_bits(word):
    """Convert a symbol word between two's complement and offset binary.

    Inverting bit 3 of each symbol maps -8..7 onto 0..15 and back, so the
    same function serves both directions.
    """
    return int(word) ^ SIGN_BITS


def unpack_symbols(word):
    return [(word >> (4 * i)) & 0xF for i in range(4)]


def branch_metric_table(word, sym_signed=False):
    """Branch metric of each codeword, defined on offset-binary symbols."""
    symbols = unpack_symbols(flip_sign_bits(word) if sym_signed else word)
    table = np.zeros(16, dtype=np.uint16)
    for c in range(16):
        table[c] = sum(15 - y if (c >> i) & 1 else y for i, y in enumerate(symbols))
    return table


def modulo_less(a, b):
    """True where a is smaller than b as 16-bit modulo path metrics."""
    difference = (np.asarray(a, dtype=np.uint16) - np.asarray(b, dtype=np.uint16)).astype(np.uint16)
    return difference.view(np.int16) < 0


class Trellis:
    """Codewords of both branches into every new state, for one set of polynomials."""

    def __init__(self, polys=DEFAULT_POLYS, sym_signed=False):
        self.sym_signed = bool(sym_signed)
        self.polys = tuple(int(p) & 0x7FFF for p in polys)
        new_state = np.arange(STATES, dtype=np.uint32)
        u = new_state >> 13
        j = new_state & (HALF - 1)
        self.even_codeword = codeword(self.polys, (u << 14) | (2 * j))
        self.odd_codeword = codeword(self.polys, (u << 14) | (2 * j + 1))

    def candidates(self, metrics, word):
        """Candidates of every new state through its even and its odd predecessor."""
        table = branch_metric_table(word, self.sym_signed)
        candidate0 = np.tile(metrics[0::2], 2) + table[self.even_codeword]
        candidate1 = np.tile(metrics[1::2], 2) + table[self.odd_codeword]
        return candidate0, candidate1

    def acs(self, metrics, word):
        """One trellis step: new metrics and decisions (1 where the odd predecessor wins)."""
        candidate0, candidate1 = self.candidates(metrics, word)
        decisions = modulo_less(candidate1, candidate0)
        return np.where(decisions, candidate1, candidate0).astype(np.uint16), decisions


def best_state(metrics):
    """Smallest metric by modulo compare, lowest state number on a tie."""
    relative = (metrics - metrics[0]).astype(np.uint16).view(np.int16).astype(np.int32)
    if relative.max() - relative.min() >= 1 << 15:
        raise ValueError("path metric spread too wide for a modulo compare")
    return int(np.argmin(relative))


def sweep_order():
    """State numbers in the order the best-state sweep sees them (row by row, low half first)."""
    rows = np.arange(STATES // (2 * ROW_STATES))[:, None]
    lanes = np.arange(ROW_STATES)[None, :]
    low = rows * ROW_STATES + lanes
    return np.concatenate([low, low + HALF], axis=1).reshape(-1)


def pack_bytes(bits):
    """Full bytes only, the earliest bit in bit 7. A partial byte is dropped."""
    result = []
    for start in range(0, len(bits) - 7, 8):
        value = 0
        for bit in bits[start:start + 8]:
            value = (value << 1) | int(bit)
        result.append(value)
    return result


@dataclass
class DecodeResult:
    bits: list = field(default_factory=list)
    bytes: list = field(default_factory=list)
    best_states: list = field(default_factory=list)
    best_metrics: list = field(default_factory=list)


def decode(words, polys=DEFAULT_POLYS, best=best_state, sym_signed=False):
    """Decode symbol words from a core reset exactly as the hardware does.

    The bit of step s-80 is emitted in step s, so a stream of N steps gives
    N-80 bits and (N-80)//8 bytes. best picks the best state of a step from
    its metrics and is only replaced to study other rules. sym_signed is
    CONFIG.SYM_SIGNED and is ignored when polys is already a Trellis.
    """
    trellis = polys if isinstance(polys, Trellis) else Trellis(polys, sym_signed)
    metrics = np.zeros(STATES, dtype=np.uint16)
    slots = np.zeros((DECISION_SLOTS, STATES), dtype=np.uint8)
    result = DecodeResult()

    for step, word in enumerate(words):
        if step >= DECISION_SLOTS:
            pointer = result.best_states[step - 1]
            for read in range(1, TRACEBACK_READS + 1):
                decision = int(slots[(step - read) % DECISION_SLOTS][pointer])
                pointer = ((pointer & (HALF - 1)) << 1) | decision
            result.bits.append(pointer >> 13)

        metrics, decisions = trellis.acs(metrics, int(word))
        slots[step % DECISION_SLOTS] = decisions
        state = best(metrics)
        result.best_states.append(state)
        result.best_metrics.append(int(metrics[state]))

    result.bytes = pack_bytes(result.bits)
    return result


def expected_after_restart(words, polys=DEFAULT_POLYS, sym_signed=False):
    """Bytes expected for the symbols taken after a core power-up or reset.

    The core restarts from equal metrics at step 0, so this is decode() of
    that stream alone. A core halted later delivers a prefix of these bytes.
    CONFIG keeps its value through the power cycle.
    """
    return decode(words, polys, sym_signed=sym_signed).bytes


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def main(argv):
    sym_signed = "--signed" in argv[1:]
    arguments = [argument for argument in argv[1:] if argument != "--signed"]
    if len(arguments) != 1:
        print("usage: vd_model.py [--signed] CASE_PREFIX   (reads CASE_PREFIX.sym.hex and .poly.hex;")
        print("       --signed takes the symbols as two's complement, as with CONFIG.SYM_SIGNED at 1)")
        return 2
    prefix = arguments[0]
    words = read_hex(prefix + ".sym.hex")
    polys = read_hex(prefix + ".poly.hex")
    result = decode(words, polys, sym_signed=sym_signed)

    print("step  symbols  best_state  best_metric  bit")
    for step, word in enumerate(words):
        bit = result.bits[step - DECISION_SLOTS] if step >= DECISION_SLOTS else "-"
        print(f"{step:4d}  {word:04x}     {result.best_states[step]:5d}       "
              f"{result.best_metrics[step]:5d}        {bit}")
    print("bytes:", " ".join(f"{value:02x}" for value in result.bytes))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

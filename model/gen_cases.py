"""Write the decoder test cases of tests/cases from a seed.

Usage: python3 model/gen_cases.py [--seed N] [--out DIR]
"""

import argparse
import sys
import textwrap
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vd_model as vd  # noqa: E402

WORKLOAD_ESN0_DB = -1.5
NOISY_ESN0_DB = -5.5
NEAR_ERASURE_ESN0_DB = -5.0
TIECASE_STEPS = 128
WRAP_STEPS = 2400
WRAP_SIGN_ESN0_DB = -8.0
WRAP_MARGIN = 180
WRAP_BURST = 30
WRAP_TAIL = 100
ONES_STEPS = 280
ONES_FROM_BYTE = 4


def near_erasure(word):
    """Keep only the hard decision of each symbol, as 7 (a 0) or 8 (a 1)."""
    return sum((8 if ((word >> (4 * i)) & 0xF) >= 8 else 7) << (4 * i) for i in range(4))


def raw_symbol_errors(words, codewords):
    errors = 0
    for word, code in zip(words, codewords):
        for i in range(4):
            errors += int(((word >> (4 * i)) & 0xF) >= 8) != (code >> i) & 1
    return errors


def tie_counts(words, trellis):
    metrics = np.zeros(vd.STATES, dtype=np.uint16)
    equal_candidates = 0
    equal_best = 0
    for word in words:
        candidate0, candidate1 = trellis.candidates(metrics, word)
        equal_candidates += int(np.count_nonzero(candidate0 == candidate1))
        metrics, _ = trellis.acs(metrics, word)
        equal_best += int(np.count_nonzero(metrics == metrics[vd.best_state(metrics)]) > 1)
    return equal_candidates, equal_best


def gf2_gcd(a, b):
    while b:
        while a and a.bit_length() >= b.bit_length():
            a ^= b << (a.bit_length() - b.bit_length())
        a, b = b, a
    return a


def random_polys(rng):
    """Four distinct polynomials with both end taps and no common factor."""
    while True:
        polys = [int(rng.integers(0, 1 << 13)) << 1 | 0x4001 for _ in range(4)]
        common = polys[0]
        for poly in polys[1:]:
            common = gf2_gcd(common, poly)
        if len(set(polys)) == 4 and common == 1 and not set(polys) & set(vd.DEFAULT_POLYS):
            return polys


def noisy_stream(rng, steps, esn0_db, polys=vd.DEFAULT_POLYS, state=0):
    bits = [int(b) for b in rng.integers(0, 2, steps)]
    codewords = vd.encode(bits, polys, state)
    return bits, codewords, vd.soft_symbols(codewords, esn0_db, rng)


def case_workload(rng):
    bits, codewords, words = noisy_stream(rng, 360, WORKLOAD_ESN0_DB)
    return dict(bits=bits, codewords=codewords, words=words, polys=vd.DEFAULT_POLYS,
                channel=f"{WORKLOAD_ESN0_DB} dB")


def case_ties(rng):
    bits, codewords, words = noisy_stream(rng, 200, WORKLOAD_ESN0_DB)
    signs = vd.soft_symbols(codewords[:100], NEAR_ERASURE_ESN0_DB, rng)
    words[:100] = [near_erasure(word) for word in signs]
    return dict(bits=bits, codewords=codewords, words=words, polys=vd.DEFAULT_POLYS,
                channel=f"7/8 from {NEAR_ERASURE_ESN0_DB} dB, then {WORKLOAD_ESN0_DB} dB",
                tie_counts=tie_counts(words[:100], vd.Trellis()))


def case_altpoly(rng):
    polys = random_polys(rng)
    bits, codewords, words = noisy_stream(rng, 200, WORKLOAD_ESN0_DB, polys)
    return dict(bits=bits, codewords=codewords, words=words, polys=polys,
                channel=f"{WORKLOAD_ESN0_DB} dB")


def case_noisy(rng):
    # redraw until the decoder errs, since a clean decode would not exercise wrong paths
    for _ in range(50):
        bits, codewords, words = noisy_stream(rng, 200, NOISY_ESN0_DB)
        decoded = vd.decode(words).bits
        if any(a != b for a, b in zip(decoded, bits)):
            return dict(bits=bits, codewords=codewords, words=words, polys=vd.DEFAULT_POLYS,
                        channel=f"{NOISY_ESN0_DB} dB")
    raise RuntimeError("no noisy stream with decoding errors found")


def case_restart_a(rng):
    bits, codewords, words = noisy_stream(rng, 200, WORKLOAD_ESN0_DB)
    return dict(bits=bits, codewords=codewords, words=words, polys=vd.DEFAULT_POLYS,
                channel=f"{WORKLOAD_ESN0_DB} dB")


def case_restart_b(rng):
    state = int(rng.integers(0, vd.STATES))
    bits, codewords, words = noisy_stream(rng, 200, WORKLOAD_ESN0_DB, state=state)
    return dict(bits=bits, codewords=codewords, words=words, polys=vd.DEFAULT_POLYS,
                channel=f"{WORKLOAD_ESN0_DB} dB", start_state=state)


def sweep_best(order):
    def best(metrics):
        relative = (metrics - metrics[0]).astype(np.uint16).view(np.int16)
        return int(order[np.argmin(relative[order])])
    return best


def case_tiecase(rng):
    """Near-erasures up to a random step, then clean symbols.

    A stream is kept when the lowest-index rule and the first-in-sweep rule
    pick different best states at exactly one of the steps that start a
    traceback (79 on), and that choice changes a decoded bit of a full byte.
    """
    trellis = vd.Trellis(vd.DEFAULT_POLYS)
    naive = sweep_best(vd.sweep_order())
    output_bits = (TIECASE_STEPS - vd.DECISION_SLOTS) // 8 * 8
    for _ in range(2000):
        bits = [int(b) for b in rng.integers(0, 2, TIECASE_STEPS)]
        codewords = vd.encode(bits)
        clean_from = int(rng.integers(vd.DECISION_SLOTS, vd.DECISION_SLOTS + output_bits))
        signs = vd.soft_symbols(codewords[:clean_from], NEAR_ERASURE_ESN0_DB, rng)
        words = [near_erasure(word) for word in signs] + vd.soft_symbols(codewords[clean_from:])

        lowest = vd.decode(words, trellis)
        sweep = vd.decode(words, trellis, best=naive)
        used = range(vd.DECISION_SLOTS - 1, TIECASE_STEPS - 1)
        steps = [t for t in used if lowest.best_states[t] != sweep.best_states[t]]
        if len(steps) != 1:
            continue
        step = steps[0]
        bit = step + 1 - vd.DECISION_SLOTS
        if 0 <= bit < output_bits and lowest.bits[bit] != sweep.bits[bit]:
            tie = dict(step=step, lowest=lowest.best_states[step], sweep=sweep.best_states[step],
                       metric=lowest.best_metrics[step], bit=bit, clean_from=clean_from)
            return dict(bits=bits, codewords=codewords, words=words, polys=vd.DEFAULT_POLYS,
                        channel=f"7/8 from {NEAR_ERASURE_ESN0_DB} dB, then noiseless", tie=tie)
    raise RuntimeError("no tie case found")


def case_wrap(rng):
    """Uninformative near-erasures until the metrics near 65536, then a clean burst.

    The burst holds the best metric below the wrap while worse states pass
    it. Tracebacks from these steps run through near-erasures, where
    survivors rarely merge, so a best state taken by a plain compare changes
    the output. Streams are redrawn until it changes two bytes or more.
    """
    for _ in range(20):
        bits, codewords, words = noisy_stream(rng, WRAP_STEPS, WRAP_SIGN_ESN0_DB)
        words = [near_erasure(word) for word in words]
        best_metrics = vd.decode(words).best_metrics
        burst = next(t for t in range(1, WRAP_STEPS) if best_metrics[t] >= 65536 - WRAP_MARGIN)
        end = burst + WRAP_BURST
        words[burst:end] = vd.soft_symbols(codewords[burst:end])
        words[end:] = vd.soft_symbols(codewords[end:], WORKLOAD_ESN0_DB, rng)
        del words[end + WRAP_TAIL:], bits[end + WRAP_TAIL:], codewords[end + WRAP_TAIL:]

        straddle = []

        def recording_best(metrics):
            state = vd.best_state(metrics)
            straddle.append(int(np.argmin(metrics)) != state)
            return state

        decoded = vd.decode(words, best=recording_best)
        plain = vd.decode(words, best=lambda metrics: int(np.argmin(metrics)))
        changed = sum(a != b for a, b in zip(decoded.bytes, plain.bytes))
        if changed >= 2:
            metrics = decoded.best_metrics
            wrap = dict(burst=burst, straddle=sum(straddle), changed_bytes=changed,
                        step=next(t for t in range(1, len(words)) if metrics[t] < metrics[t - 1]))
            return dict(bits=bits, codewords=codewords, words=words, polys=vd.DEFAULT_POLYS,
                        channel=f"7/8 from {WRAP_SIGN_ESN0_DB} dB, noiseless, {WORKLOAD_ESN0_DB} dB",
                        wrap=wrap)
    raise RuntimeError("no wrap case found")


def case_taps(rng):
    # generators that lack an end tap, so that the codeword terms of the odd
    # predecessor (poly bit 0) and of the input bit (poly bit 14) are each zero somewhere
    polys = random_polys(rng)
    polys[1] &= ~0x0001
    polys[2] &= ~0x4000
    # near-erasures first, as in the ties case, where the decoded bits hang on every
    # metric and tie, then the noisy channel
    bits, codewords, words = noisy_stream(rng, 240, NOISY_ESN0_DB, polys)
    signs = vd.soft_symbols(codewords[:120], NEAR_ERASURE_ESN0_DB, rng)
    words[:120] = [near_erasure(word) for word in signs]
    return dict(bits=bits, codewords=codewords, words=words, polys=polys,
                channel=f"7/8 from {NEAR_ERASURE_ESN0_DB} dB, then {NOISY_ESN0_DB} dB")


def case_peak(rng):
    bits, codewords, words = noisy_stream(rng, 360, NOISY_ESN0_DB)
    return dict(bits=bits, codewords=codewords, words=words, polys=vd.DEFAULT_POLYS,
                channel=f"{NOISY_ESN0_DB} dB")


def case_ones(rng):
    # every data bit of the later bytes is 1, so that a byte on offer when rst_n falls
    # clears all eight dec_data bits
    bits = [int(b) for b in rng.integers(0, 2, 8 * ONES_FROM_BYTE)] + [1] * (ONES_STEPS - 8 * ONES_FROM_BYTE)
    codewords = vd.encode(bits)
    words = vd.soft_symbols(codewords, WORKLOAD_ESN0_DB, rng)
    if any(byte != 0xFF for byte in vd.decode(words).bytes[ONES_FROM_BYTE:]):
        raise RuntimeError("ones case decodes a byte other than 0xFF")
    return dict(bits=bits, codewords=codewords, words=words, polys=vd.DEFAULT_POLYS,
                channel=f"{WORKLOAD_ESN0_DB} dB")


CASES = [
    ("workload", case_workload),
    ("ties", case_ties),
    ("altpoly", case_altpoly),
    ("noisy", case_noisy),
    ("restart_a", case_restart_a),
    ("restart_b", case_restart_b),
    ("tiecase", case_tiecase),
    ("wrap", case_wrap),
    ("taps", case_taps),
    ("peak", case_peak),
    ("ones", case_ones),
]

# two's complement copies of offset-binary cases, decoded with CONFIG.SYM_SIGNED at 1
SIGNED_CASES = [
    ("noisy_signed", "noisy"),
    ("peak_signed", "peak"),
]


def write_lines(path, note, lines):
    path.write_text("\n".join([note] + lines) + "\n")


def row_of(state):
    return (state % vd.HALF) // vd.ROW_STATES


def paragraph(text, indent=""):
    return textwrap.fill(" ".join(text.split()), width=76, initial_indent=indent,
                         subsequent_indent=indent).splitlines() + [""]


def signed_case(source):
    words = [vd.flip_sign_bits(word) for word in source["words"]]
    decoded = vd.decode(words, source["polys"], sym_signed=True)
    if decoded.bytes != source["bytes"]:
        raise RuntimeError("two's complement copy decodes to other bytes")
    return dict(source, words=words, bytes=decoded.bytes, best_metrics=decoded.best_metrics)


def signed_readme(seed, signed_results):
    lines = [f".. generated by model/gen_cases.py of release 1.1, seed {seed}; do not edit", "",
             "Two's complement cases", "======================", ""]
    lines += paragraph("""From release 1.1, ``CONFIG.SYM_SIGNED`` at 1 selects two's complement
        symbols (-8 for a confident 0, +7 for a confident 1). The generator writes
        these cases from the offset-binary cases named in the table, with bit 3 of
        every symbol inverted, and the model decodes them with ``SYM_SIGNED`` at 1.
        The polynomials and bytes are those of the source case, so the channel
        figures of ``README.rst`` apply. ``signed_cases.txt`` lists them, apart
        from ``cases.txt``, so that release 1.0's files and its model tests stay as
        they were. Their header names release 1.1, whose generator first wrote
        them; the generator of later releases writes them byte for byte.""")
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - Case", "     - Source", "     - Steps", "     - Bytes"]
    for name, source, case in signed_results:
        lines += [f"   * - ``{name}``", f"     - ``{source}``", f"     - {len(case['words'])}",
                  f"     - {len(case['bytes'])}"]
    lines += [""]
    lines += paragraph("""The testbench decodes ``noisy_signed`` under backpressure and, after a
        power cycle that keeps ``SYM_SIGNED`` at 1, ``peak_signed`` at the full
        rate.""")
    return lines


def readme(seed, results):
    cases = dict(results)
    polys = ", ".join(f"0x{p:04X}" for p in cases["altpoly"]["polys"])
    equal_candidates, equal_best = cases["ties"]["tie_counts"]
    tie = cases["tiecase"]["tie"]

    lines = [f".. generated by model/gen_cases.py, seed {seed}; do not edit", "",
             "Decoder test cases", "==================", ""]
    lines += paragraph("""Each case is a symbol stream decoded from a core reset by the reference
        model in ``model/vd_model.py``. The testbench offers the words of ``NAME.sym.hex``
        in order, one per trellis step, with the polynomials of ``NAME.poly.hex``
        (``POLY0`` first), and must receive exactly the bytes of ``NAME.dec.hex``.
        ``cases.txt`` lists the case names, one a line. Every file, ``cases.txt``
        included, starts with a ``//`` comment line, which ``$readmemh`` skips.""")
    lines += paragraph("""Each code bit is sent as -1 or +1 with Gaussian noise at the Es/N0 of the
        table and quantized to 8 + floor(4 r), clipped to 0 to 15. Raw errors are
        symbols whose hard decision (8 or more reads as 1) is wrong. Bit errors
        compare the bits of the full bytes with the encoded data. Both describe the
        channel only, since the testbench compares the bytes with the model.""")
    lines += ["Cases", "-----", "", ".. list-table::", "   :header-rows: 1", "",
              "   * - Case", "     - Steps", "     - Bytes", "     - Es/N0",
              "     - Raw symbol errors", "     - Bit errors"]
    for name, case in results:
        symbols = 4 * len(case["words"])
        lines += [f"   * - ``{name}``", f"     - {len(case['words'])}", f"     - {len(case['bytes'])}",
                  f"     - {case['channel']}",
                  f"     - {case['raw_errors']} of {symbols} ({case['raw_errors'] / symbols:.1%})",
                  f"     - {case['bit_errors']} of {case['checked_bits']}"]
    lines += [""]

    descriptions = [
        ("``workload``", """Random data with the default polynomials and moderate noise, so that
            the metrics spread widely while the data is still recovered."""),
        ("``ties``", f"""The first 100 steps carry only the symbols 7 and 8, whose signs come
            from a {NEAR_ERASURE_ESN0_DB} dB channel. Branch metrics then differ by at most
            4, and in these steps {equal_candidates} new states have equal candidates and
            {equal_best} steps have more than one state with the best metric. The
            remaining steps are moderately noisy."""),
        ("``altpoly``", f"""Polynomials other than the defaults ({polys}), drawn with both end
            taps set and no common factor."""),
        ("``noisy``", f"""Es/N0 of {NOISY_ESN0_DB} dB, drawn so that the decoder makes errors,
            which the hardware must reproduce."""),
        ("``restart_a``, ``restart_b``", f"""Two independent streams for a power cycle.
            ``restart_a`` is offered before the power-down, and the bytes received
            before it must be a prefix of ``restart_a.dec.hex``. After the next
            power-up ``restart_b`` is decoded from equal metrics and must give
            exactly ``restart_b.dec.hex``. The encoder of ``restart_b`` starts in
            state {cases['restart_b']['start_state']}, not 0."""),
        ("``tiecase``", f"""Near-erasures (7 and 8) up to step {tie['clean_from'] - 1}, then
            noiseless symbols. At step {tie['step']} states {tie['lowest']} and {tie['sweep']}
            share the smallest metric ({tie['metric']}), and the best state is {tie['lowest']}.
            A running minimum that kept the first of equal metrics in sweep order
            would pick {tie['sweep']}, which is read in row {row_of(tie['sweep'])}, before
            {tie['lowest']} in row {row_of(tie['lowest'])}. The choice decides output bit
            {tie['bit']} (bit {7 - tie['bit'] % 8} of byte {tie['bit'] // 8}). No other step
            whose best state starts a traceback is decided differently by the two
            rules."""),
    ]
    wrap = cases["wrap"]["wrap"]
    best_metrics = cases["wrap"]["best_metrics"]
    descriptions.append(("``wrap``", f"""Near-erasures with signs from a {WRAP_SIGN_ESN0_DB} dB channel, which
        carry almost no information, raise the metrics by about 28 a step. When
        the best metric reaches {best_metrics[wrap['burst']]} (step {wrap['burst']}),
        {WRAP_BURST} noiseless steps follow, then symbols at {WORKLOAD_ESN0_DB} dB.
        The best metric first wraps at step {wrap['step']} ({best_metrics[wrap['step'] - 1]}
        then {best_metrics[wrap['step']]}). At {wrap['straddle']} steps the smallest metric by a
        plain unsigned compare belongs to another state than the modulo
        compare picks, and a decoder using it would change {wrap['changed_bytes']}
        bytes. It is the only case that reaches the wrap and takes about
        {len(cases['wrap']['words']) * 272 // 1000}k core cycles."""))
    taps = ", ".join(f"0x{p:04X}" for p in cases["taps"]["polys"])
    descriptions.append(("``taps``", f"""Polynomials {taps}: the second has no tap on
        the oldest bit (bit 0) and the third none on the input bit (bit 14), so the
        codeword terms of the odd predecessor and of the input bit are zero for one
        symbol each. The first 120 steps are near-erasures (7 and 8), as in ``ties``,
        and the rest as noisy as in ``noisy``, so that the decoded bits depend on
        every path metric and tie."""))
    descriptions.append(("``peak``", f"""Random data with the default polynomials at {NOISY_ESN0_DB} dB, as
        long as ``workload``. The testbench offers it at the full rate with
        ``dec_ready`` always high, the heaviest sustained load on the decoder."""))
    descriptions.append(("``ones``", f"""Random data for the first {ONES_FROM_BYTE} bytes, then only ones at
        {WORKLOAD_ESN0_DB} dB, so every later byte is 0xFF. The testbench drops ``rst_n``
        while such a byte is on offer, and every ``dec_data`` bit falls."""))
    for term, text in descriptions:
        lines += [term] + paragraph(text, "    ")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    note = f"// generated by model/gen_cases.py, seed {args.seed}; do not edit"

    results = []
    for index, (name, build) in enumerate(CASES):
        started = time.perf_counter()
        rng = np.random.default_rng([args.seed, index])
        case = build(rng)
        decoded = vd.decode(case["words"], case["polys"])
        case["bytes"] = decoded.bytes
        case["best_metrics"] = decoded.best_metrics
        case["checked_bits"] = 8 * len(decoded.bytes)
        case["bit_errors"] = sum(a != b for a, b in zip(decoded.bits[:case["checked_bits"]], case["bits"]))
        case["raw_errors"] = raw_symbol_errors(case["words"], case["codewords"])

        write_lines(args.out / f"{name}.sym.hex", note, [f"{w:04x}" for w in case["words"]])
        write_lines(args.out / f"{name}.dec.hex", note, [f"{b:02x}" for b in case["bytes"]])
        write_lines(args.out / f"{name}.poly.hex", note, [f"{p:04x}" for p in case["polys"]])
        results.append((name, case))

        seconds = time.perf_counter() - started
        symbols = 4 * len(case["words"])
        print(f"{name:10s} steps {len(case['words']):4d}  bytes {len(case['bytes']):3d}  "
              f"raw symbol errors {case['raw_errors']}/{symbols} ({case['raw_errors'] / symbols:.1%})  "
              f"bit errors {case['bit_errors']}/{case['checked_bits']}  {seconds:.2f} s")
        if "tie" in case:
            tie = case["tie"]
            print(f"{'':10s} best state {tie['lowest']}, first in sweep {tie['sweep']}, step {tie['step']}")
        if "wrap" in case:
            wrap = case["wrap"]
            print(f"{'':10s} first wrap at step {wrap['step']}, straddled steps {wrap['straddle']}, "
                  f"bytes changed by a plain compare {wrap['changed_bytes']}")

    sources = dict(results)
    signed_results = []
    for name, source in SIGNED_CASES:
        case = signed_case(sources[source])
        write_lines(args.out / f"{name}.sym.hex", note, [f"{w:04x}" for w in case["words"]])
        write_lines(args.out / f"{name}.dec.hex", note, [f"{b:02x}" for b in case["bytes"]])
        write_lines(args.out / f"{name}.poly.hex", note, [f"{p:04x}" for p in case["polys"]])
        signed_results.append((name, source, case))
        print(f"{name:10s} from {source}, two's complement, steps {len(case['words']):4d}  bytes {len(case['bytes']):3d}")

    write_lines(args.out / "cases.txt", note, [name for name, _ in results])
    (args.out / "README.rst").write_text(readme(args.seed, results))
    signed_note = f"// generated by model/gen_cases.py of release 1.1, seed {args.seed}; do not edit"
    write_lines(args.out / "signed_cases.txt", signed_note, [name for name, _, _ in signed_results])
    (args.out / "signed_cases.rst").write_text("\n".join(signed_readme(args.seed, signed_results)))


if __name__ == "__main__":
    main()

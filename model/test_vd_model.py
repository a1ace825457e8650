import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vd_model as vd  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def scalar_parity(value):
    return bin(value).count("1") & 1


def scalar_decode(words, polys, steps):
    """Plain-loop decoder written straight from the interface text, for cross-checks."""
    codewords = [[sum(scalar_parity(poly & (((state >> 13) << 14) | (2 * (state & 0x1FFF) + b))) << i
                      for i, poly in enumerate(polys)) for b in (0, 1)] for state in range(vd.STATES)]
    metrics = [0] * vd.STATES
    history = []
    best_states = []
    best_metrics = []
    bits = []
    for step, word in enumerate(words[:steps]):
        if step >= 80:
            pointer = best_states[step - 1]
            for back in range(1, 80):
                pointer = ((pointer & 0x1FFF) << 1) | history[step - back][pointer]
            bits.append(pointer >> 13)

        symbols = [(word >> (4 * i)) & 0xF for i in range(4)]
        table = [sum(15 - y if (c >> i) & 1 else y for i, y in enumerate(symbols)) for c in range(16)]
        new_metrics = [0] * vd.STATES
        decisions = [0] * vd.STATES
        for state in range(vd.STATES):
            even = 2 * (state & 0x1FFF)
            candidates = [(metrics[even + b] + table[codewords[state][b]]) & 0xFFFF for b in (0, 1)]
            odd_smaller = ((candidates[1] - candidates[0]) & 0xFFFF) >= 0x8000
            decisions[state] = int(odd_smaller)
            new_metrics[state] = candidates[1] if odd_smaller else candidates[0]
        metrics = new_metrics
        history.append(decisions)

        best = 0
        for state in range(1, vd.STATES):
            if ((metrics[state] - metrics[best]) & 0xFFFF) >= 0x8000:
                best = state
        best_states.append(best)
        best_metrics.append(metrics[best])
    return bits, best_states, best_metrics


def noiseless(bits, polys=vd.DEFAULT_POLYS, state=0):
    return vd.soft_symbols(vd.encode(bits, polys, state))


def test_encoder_first_steps():
    register_taps = [sum(((poly >> bit) & 1) << i for i, poly in enumerate(vd.DEFAULT_POLYS))
                     for bit in (14, 13, 12)]
    assert vd.encode([1, 0, 0]) == register_taps
    assert vd.encode([0], state=1) == [0xF]


def test_symbol_packing():
    assert vd.soft_symbols([0b0001, 0b1010]) == [0x000F, 0xF0F0]
    rng = np.random.default_rng(3)
    words = vd.soft_symbols([0b0110] * 200, -1.5, rng)
    symbols = [[(w >> (4 * i)) & 0xF for w in words] for i in range(4)]
    assert np.mean(symbols[1]) > 8 and np.mean(symbols[2]) > 8
    assert np.mean(symbols[0]) < 7 and np.mean(symbols[3]) < 7


def test_noiseless_decode_is_delayed_input():
    rng = np.random.default_rng(11)
    bits = [int(b) for b in rng.integers(0, 2, 300)]
    result = vd.decode(noiseless(bits))
    assert result.bits == bits[:300 - 80]
    assert len(result.bytes) == 220 // 8
    assert result.best_metrics[-1] == 0


def test_noiseless_decode_from_any_start_state():
    rng = np.random.default_rng(12)
    bits = [int(b) for b in rng.integers(0, 2, 200)]
    assert vd.decode(noiseless(bits, state=0x2A5C)).bits[40:] == bits[40:120]


def test_no_output_before_step_80():
    words = noiseless([1] * 80)
    assert vd.decode(words).bits == []
    assert len(vd.decode(words + words[:1]).bits) == 1


def test_byte_order_and_partial_byte():
    assert vd.pack_bytes([1, 0, 0, 0, 0, 0, 0, 1, 0, 1, 1]) == [0x81]
    pattern = [1, 0, 0, 0, 0, 0, 1, 1] + [0, 1, 0, 1, 1, 0, 1, 0] + [1, 1, 1]
    result = vd.decode(noiseless(pattern + [0] * 80))
    assert result.bytes == [0x83, 0x5A]
    assert len(result.bits) == 19


def test_modulo_compare():
    assert vd.modulo_less(65530, 5)
    assert not vd.modulo_less(5, 65530)
    assert vd.modulo_less(100, 200)
    assert not vd.modulo_less(7, 7)
    assert vd.modulo_less(0, 0x7FFF) and not vd.modulo_less(0, 0x8001)


def branches(trellis, state, word):
    table = vd.branch_metric_table(word)
    return int(table[trellis.even_codeword[state]]), int(table[trellis.odd_codeword[state]])


def test_acs_tie_takes_even_predecessor():
    trellis = vd.Trellis()
    state, word = 8192 + 77, 0x3C96
    even_branch, odd_branch = branches(trellis, state, word)
    metrics = np.full(vd.STATES, 1000, dtype=np.uint16)
    metrics[2 * 77] = 500
    metrics[2 * 77 + 1] = 500 + even_branch - odd_branch
    new, decisions = trellis.acs(metrics, word)
    assert even_branch != odd_branch
    assert decisions[state] == 0 and new[state] == 500 + even_branch

    metrics[2 * 77 + 1] -= 1
    new, decisions = trellis.acs(metrics, word)
    assert decisions[state] == 1 and new[state] == 499 + even_branch


def test_acs_across_wrap():
    trellis = vd.Trellis()
    state, word = 300, 0x5A3C
    even_branch, odd_branch = branches(trellis, state, word)
    metrics = np.full(vd.STATES, 65000, dtype=np.uint16)

    metrics[600] = 65530 - even_branch
    metrics[601] = (5 - odd_branch) % 65536
    new, decisions = trellis.acs(metrics, word)
    assert decisions[state] == 0 and new[state] == 65530

    metrics[600] = 65530
    metrics[601] = (65530 + even_branch - odd_branch + 3) % 65536
    new, decisions = trellis.acs(metrics, word)
    assert decisions[state] == 0 and new[state] == (65530 + even_branch) % 65536
    assert new[state] < 100

    metrics[601] = (65530 + even_branch - odd_branch - 3) % 65536
    new, decisions = trellis.acs(metrics, word)
    assert decisions[state] == 1 and new[state] == (65527 + even_branch) % 65536


def test_best_state_rule():
    metrics = np.full(vd.STATES, 100, dtype=np.uint16)
    metrics[[9000, 5000, 3000]] = 65535
    assert vd.best_state(metrics) == 3000

    metrics = np.full(vd.STATES, 2, dtype=np.uint16)
    metrics[0] = 65530
    metrics[16383] = 65529
    assert vd.best_state(metrics) == 16383

    metrics = np.full(vd.STATES, 40, dtype=np.uint16)
    metrics[[8200, 40]] = 39
    assert vd.best_state(metrics) == 40
    order = vd.sweep_order()
    assert list(order[:3]) == [0, 1, 2] and order[32] == 8192 and order[64] == 32
    assert list(order).index(8200) < list(order).index(40)


def test_best_state_rejects_wide_spread():
    metrics = np.zeros(vd.STATES, dtype=np.uint16)
    metrics[5] = 0x8000
    try:
        vd.best_state(metrics)
    except ValueError:
        return
    raise AssertionError("spread of 0x8000 accepted")


def test_matches_scalar_decoder():
    rng = np.random.default_rng(21)
    polys = (0x692B, 0x5CB3, 0x7C0F, 0x5B93)
    bits = [int(b) for b in rng.integers(0, 2, 84)]
    words = vd.soft_symbols(vd.encode(bits, polys), -4.0, rng)
    words[:6] = [0x7878, 0x8787, 0x7788, 0x8877, 0x7777, 0x8888]
    model = vd.decode(words, polys)
    bits, best_states, best_metrics = scalar_decode(words, polys, 84)
    assert model.best_states == best_states
    assert model.best_metrics == best_metrics
    assert model.bits == bits and len(bits) == 4


def test_restart_is_decode_of_later_stream():
    rng = np.random.default_rng(5)
    first = [int(b) for b in rng.integers(0, 2, 150)]
    second = [int(b) for b in rng.integers(0, 2, 150)]
    stream = noiseless(first + second)
    after = vd.expected_after_restart(stream[150:])
    assert after == vd.decode(stream[150:]).bytes
    assert after[2:] == vd.pack_bytes(second[:70])[2:]
    assert len(after) == 8


def test_sign_bit_conversion():
    for value in range(-8, 8):
        for i in range(4):
            offset = vd.flip_sign_bits((value & 0xF) << (4 * i))
            assert vd.unpack_symbols(offset) == [value + 8 if j == i else 8 for j in range(4)]
    assert vd.flip_sign_bits(0x7F80) == 0xF708
    assert vd.flip_sign_bits(vd.flip_sign_bits(0x1234)) == 0x1234


def test_signed_branch_metrics_are_offset_binary_metrics():
    for word in (0x0000, 0x7777, 0x8888, 0xF08C, 0x3C96):
        signed = vd.branch_metric_table(vd.flip_sign_bits(word), sym_signed=True)
        assert list(signed) == list(vd.branch_metric_table(word))
    assert list(vd.branch_metric_table(0x8888, sym_signed=True)) == [0, 15, 15, 30, 15, 30, 30, 45,
                                                                     15, 30, 30, 45, 30, 45, 45, 60]


def test_signed_decode_matches_offset_binary():
    rng = np.random.default_rng(31)
    polys = (0x692B, 0x5CB3, 0x7C0F, 0x5B93)
    bits = [int(b) for b in rng.integers(0, 2, 180)]
    words = vd.soft_symbols(vd.encode(bits, polys), -5.5, rng)
    signed_words = [vd.flip_sign_bits(word) for word in words]
    offset = vd.decode(words, polys)
    signed = vd.decode(signed_words, polys, sym_signed=True)
    assert signed.bytes == offset.bytes
    assert signed.best_states == offset.best_states
    assert signed.best_metrics == offset.best_metrics
    assert vd.decode(signed_words, polys).best_metrics != offset.best_metrics


def test_signed_noiseless_decode():
    rng = np.random.default_rng(32)
    bits = [int(b) for b in rng.integers(0, 2, 200)]
    signed_words = [vd.flip_sign_bits(word) for word in noiseless(bits)]
    result = vd.decode(signed_words, sym_signed=True)
    assert result.bits == bits[:120]
    assert result.best_metrics[-1] == 0
    assert vd.expected_after_restart(signed_words[100:], sym_signed=True) == vd.decode(noiseless(bits)[100:]).bytes


def case_names():
    names = []
    for listing in ("cases.txt", "signed_cases.txt"):
        names += [line for line in (CASES / listing).read_text().splitlines()
                  if line and not line.startswith("//")]
    return names


def test_generated_cases_match_model():
    names = case_names()
    assert len(names) >= 7
    for name in names:
        words = vd.read_hex(CASES / f"{name}.sym.hex")
        polys = vd.read_hex(CASES / f"{name}.poly.hex")
        expected = vd.read_hex(CASES / f"{name}.dec.hex")
        assert len(polys) == 4
        assert len(expected) == (len(words) - 80) // 8
        assert vd.decode(words, polys, sym_signed=name.endswith("_signed")).bytes == expected, name


def test_signed_cases_are_copies_of_their_sources():
    signed = [name for name in case_names() if name.endswith("_signed")]
    assert {"noisy_signed", "peak_signed"} <= set(signed)
    for name in signed:
        source = name.removesuffix("_signed")
        words = vd.read_hex(CASES / f"{source}.sym.hex")
        assert vd.read_hex(CASES / f"{name}.sym.hex") == [vd.flip_sign_bits(word) for word in words]
        for kind in ("dec", "poly"):
            assert vd.read_hex(CASES / f"{name}.{kind}.hex") == vd.read_hex(CASES / f"{source}.{kind}.hex")


if __name__ == "__main__":
    failures = 0
    for name, test in list(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print("pass", name)
            except Exception as error:
                failures += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failures else 0)

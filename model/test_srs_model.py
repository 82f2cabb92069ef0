# =============================================================================
# test_srs_model.py    checks of the Edinal-SRS reference model
# =============================================================================

import math
import os
import random
from dataclasses import replace

import pytest

import gen_case
import srs_model as sm

# =============================================================================
# Helpers
# =============================================================================


def ports_with_power(power):
    """Sum of squares over the 32 ports, greedy from the largest square."""
    values = []
    while power:
        root = min(math.isqrt(power), 127)
        values.append(root)
        power -= root * root
    assert len(values) <= 2 * sm.NUM_PORTS
    values += [0] * (2 * sm.NUM_PORTS - len(values))
    return [(values[2 * p], values[2 * p + 1]) for p in range(sm.NUM_PORTS)]


def window_with_powers(powers):
    powers = list(powers) + [0] * (sm.NUM_BINS - len(powers))
    return [ports_with_power(p) for p in powers]


def listed(candidates):
    return [(e.delay, e.power) for e in candidates.entries if e.valid]


def window_beats(user, number, samples=None, seed=0):
    rng = random.Random(seed)
    if samples is None:
        samples = [[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(sm.NUM_PORTS)]
                   for _ in range(sm.NUM_BINS)]
    tuser = number << 6 | user
    return [[sm.Beat(sm.pack_ports(ports[8 * k:8 * k + 8]), tuser, b == sm.NUM_BINS - 1)
             for b, ports in enumerate(samples)] for k in range(sm.NUM_SLICES)]


def join(*parts):
    return [sum((list(part[k]) for part in parts), []) for k in range(sm.NUM_SLICES)]


# =============================================================================
# Strongest-bin list
# =============================================================================


def slot_ties_before(entries, power):
    for c, entry in enumerate(entries):
        if not entry.valid or power >= entry.power:
            return c
    return None


def slot_never_displace(entries, power):
    return next((c for c, e in enumerate(entries) if not e.valid), None)


def check_list_ties(slot_rule):
    result = sm.strongest_bins(window_with_powers([50, 80, 80, 20, 80]), 0, slot_rule)
    assert listed(result) == [(1, 80), (2, 80), (4, 80), (0, 50), (3, 20)]
    assert result.decisions[:5] == [(True, 0), (True, 0), (True, 1), (True, 3), (True, 2)]
    assert result.decisions[5:] == [(False, 0)] * (sm.NUM_BINS - 5)


def check_noise_floor(list_fn):
    result = list_fn(window_with_powers([100, 101, 99, 0, 5000]), 100)
    assert listed(result) == [(4, 5000), (1, 101)]


def check_list_overflow(slot_rule):
    rng    = random.Random(3)
    powers = [1000 * (n + 1) for n in range(12)]
    rng.shuffle(powers)
    bins   = rng.sample(range(sm.NUM_BINS), 12)
    window = [0] * sm.NUM_BINS
    for b, p in zip(bins, powers):
        window[b] = p
    samples  = window_with_powers(window)
    result   = sm.strongest_bins(samples, 0, slot_rule)
    expected = sorted(((b, p) for b, p in zip(bins, powers)), key=lambda x: -x[1])[:8]
    assert listed(result) == expected
    for entry, gains in zip(result.entries, result.gains):
        assert gains == samples[entry.delay]


def test_list_insertion_and_ties():
    check_list_ties(sm.insert_slot)
    with pytest.raises(AssertionError):
        check_list_ties(slot_ties_before)


def test_noise_floor():
    check_noise_floor(sm.strongest_bins)
    with pytest.raises(AssertionError):
        check_noise_floor(lambda samples, floor: sm.strongest_bins(samples, floor - 1))


def test_list_fills_and_overflows():
    check_list_overflow(sm.insert_slot)
    with pytest.raises(AssertionError):
        check_list_overflow(slot_never_displace)


def test_power_widths():
    full   = [[(-128, -128)] * sm.NUM_PORTS] * sm.NUM_BINS
    result = sm.strongest_bins(full, 0)
    assert max(max(parts) for parts in result.partial_powers) == 262144 < 1 << sm.PP_W
    assert max(result.powers) == 1048576 < 1 << sm.BP_W
    assert listed(result) == [(b, 1048576) for b in range(8)]


# =============================================================================
# Displacement margin of revision B
# =============================================================================

# Held powers of entries 0 to 7, the last at 200000, spread so that a new bin
# lands at entry 5 to 7, or packed within 7000 so that with a margin it
# lands at entry 0.
MARGIN_SPREAD = [200000 + 40000 * (7 - c) for c in range(8)]
MARGIN_PACKED = [200000 + 1000 * (7 - c) for c in range(8)]
MARGIN_STEPS  = (0, 25000, 50000, 100000)


def rule_margin(entries, power, margin):
    return sm.displaces_last(entries, power, margin)


def rule_ties_displace(entries, power, margin):
    last = entries[-1]
    return not last.valid or power >= last.power + sm.displace_step(last.power, margin)


def rule_margin_on_free_slot(entries, power, margin):
    held = [e for e in entries if e.valid]
    return not held or power > held[-1].power + sm.displace_step(held[-1].power, margin)


def rule_step_of_new_bin(entries, power, margin):
    last = entries[-1]
    return not last.valid or power > last.power + sm.displace_step(power, margin)


def rule_half_step(entries, power, margin):
    last = entries[-1]
    step = last.power >> (sm.MARGIN_SHIFTS[margin] + 1) if margin else 0
    return not last.valid or power > last.power + step


def rule_zero_as_eighth(entries, power, margin):
    return sm.displaces_last(entries, power, margin or 1)


def margin_list(rule):
    def list_fn(samples, margin):
        if rule is rule_margin:
            return sm.strongest_bins(samples, 0, margin=margin)

        def slot_rule(entries, power):
            slot = sm.insert_slot(entries, power)
            return slot if slot is not None and rule(entries, power, margin) else None
        return sm.strongest_bins(samples, 0, slot_rule)
    return list_fn


def check_margin_outcome(list_fn, held, margin, power, enters):
    new      = len(held)
    result   = list_fn(window_with_powers(held + [power]), margin)
    expected = sorted(list(enumerate(held)) + ([(new, power)] if enters else []),
                      key=lambda entry: -entry[1])[:8]
    slot     = [delay for delay, _ in expected].index(new) if enters else 0
    assert listed(result) == expected, (margin, power)
    assert result.decisions[new] == (enters, slot), (margin, power)


def check_margin_edges(list_fn):
    for margin, step in enumerate(MARGIN_STEPS):
        for held in (MARGIN_SPREAD, MARGIN_PACKED):
            bar = held[-1] + step
            assert sm.displace_step(held[-1], margin) == step
            for offset in (-1, 0, 1):
                check_margin_outcome(list_fn, held, margin, bar + offset, offset > 0)


def check_margin_free_slot(list_fn):
    held = MARGIN_SPREAD[:7]
    for margin in range(4):
        bar = held[-1] + sm.displace_step(held[-1], margin)
        for power in (1, held[-1] - 1, held[-1], bar, bar + 1):
            check_margin_outcome(list_fn, held, margin, power, True)


@pytest.mark.parametrize("rule", [rule_margin, rule_ties_displace, rule_margin_on_free_slot,
                                  rule_step_of_new_bin, rule_half_step])
def test_margin_edges(rule):
    if rule is rule_margin:
        check_margin_edges(margin_list(rule))
    else:
        with pytest.raises(AssertionError):
            check_margin_edges(margin_list(rule))


@pytest.mark.parametrize("rule", [rule_margin, rule_margin_on_free_slot])
def test_margin_free_slot(rule):
    if rule is rule_margin:
        check_margin_free_slot(margin_list(rule))
    else:
        with pytest.raises(AssertionError):
            check_margin_free_slot(margin_list(rule))


def check_margin_zero(list_fn):
    rng = random.Random(11)
    for _ in range(20):
        powers = [rng.choice((0, 5000, 5001, 90000, 90001, 90002)) for _ in range(40)]
        samples = window_with_powers(powers)
        base = sm.strongest_bins(samples, 0)
        assert list_fn(samples, 0) == base
        assert listed(base) == sorted(((b, p) for b, p in enumerate(powers) if p),
                                      key=lambda entry: -entry[1])[:8]


def test_margin_zero_is_base():
    check_margin_zero(margin_list(rule_margin))
    with pytest.raises(AssertionError):
        check_margin_zero(margin_list(rule_zero_as_eighth))


def test_margin_register():
    base, rev_b = sm.SrsModel(), sm.SrsModel("B")
    for model in (base, rev_b):
        assert model.read_register(sm.REG_TRK_CTRL) == 1
        model.write_register(sm.REG_TRK_CTRL, 0xFFFFFFFD)
    assert base.read_register(sm.REG_TRK_CTRL) == 1 and base.margin == 0
    assert rev_b.read_register(sm.REG_TRK_CTRL) == 0x31 and rev_b.margin == 3

    rev_b.write_register(sm.REG_TRK_CTRL, 0x21)
    assert rev_b.read_register(sm.REG_TRK_CTRL) == 0x21 and rev_b.margin == 2
    rev_b.write_register(sm.REG_TRK_CTRL, 0x13)
    assert rev_b.read_register(sm.REG_TRK_CTRL) == 0x11 and not any(rev_b.user_valid)
    rev_b.reset()
    assert rev_b.read_register(sm.REG_TRK_CTRL) == 1 and rev_b.margin == 0
    with pytest.raises(ValueError):
        sm.SrsModel("C")


def test_margin_reaches_the_merge():
    held = MARGIN_SPREAD
    for margin, step in enumerate(MARGIN_STEPS):
        for offset in (0, 1):
            base, rev_b = sm.SrsModel(), sm.SrsModel("B")
            for model in (base, rev_b):
                model.write_register(sm.REG_TRK_CTRL, 1 | margin << 4)
                model.feed(window_beats(margin, 0, window_with_powers(held + [held[-1] + step + offset])))
            # the base ignores MARGIN and keeps the bin once it beats the last entry
            delays = {tap.delay for tap in rev_b.tracked(margin) if tap.valid}
            assert (8 in delays) == (offset > 0) and (7 in delays) == (offset == 0)
            delays = {tap.delay for tap in base.tracked(margin) if tap.valid}
            assert (8 in delays) == (step + offset > 0)


# =============================================================================
# Merge
# =============================================================================

Tap   = sm.Tap
Entry = sm.Entry

MERGE_CASES = [
    # match, age, clear at MAX_AGE, allocate strongest first, drop the rest
    (
        [Tap(True, 2, 10, 1000), Tap(True, 3, 20, 500), Tap(), Tap(True, 0, 30, 300),
         Tap(True, 1, 40, 900), Tap(), Tap(), Tap()],
        [Entry(True, 50, 2000), Entry(True, 10, 1500), Entry(True, 60, 800),
         Entry(True, 40, 700), Entry(True, 70, 600), Entry(True, 80, 400),
         Entry(True, 90, 300), Entry(True, 95, 200)],
        1, 3,
        [Tap(True, 0, 10, 1250), Tap(True, 0, 50, 2000), Tap(True, 0, 60, 800),
         Tap(True, 1, 30, 300), Tap(True, 0, 40, 800), Tap(True, 0, 70, 600),
         Tap(True, 0, 80, 400), Tap(True, 0, 90, 300)],
        [sm.OP_SMOOTH, sm.OP_LOAD, sm.OP_LOAD, sm.OP_KEEP,
         sm.OP_SMOOTH, sm.OP_LOAD, sm.OP_LOAD, sm.OP_LOAD],
        [1, 0, 2, 0, 3, 4, 5, 6],
    ),
    # empty tracked list, two candidates, free slots cleared
    (
        [Tap()] * 8,
        [Entry(True, 7, 300), Entry(True, 9, 200)] + [Entry()] * 6,
        2, 3,
        [Tap(True, 0, 7, 300), Tap(True, 0, 9, 200)] + [Tap()] * 6,
        [sm.OP_LOAD, sm.OP_LOAD] + [sm.OP_CLEAR] * 6,
        [0, 1, 0, 0, 0, 0, 0, 0],
    ),
    # MAX_AGE 7 clears at age 8 without wrapping, MAX_AGE 0 keeps nothing unmatched
    (
        [Tap(True, 7, 5, 100), Tap(True, 6, 6, 100)] + [Tap()] * 6,
        [Entry()] * 8,
        0, 7,
        [Tap(), Tap(True, 7, 6, 100)] + [Tap()] * 6,
        [sm.OP_CLEAR, sm.OP_KEEP] + [sm.OP_CLEAR] * 6,
        [0] * 8,
    ),
    (
        [Tap(True, 0, 5, 100), Tap(True, 0, 6, 100)] + [Tap()] * 6,
        [Entry(True, 6, 164)] + [Entry()] * 7,
        3, 0,
        [Tap(), Tap(True, 0, 6, 108)] + [Tap()] * 6,
        [sm.OP_CLEAR, sm.OP_SMOOTH] + [sm.OP_CLEAR] * 6,
        [0] * 8,
    ),
]


def merge_age_inclusive(tracked, entries, shift, max_age):
    return sm.merge_taps(tracked, entries, shift, max_age - 1 if max_age else 0)


def merge_age_wraps(tracked, entries, shift, max_age):
    wrapped = [Tap(t.valid, t.age if t.age < 7 else -1, t.delay, t.power) for t in tracked]
    return sm.merge_taps(wrapped, entries, shift, max_age)


def merge_only_free_before(tracked, entries, shift, max_age):
    taps, ops, cand = sm.merge_taps(tracked, entries, shift, max_age)
    for i, (old, op) in enumerate(zip(tracked, ops)):
        if op == sm.OP_LOAD and old.valid:
            taps[i], ops[i], cand[i] = Tap(), sm.OP_CLEAR, 0
    return taps, ops, cand


def merge_weakest_first(tracked, entries, shift, max_age):
    valid = [c for c in range(8) if entries[c].valid]
    order = valid[::-1] + [c for c in range(8) if not entries[c].valid]
    taps, ops, cand = sm.merge_taps(tracked, [entries[c] for c in order], shift, max_age)
    return taps, ops, [order[c] for c in cand]


def check_merge(merge_fn):
    for tracked, entries, shift, max_age, taps, ops, cand in MERGE_CASES:
        result = merge_fn(tracked, entries, shift, max_age)
        assert result == (taps, ops, cand), result


@pytest.mark.parametrize("mutant", [None, merge_age_inclusive, merge_age_wraps,
                                    merge_only_free_before, merge_weakest_first])
def test_merge_match_age_clear_allocate(mutant):
    if mutant is None:
        check_merge(sm.merge_taps)
    else:
        with pytest.raises(AssertionError):
            check_merge(mutant)


def test_merge_codes():
    result = sm.MergeResult(0, [], [], [1, 2, 3, 0, 0, 0, 0, 3], [7, 6, 0, 0, 0, 0, 0, 5], None)
    assert result.mg_op == 0xC039
    assert result.mg_cand == 5 << 21 | 6 << 3 | 7
    assert sm.Tap.from_word(Tap(True, 5, 99, 123456).word()) == Tap(True, 5, 99, 123456)
    assert Tap(True, 5, 99, 123456).word() == 1 << 31 | 5 << 28 | 99 << 21 | 123456


def test_merge_gains_follow_ops():
    model   = sm.SrsModel()
    first   = window_with_powers([0, 400, 0, 900])
    second  = window_with_powers([0, 0, 0, 100, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 225])
    model.feed(window_beats(9, 0, first))
    assert model.tracked(9)[:3] == [Tap(True, 0, 3, 900), Tap(True, 0, 1, 400), Tap()]
    assert model.gains[9][0] == first[3] and model.gains[9][2] == [(0, 0)] * 32

    merges, _ = model.feed(window_beats(9, 1, second))
    assert merges[0].ops == [sm.OP_SMOOTH, sm.OP_KEEP, sm.OP_LOAD] + [sm.OP_CLEAR] * 5
    expected = [(sm.smooth(a, c, 1), sm.smooth(b, d, 1))
                for (a, b), (c, d) in zip(first[3], second[3])]
    assert model.gains[9][0] == expected
    assert model.gains[9][1] == first[1]
    assert model.gains[9][2] == second[19]
    assert model.tracked(9)[:3] == [Tap(True, 0, 3, 500), Tap(True, 1, 1, 400),
                                    Tap(True, 0, 19, 225)]

    # bank word layout of slice 1, tap 2, ports 12 to 15
    assert model.gain_word(1, 9, 5) == sm.pack_ports(second[19][12:16])
    assert sm.word_location(9, 5) == (1, 37)


def test_merge_enable_and_user_clear():
    model = sm.SrsModel()
    model.write_register(sm.REG_TRK_CTRL, 0)
    merges, _ = model.feed(window_beats(4, 0))
    assert merges == [None] and not model.user_valid[4]
    assert model.read_register(sm.REG_WINDOW_COUNT) == 1

    model.write_register(sm.REG_TRK_CTRL, 1)
    model.feed(window_beats(4, 1))
    assert model.read_register(sm.REG_USER_VALID0) == 1 << 4
    assert model.vector(4, 3) != (0, [(0, 0)] * 32)

    model.write_register(sm.REG_TRK_CTRL, 3)
    assert model.read_register(sm.REG_TRK_CTRL) == 1
    assert model.read_register(sm.REG_USER_VALID0) == 0
    assert model.vector(4, 3) == (0, [(0, 0)] * 32)
    merges, _ = model.feed(window_beats(4, 2, window_with_powers([0, 50])))
    assert merges[0].ops == [sm.OP_LOAD] + [sm.OP_CLEAR] * 7


def test_registers():
    model = sm.SrsModel()
    assert [model.read_register(a) for a in (0x000, 0x004, 0x100, 0x104, 0x108, 0x10C)] == \
        [0x53525301, 0x404, 0, 1, 3, 1]
    model.write_register(sm.REG_NOISE_FLOOR, 0xFFFFFFFF)
    model.write_register(sm.REG_SMOOTH + 2, 0xFF)
    model.write_register(sm.REG_MAX_AGE, 0xFF)
    model.write_register(sm.REG_ID, 0)
    assert model.read_register(sm.REG_NOISE_FLOOR) == 0x1FFFFF
    assert model.read_register(sm.REG_SMOOTH) == 3
    assert model.read_register(sm.REG_MAX_AGE) == 7
    assert model.read_register(sm.REG_ID) == sm.ID_VALUE
    assert model.read_register(0x200) == 0


# =============================================================================
# Smoothing
# =============================================================================


def smooth_truncating(value, target, shift):
    return value + ((target - value) >> shift)


def check_smoothing(smooth_fn):
    assert smooth_fn(0, 3, 1) == 2 and smooth_fn(0, -3, 1) == -1 and smooth_fn(5, -9, 0) == -9
    for shift in range(1, 4):
        for start, target in ((0, 100), (0, -100), (127, -50), (-128, 127), (0, 1000000)):
            value = start
            for _ in range(200):
                value = smooth_fn(value, target, shift)
            assert abs(value - target) <= 1 << (shift - 1), (shift, start, target, value)


def test_smoothing_rounding():
    check_smoothing(sm.smooth)
    with pytest.raises(AssertionError):
        check_smoothing(smooth_truncating)


def test_smoothing_stays_in_range():
    for shift in range(4):
        for x in range(-128, 128):
            for t in range(-128, 128):
                assert min(x, t) <= sm.smooth(x, t, shift) <= max(x, t)


# =============================================================================
# Twiddles and reconstruction
# =============================================================================


def twiddle_formula(m):
    angle = 2 * math.pi * m / 128
    return math.floor(511 * math.cos(angle) + 0.5), -math.floor(511 * math.sin(angle) + 0.5)


def twiddle_bad_quadrant(m):
    twr, twi = sm.twiddle(m)
    return (twr, -twi) if m // 32 == 1 else (twr, twi)


def check_twiddles(twiddle_fn):
    assert list(sm.QUARTER_WAVE) == [twiddle_formula(m)[0] for m in range(33)]
    for m in range(128):
        twr, twi = twiddle_fn(m)
        assert (twr, twi) == twiddle_formula(m), m
        assert -512 <= twr < 512 and -512 <= twi < 512


def test_twiddle_table():
    check_twiddles(sm.twiddle)
    with pytest.raises(AssertionError):
        check_twiddles(twiddle_bad_quadrant)


def reconstruct_conjugate(taps, gains, subband):
    return sm.reconstruct(taps, gains, -subband)


def reconstruct_sum_index(taps, gains, subband):
    return sm.reconstruct([Tap(t.valid, t.age, (t.delay + subband) % 128, t.power) if t.valid else t
                           for t in taps], gains, 1)


def check_one_tap(reconstruct_fn):
    rng   = random.Random(5)
    gains = [[(rng.randint(-128, 127), rng.randint(-128, 127)) for _ in range(32)]
             for _ in range(8)]
    stale = [Tap(False, 0, 17, 0)] * 7

    for subband in range(128):
        values = reconstruct_fn([Tap(True, 0, 0, 1)] + stale, gains, subband)
        assert values == [(511 * i, 511 * q) for i, q in gains[0]]

    for delay, subband in ((3, 1), (5, 77), (127, 127), (64, 3)):
        twr, twi = twiddle_formula(subband * delay % 128)
        values   = reconstruct_fn([Tap(True, 0, delay, 1)] + stale, gains, subband)
        assert values == [(i * twr - q * twi, i * twi + q * twr) for i, q in gains[0]]


@pytest.mark.parametrize("mutant", [None, reconstruct_conjugate, reconstruct_sum_index])
def test_reconstruction_one_tap(mutant):
    if mutant is None:
        check_one_tap(sm.reconstruct)
    else:
        with pytest.raises(AssertionError):
            check_one_tap(mutant)


def test_reconstruction_worst_case_fits():
    taps   = [Tap(True, 0, 1, 1)] * 8
    gains  = [[(-128, -128)] * 32] * 8
    values = sm.reconstruct(taps, gains, 16)
    assert values[0] == (-8 * 2 * 128 * 361, 0)
    assert sm.normalize(values)[0] == 9


# =============================================================================
# Normalization
# =============================================================================

NORMALIZE_CASES = [
    ([2047, 0],                 0, [2047, 0]),
    ([-2048, 5],                0, [-2048, 5]),
    ([2048, 1],                 1, [1024, 0]),
    ([-2049, -1],               1, [-1025, -1]),
    ([0, 0],                    0, [0, 0]),
    ([(1 << 21) - 1, -3],      10, [2047, -1]),
    ([-(1 << 21), 3],          10, [-2048, 0]),
    ([4095, -4096],             1, [2047, -2048]),
]


def normalize_toward_zero(pairs):
    e, _ = sm.normalize(pairs)
    return e, [(int(i / 2 ** e), int(q / 2 ** e)) for i, q in pairs]


def normalize_by_abs(pairs):
    flat = [abs(v) for pair in pairs for v in pair]
    e    = next(e for e in range(11) if all(v >> e <= 2047 for v in flat))
    return e, [(i >> e, q >> e) for i, q in pairs]


def check_normalize(normalize_fn):
    for values, e, outputs in NORMALIZE_CASES:
        pairs = [tuple(values)] + [(0, 0)] * 31
        assert normalize_fn(pairs) == (e, [tuple(outputs)] + [(0, 0)] * 31), values
        mag = sm.magnitude(values)
        assert e == max(0, mag.bit_length() - 11)


@pytest.mark.parametrize("mutant", [None, normalize_toward_zero, normalize_by_abs])
def test_normalization_edges(mutant):
    if mutant is None:
        check_normalize(sm.normalize)
    else:
        with pytest.raises(AssertionError):
            check_normalize(mutant)


# =============================================================================
# Queries and output beats
# =============================================================================


def check_query(decode):
    query = decode(sm.Query(7, 120, 5, 3).word(reserved=31))
    assert (query.user, query.first, query.count, query.stride) == (7, 120, 5, 3)
    assert query.subbands() == [120, 123, 126, 1, 4]
    assert decode(0x07F << 13).count == 128
    assert decode(0x7F << 20 | 2 << 6 | 2 << 13).subbands() == [2, 1, 0]


def test_query_word():
    check_query(sm.Query.decode)
    with pytest.raises(AssertionError):
        check_query(lambda word: sm.Query(word & 0x3F, word >> 6 & 0x7F, word >> 13 & 0x7F,
                                          word >> 20 & 0x7F))


def check_beats(beats_fn):
    samples = [(p, -p - 1) for p in range(32)]
    beats   = beats_fn(13, 100, 6, samples, True)
    assert [b.tlast for b in beats] == [False, False, False, True]
    assert all(b.tuser == 6 | 13 << 4 | 100 << 10 for b in beats)
    assert beats[2].tdata >> (24 * 3) & 0xFFFFFF == (0xFFF - 19) << 12 | 19
    assert beats[3].line() == f"{1 << 209 | beats[3].tuser << 192 | beats[3].tdata:053x}"
    assert len(beats[0].line()) == 53


def test_output_beats():
    check_beats(sm.vector_beats)
    with pytest.raises(AssertionError):
        check_beats(lambda u, s, e, samples, last:
                    sm.vector_beats(u, s, e, [(q, i) for i, q in samples], last))


def test_query_of_unseen_user():
    model = sm.SrsModel()
    beats = model.query(sm.Query(33, 126, 3, 2).word())
    assert len(beats) == 12 and all(b.tdata == 0 for b in beats)
    assert [b.tuser >> 10 for b in beats[::4]] == [126, 0, 2]
    assert all(b.tuser & 0xF == 0 and b.tuser >> 4 & 0x3F == 33 for b in beats)


# =============================================================================
# Ingest
# =============================================================================


class IngestNoE5(sm.Ingest):
    def _classes(self, entries):
        return tuple(c for c in super()._classes(entries) if c != "E5")


class IngestTakesOneMore(sm.Ingest):
    """tready falls one edge late at the error edge, and the history never sees the beat taken."""

    def _error_edge(self, entries):
        super()._error_edge(entries)
        for queue in self.queues:
            if queue and queue[0] is not None:
                queue.popleft()


class IngestHistoryFromDrain(sm.Ingest):
    """The beats of the error edge are left out of the history."""

    def _error_edge(self, entries):
        super()._error_edge(entries)
        self.history = [[] for _ in range(sm.NUM_SLICES)]


class IngestResumeAtOnce(sm.Ingest):
    """RUN resumes as soon as every position is known."""

    def _compare(self):
        self._resume()


class IngestOneBeatRun(sm.Ingest):
    run_beats = 1


class IngestTwoBeatRun(sm.Ingest):
    run_beats = 2


class IngestNoSBound(sm.Ingest):
    """A tlast 3 to 5 beats back counts also where it lies before the last beat of number c."""

    def start_distance(self, k):
        history = self.history[k]
        return next((d for d in self.tlast_back if d < len(history) and history[-1 - d].tlast), 3)


class IngestFarthestTlast(sm.Ingest):
    tlast_back = (5, 4, 3)


class IngestTlastOnly(sm.Ingest):
    """Positions come from way (a) alone."""

    def _frame(self, k, beat):
        self.history[k].append(beat)
        if self.current[k] is None and self.run_length(k) == self.run_beats:
            self.current[k] = beat.number


class IngestWayAPlusTwo(sm.Ingest):
    """Way (a) also takes a beat of number c+2 for bin 0."""

    def starts_at_port(self, k, beat):
        history = self.history[k]
        return (not self.tlast_off and self.current[k] is not None and bool(history)
                and history[-1].tlast and (beat.number - self.current[k]) % 4 in (1, 2))


class IngestHoldsWhenFramed(sm.Ingest):
    """A stream that has its position holds while the others frame."""

    def _take_round(self, streams):
        if self.mode == sm.FRAME:
            streams = [k for k in streams if self.positions[k] is None]
        super()._take_round(streams)


class IngestOwnPace(sm.Ingest):
    """Each stream frames as far as its own source has offered beats."""

    def look(self, streams):
        return [k for k in streams if self._presents(k)]


class IngestNoRoundUp(sm.Ingest):
    @staticmethod
    def target_of(positions):
        return (positions[0] + max(sm.signed(p - positions[0], 9) for p in positions)) % sm.POSITIONS


class IngestStreamZeroTarget(sm.Ingest):
    @staticmethod
    def target_of(positions):
        return sm.target_position(positions[:1])


class IngestNoWrap(sm.Ingest):
    """The stream furthest ahead is the one with the largest position, read without the wrap."""

    @staticmethod
    def target_of(positions):
        return sm.target_position([max(positions)])


class IngestCountsRealign(sm.Ingest):
    """A target set counts as an error."""

    def _compare(self):
        super()._compare()
        if self.mode == sm.ALIGN:
            self.errors.append(sm.BinError(("E3",), 0, 0))


def windows_of(users_numbers, seed=1):
    return [window_beats(u, n, seed=seed + k) for k, (u, n) in enumerate(users_numbers)]


def edit(window, stream, index, **changes):
    beat = window[stream][index]
    window[stream][index] = sm.Beat(changes.get("tdata", beat.tdata),
                                    changes.get("tuser", beat.tuser),
                                    changes.get("tlast", beat.tlast))


def ingest_scenarios():
    scenarios = {}

    # clean windows with idle cycles between and inside
    w = windows_of([(1, 0), (2, 1)])
    for stream in w[1]:
        stream.insert(40, None)
    scenarios["clean"] = (join(w[0], [[None] * 3] * 4, w[1]), [1, 2], [])

    # E1: one stream idle while the others move, so it frames a beat behind
    # them and the next window is lost
    w = windows_of([(1, 0), (2, 1), (3, 2)])
    w[0][2].insert(30, None)
    scenarios["E1"] = (join(*w), [3], [("E1",)])

    # E2: tuser differs on one stream
    w = windows_of([(1, 0), (2, 1)])
    edit(w[0], 3, 5, tuser=1 << 6 | 1)
    scenarios["E2"] = (join(*w), [2], [("E2", "E5")])

    # E3 and E4: one stream has tlast early
    w = windows_of([(1, 0), (2, 1)])
    edit(w[0], 1, 50, tlast=True)
    scenarios["E3"] = (join(*w), [2], [("E3", "E4")])

    # E4: all streams end early, then bin 127 without tlast, which the
    # framing drains
    w = windows_of([(1, 0), (2, 1), (3, 2)])
    for k in range(4):
        w[0][k] = w[0][k][:100]
        edit(w[0], k, 99, tlast=True)
        w[1][k] += w[1][k][:2]
        edit(w[1], k, 127, tlast=False)
        edit(w[1], k, 129, tlast=True)
    scenarios["E4"] = (join(*w), [3], [("E4",)])

    # E5: tuser changes on all streams mid-window
    w = windows_of([(1, 0), (2, 1)])
    for k in range(4):
        edit(w[0], k, 64, tuser=9)
    scenarios["E5"] = (join(*w), [2], [("E5",)])

    # lost tlast: c comes from the next window, whose tlast ends the framing
    w = windows_of([(1, 0), (2, 1), (3, 2), (4, 3)])
    edit(w[0], 2, 127, tlast=False)
    scenarios["lost tlast"] = (join(*w), [3, 4], [("E3", "E4")])

    # lost tlast across the wrap of the window number
    w = windows_of([(1, 2), (2, 3), (3, 0), (4, 1)])
    edit(w[0], 2, 127, tlast=False)
    scenarios["lost tlast wrap"] = (join(*w), [3, 4], [("E3", "E4")])

    # three lost tlasts in a row: stream 2 finds bin 3 of the third window by
    # its numbers, and all four drain to the end of it
    w = windows_of([(1, 0), (2, 1), (3, 2), (4, 3), (5, 0), (6, 1)])
    for window in w[:3]:
        edit(window, 2, 127, tlast=False)
    scenarios["three lost tlasts"] = (join(*w), [4, 5, 6], [("E3", "E4")])

    # lost beat: stream 1 ends a beat early and frames a beat ahead, so the
    # next window is lost as well
    w = windows_of([(1, 0), (2, 1), (3, 2), (4, 3), (5, 0)])
    del w[0][1][60]
    scenarios["lost beat"] = (join(*w), [4, 5], [("E3", "E4")])

    # stream 2 a window ahead from the start, across the wrap: the positions
    # found at the tlast differ and are dropped, and those found three beats
    # later put the target at window 4
    w = windows_of([(1, 2), (2, 3), (3, 0), (4, 1)])
    streams = join(*w)
    streams[2] = join(*w[1:])[2]
    scenarios["window ahead wrap"] = (streams, [4], [("E2",)])

    # start in the middle of a window, as after reset: the error on its tlast
    # leaves c unknown until the next window has begun
    w = windows_of([(1, 0), (2, 1), (3, 2)])
    scenarios["mid-window"] = (join([s[40:] for s in w[0]], w[1], w[2]), [3], [("E4",)])

    return scenarios


def check_ingest(ingest_cls):
    for name, (streams, users, classes) in ingest_scenarios().items():
        ingest = ingest_cls()
        windows, errors = ingest.feed(streams)
        assert [w.user for w in windows] == users, name
        assert [e.classes for e in errors] == classes, name
        assert ingest.mode == sm.RUN, name


INGEST_MUTANTS = [IngestNoE5, IngestResumeAtOnce, IngestOneBeatRun, IngestTwoBeatRun,
                  IngestTlastOnly, IngestHoldsWhenFramed, IngestNoRoundUp,
                  IngestStreamZeroTarget, IngestNoWrap]


@pytest.mark.parametrize("mutant", [None] + INGEST_MUTANTS)
def test_ingest_errors_and_recovery(mutant):
    if mutant is None:
        check_ingest(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_ingest(mutant)


def rebuilt(window):
    samples = window.samples
    return [[sm.pack_ports(ports[8 * k:8 * k + 8]) for ports in samples] for k in range(4)]


def check_window_content(ingest_cls):
    # clean window
    streams = window_beats(12, 2, seed=8)
    windows, _ = ingest_cls().feed(streams)
    assert rebuilt(windows[0]) == [[beat.tdata for beat in stream] for stream in streams]
    assert (windows[0].user, windows[0].number) == (12, 2)

    # after a restart, bin 0 is the beats presented at the target
    streams, _, _ = ingest_scenarios()["lost beat"]
    windows, _ = ingest_cls().feed(streams)
    expected = windows_of([(1, 0), (2, 1), (3, 2), (4, 3), (5, 0)])[3]
    assert len(windows) == 2
    assert rebuilt(windows[0]) == [[beat.tdata for beat in stream] for stream in expected]


@pytest.mark.parametrize("mutant", [None, IngestResumeAtOnce])
def test_ingest_window_content(mutant):
    if mutant is None:
        check_window_content(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_window_content(mutant)


def check_drain_through_early_tlast(ingest_cls):
    # stream 1 ends early at bin 50; all streams offer bin 51 next
    w = windows_of([(1, 0), (2, 1), (3, 2), (4, 3), (5, 0)])
    edit(w[0], 1, 50, tlast=True)
    ingest = ingest_cls()
    _, errors = ingest.feed([stream[:52] for stream in w[0]])
    assert [e.classes for e in errors] == [("E3", "E4")]
    assert [(e.bin, e.tuser) for e in errors] == [(50, 1)]
    assert ingest.mode == sm.FRAME and ingest.tready == [False] * 4
    assert ingest.rounds == 1 and [len(h) for h in ingest.history] == [2] * 4
    assert not any(ingest.queues)

    # bin 51 has the number of the window, so the tlast gives no position
    ingest.feed([stream[52:] for stream in w[0]])
    assert ingest.rounds == 77 and ingest.current == [0] * 4
    assert ingest.positions == [None] * 4

    # all find bin 0 of the next window and restart together
    windows, errors = ingest.feed(w[1])
    assert [x.user for x in windows] == [2] and errors == []
    assert ingest.targets == [] and ingest.resumes == [(0, 77)]
    assert ingest.tready == [True] * 4

    # An error on bin 127 leaves c unknown until the next window has begun,
    # so that window is lost as well.
    edit(w[2], 3, 127, tuser=w[2][3][127].tuser ^ 1)
    windows, errors = ingest.feed(join(w[2], w[3], w[4]))
    assert [(e.classes, e.bin) for e in errors] == [(("E2", "E5"), 127)]
    assert [x.user for x in windows] == [5] and ingest.targets == []
    assert ingest.resumes[1:] == [(1, 128)]


@pytest.mark.parametrize("mutant", [None, IngestTakesOneMore, IngestHistoryFromDrain])
def test_ingest_drain_through_early_tlast(mutant):
    if mutant is None:
        check_drain_through_early_tlast(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_drain_through_early_tlast(mutant)


def check_counters(ingest_cls):
    model = sm.SrsModel()
    model.ingest = ingest_cls()
    streams, _, _ = ingest_scenarios()["window ahead wrap"]
    model.feed(streams)
    assert model.ingest.realigns == [(0, 1, 2, 3)]
    assert model.read_register(sm.REG_STATUS) == 1
    assert model.read_register(sm.REG_ERROR_COUNT) == 1
    assert model.read_register(sm.REG_WINDOW_COUNT) == 1
    model.write_register(sm.REG_STATUS, 0)
    assert model.read_register(sm.REG_STATUS) == 1
    model.write_register(sm.REG_STATUS, 1)
    assert model.read_register(sm.REG_STATUS) == 0

    # two errored windows count twice
    w = windows_of([(1, 0), (2, 1), (3, 2), (4, 3)])
    for window in (w[0], w[2]):
        edit(window, 2, 5, tuser=window[2][5].tuser ^ 1)
    model.feed(join(*w))
    assert model.read_register(sm.REG_ERROR_COUNT) == 3
    assert model.read_register(sm.REG_WINDOW_COUNT) == 3


@pytest.mark.parametrize("mutant", [None, IngestCountsRealign])
def test_ingest_counters_and_status(mutant):
    if mutant is None:
        check_counters(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_counters(mutant)


def check_holds_across_calls(ingest_cls):
    w = windows_of([(1, 0), (2, 1)])
    edit(w[0], 0, 20, tlast=True)
    ingest = ingest_cls()
    ingest.feed(join(w[0]))
    assert ingest.mode == sm.FRAME
    assert ingest.tready == [False] * 4
    assert ingest.rounds == 107 and not any(ingest.queues)
    assert ingest.current == [0] * 4 and ingest.positions == [None] * 4
    windows, _ = ingest.feed(join(w[1]))
    assert [x.user for x in windows] == [2]


@pytest.mark.parametrize("mutant", [None, IngestTakesOneMore])
def test_ingest_holds_across_calls(mutant):
    if mutant is None:
        check_holds_across_calls(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_holds_across_calls(mutant)


def check_history(ingest_cls):
    # stream 2 idle at the error edge, so its history starts empty
    w = windows_of([(1, 0), (2, 1), (3, 2), (4, 3), (5, 0)])
    w[0][2].insert(30, None)
    ingest = ingest_cls()
    ingest.feed([stream[:31] for stream in w[0]])
    assert [len(h) for h in ingest.history] == [1, 1, 0, 1]

    # The look waits for stream 2, which then takes bin 30 while the others
    # take bin 31. All four wait in lockstep with stream 2's bin 127 still
    # to take.
    ingest.feed([stream[31:] for stream in w[0]])
    assert ingest.rounds == 97 and [len(h) for h in ingest.history] == [98, 98, 97, 98]
    assert ingest.current == [0] * 4 and ingest.positions == [None] * 4

    # stream 2 finds bin 0 of the next window a round after the others; the
    # compare drops these positions, and three beats later they come again
    windows, _ = ingest.feed(w[1])
    assert windows == [] and ingest.targets == [((132, 132, 131, 132), 256)]
    windows, _ = ingest.feed(join(w[2], w[3]))
    assert [x.user for x in windows] == [3, 4]

    # a new error edge starts the history again
    edit(w[4], 0, 9, tlast=True)
    ingest.feed([stream[:10] for stream in w[4]])
    assert [len(h) for h in ingest.history] == [1] * 4 and ingest.current == [None] * 4

    # A tlast followed by a beat of number c gives no position, however
    # often. Stream 0 keeps its tlast on bin 127 and the window is sent nine
    # times.
    for k in range(1, 4):
        for b in range(10, 128):
            edit(w[4], k, b, tlast=False)
    ingest.feed([stream[10:] * 9 for stream in w[4]])
    assert ingest.rounds == 9 * 118
    assert ingest.current == [0] * 4 and ingest.positions == [None] * 4


@pytest.mark.parametrize("mutant", [None, IngestHistoryFromDrain, IngestOwnPace,
                                    IngestHoldsWhenFramed])
def test_ingest_history(mutant):
    if mutant is None:
        check_history(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_history(mutant)


# =============================================================================
# Ingest: framing and target
# =============================================================================

TARGETS = [
    # positions of streams 0 to 3, target
    ((0, 0, 0, 0),          0),
    ((5, 5, 5, 5),          128),
    ((127, 128, 127, 127),  128),
    ((130, 0, 0, 0),        256),
    ((0, 130, 0, 0),        256),
    ((384, 384, 0, 384),    0),
    ((500, 10, 500, 500),   128),
    ((10, 500, 10, 10),     128),
    ((511, 511, 511, 511),  0),
    ((0, 255, 0, 0),        256),
    ((0, 256, 0, 0),        0),
    ((256, 0, 256, 256),    256),
    ((100, 300, 200, 50),   384),
    ((450, 100, 300, 500),  128),
]


def check_target(ingest_cls):
    for positions, target in TARGETS:
        assert ingest_cls.target_of(positions) == target, positions


@pytest.mark.parametrize("mutant", [None, IngestNoRoundUp, IngestStreamZeroTarget, IngestNoWrap])
def test_ingest_target(mutant):
    if mutant is None:
        check_target(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_target(mutant)


def spec_beats(spec):
    """Beats of user 9 from tokens such as "1*20" (20 beats of number 1) or "1t" (one with tlast)."""
    beats = []
    for token in spec.split():
        head, _, count = token.partition("*")
        number, tlast = int(head[0]), head.endswith("t")
        beats += [sm.Beat(len(beats) + n, number << 6 | 9, tlast) for n in range(int(count or 1))]
    return beats


def framed(ingest_cls, spec):
    """s_bin1 presents the beats of spec from an error edge on bin 0 of a window of
    number 1. Its c and position once all of them are taken."""
    w = numbered_windows(CASE_USERS[0], 0, 2)
    edit(w[1], 3, 0, tuser=w[1][3][0].tuser ^ 1)
    streams = join(*w)
    beats   = spec_beats(spec) if isinstance(spec, str) else spec
    streams[1] = streams[1][:sm.NUM_BINS] + beats
    ingest = ingest_cls()
    ingest.feed(streams, stop=(0, len(beats) - 1))
    assert ingest.rounds == len(beats) - 1
    position = ingest.positions[1]
    return ingest.current[1], None if position is None else divmod(position, sm.NUM_BINS)


FRAMING_CASES = {
    # way (a), then a position that counts beats
    "bin 0 after tlast":        ("1*20 1t 2",         1, (2, 1)),
    "counted on":               ("1*20 1t 2*4",       1, (2, 4)),
    "across the wrap":          ("3*20 3t 0*5",       3, (0, 5)),
    "c+2 after tlast":          ("1*20 1t 3",         1, None),
    "c+1 without tlast":        ("1*20 1 2",          1, None),

    # way (b), the tlast 3, 4 or 5 beats back
    "tlast 3 back":             ("1*20 1t 3*3",       1, (3, 3)),
    "tlast 4 back":             ("1*20 1t 0 2*3",     1, (2, 4)),
    "tlast 5 back":             ("1*20 1t 0*2 2*3",   1, (2, 5)),
    "no tlast":                 ("1*20 1 2*3",        1, (2, 3)),
    "nearest tlast":            ("1*20 1t 0t 3*3",    1, (3, 3)),
    "tlast 4 back, s 3":        ("1*20 1t 1 2*3",     1, (2, 3)),
    "tlast 5 back, s 4":        ("1*20 1t 1 0 2*3",   1, (2, 3)),

    # runs of three
    "tlast, same number":       ("1*20 1t 1*3",       1, None),
    "two wrong beats":          ("1*20 2*2 1*5",      1, None),
    "two and two wrong beats":  ("1*20 2*2 1 2*2 1",  1, None),
    "third beat confirms":      ("1*20 2*3",          1, (2, 3)),
    "first run sets c":         ("1*2 2*3",           2, None),
    "c from the edge":          ("1*3 2*3",           1, (2, 3)),
}


def check_framing(ingest_cls, names):
    for name in names:
        spec, current, position = FRAMING_CASES[name]
        assert framed(ingest_cls, spec) == (current, position), name


@pytest.mark.parametrize("mutant, names", [
    (None,                   list(FRAMING_CASES)),
    (IngestWayAPlusTwo,      ["c+2 after tlast"]),
    (IngestTlastOnly,        ["tlast 4 back"]),
    (IngestOneBeatRun,       ["two wrong beats"]),
    (IngestTwoBeatRun,       ["two wrong beats"]),
    (IngestTwoBeatRun,       ["first run sets c"]),
    (IngestNoSBound,         ["tlast 4 back, s 3"]),
    (IngestNoSBound,         ["tlast 5 back, s 4"]),
    (IngestFarthestTlast,    ["nearest tlast"]),
    (IngestHistoryFromDrain, ["c from the edge"]),
])
def test_ingest_framing(mutant, names):
    if mutant is None:
        check_framing(sm.Ingest, names)
    else:
        with pytest.raises(AssertionError):
            check_framing(mutant, names)


TLAST_DISTANCES = {
    # beats after the tlast, position once they are taken, beats taken until it is known
    ("a", 3): ("2*3",       (2, 3), 1),
    ("a", 4): ("2*4",       (2, 4), 1),
    ("a", 5): ("2*5",       (2, 5), 1),
    ("b", 3): ("3*3",       (3, 3), 3),
    ("b", 4): ("0 2*3",     (2, 4), 4),
    ("b", 5): ("0*2 2*3",   (2, 5), 5),
}


@pytest.mark.parametrize("way, distance", list(TLAST_DISTANCES))
def test_ingest_tlast_distance(way, distance):
    # Way (a) reads bin 0 at the tlast. Where bin 0 carries a wrong number, or
    # the number of the window after next, way (b) finds the bin once three
    # beats of the new number are taken.
    tail, position, found = TLAST_DISTANCES[way, distance]
    beats = spec_beats("1*20 1t " + tail)
    assert framed(sm.Ingest, beats) == (1, position)
    assert framed(sm.Ingest, beats[:21 + found])[1] is not None
    assert framed(sm.Ingest, beats[:20 + found])[1] is None


def check_framing_in_lockstep(ingest_cls):
    # s_bin1 has lost bins 40 to 59 of w[1]. It ends w[1] 20 beats early (E3
    # and E4 on bin 107) with c unknown, so the others find bin 0 of w[2]
    # first and go on taking while it frames. The source of s_bin0 is idle
    # for 60 cycles inside w[2], which holds back every stream, so the
    # distance stays 20 beats.
    w = numbered_windows(CASE_USERS[0], 0, 6)
    beats_lost(w[1][1], 40, 20)
    w[2][0][64:64] = [None] * 60
    ingest = ingest_cls()
    windows, errors = ingest.feed(join(*w))
    assert [(e.classes, e.bin) for e in errors] == [(("E3", "E4"), 107)]
    assert ingest.targets == [((367, 387, 367, 367), 0)]
    assert ingest.realigns == [(0, 1, 2, 3)] and ingest.resumes == [(0, 276)]
    check_delivered(windows, [w[0]] + w[4:])


@pytest.mark.parametrize("mutant", [None, IngestHoldsWhenFramed, IngestResumeAtOnce])
def test_ingest_framing_in_lockstep(mutant):
    if mutant is None:
        check_framing_in_lockstep(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_framing_in_lockstep(mutant)


# =============================================================================
# Ingest: recoveries
# =============================================================================

CASE_USERS = [(9,), (9, 20, 33)]


def numbered_windows(users, first_number, count):
    return windows_of([(users[i % len(users)], (first_number + i) % 4) for i in range(count)])


def check_delivered(windows, expected):
    assert [(x.user, x.number) for x in windows] == [(e[0][0].tuser & 0x3F, e[0][0].number)
                                                      for e in expected]
    for window, beats in zip(windows, expected):
        assert rebuilt(window) == [[beat.tdata for beat in stream] for stream in beats]


def check_two_lost_tlasts(ingest_cls, users):
    # windows n-1 to n+8 numbered from 1, no tlast on s_bin1 in n and n+1
    w = numbered_windows(users, 1, 10)
    edit(w[1], 1, 127, tlast=False)
    edit(w[2], 1, 127, tlast=False)
    ingest = ingest_cls()
    windows, errors = ingest.feed(join(*w[:2]))
    assert [(e.classes, e.bin) for e in errors] == [(("E3", "E4"), 127)]
    assert ingest.mode == sm.FRAME and [len(h) for h in ingest.history] == [1] * 4

    # c is found in n+1. s_bin1 has no tlast there either and finds bin 3 of
    # n+2 by its numbers, where the others are by then, so all four drain to
    # n+3 and restart on it with no further error.
    later, errors = ingest.feed(join(*w[2:]))
    assert errors == []
    assert ingest.targets == [((3, 3, 3, 3), 128)] and ingest.realigns == [(0, 1, 2, 3)]
    assert ingest.mode == sm.RUN
    check_delivered(windows + later, [w[0]] + w[4:])


@pytest.mark.parametrize("users", CASE_USERS)
@pytest.mark.parametrize("mutant", [None, IngestTlastOnly, IngestTwoBeatRun])
def test_ingest_two_lost_tlasts(mutant, users):
    if mutant is None:
        check_two_lost_tlasts(sm.Ingest, users)
    else:
        with pytest.raises(AssertionError):
            check_two_lost_tlasts(mutant, users)


def check_wrong_number_on_bin_0(ingest_cls, users):
    # windows m-1 to m+6 numbered from 3, one user bit flipped in m
    w = numbered_windows(users, 3, 8)
    edit(w[1], 1, 40, tuser=w[1][1][40].tuser ^ 1)
    edit(w[2], 3, 0, tuser=3 << 6 | w[2][3][0].tuser & 0x3F)
    ingest = ingest_cls()
    windows, errors = ingest.feed(join(*w[:2], [stream[:1] for stream in w[2]]))
    assert [(e.classes, e.bin) for e in errors] == [(("E2", "E5"), 40)]
    assert ingest.positions == [129, 129, 129, None]

    # Stream 3 finds bin 4 of m+1 by its numbers, where the others are by
    # then, so all four drain m+1 and restart on m+2.
    later, errors = ingest.feed(join([stream[1:] for stream in w[2]], *w[3:]))
    assert errors == [] and ingest.targets == [((132,) * 4, 256)]
    assert ingest.mode == sm.RUN
    check_delivered(windows + later, [w[0]] + w[3:])


@pytest.mark.parametrize("users", CASE_USERS)
@pytest.mark.parametrize("mutant", [None, IngestTlastOnly, IngestNoRoundUp])
def test_ingest_wrong_number_on_bin_0(mutant, users):
    if mutant is None:
        check_wrong_number_on_bin_0(sm.Ingest, users)
    else:
        with pytest.raises(AssertionError):
            check_wrong_number_on_bin_0(mutant, users)


def check_two_windows_apart(ingest_cls):
    # Stream 3 starts two windows (256 beats) ahead, just outside the limit.
    # Its distance reads as -256, so the target is stream 0's bin 0 and
    # stream 3 drains two windows more, to restart four windows ahead. With
    # three users every window then ends in E2 on bin 0.
    w = numbered_windows(CASE_USERS[1], 0, 10)
    streams = join(*w[:8])
    streams[3] = join(*w[2:])[3]
    ingest = ingest_cls()
    windows, errors = ingest.feed(streams)
    assert windows == [] and ingest.targets[0] == ((131, 131, 131, 387), 256)
    assert [(e.classes, e.bin) for e in errors] == [(("E2",), 0)] * 5


@pytest.mark.parametrize("mutant", [None, IngestNoWrap])
def test_ingest_limit_two_windows_apart(mutant):
    if mutant is None:
        check_two_windows_apart(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_two_windows_apart(mutant)


def lost_tlasts(ingest_cls, count):
    w = numbered_windows(CASE_USERS[1], 1, 30)
    for window in w[1:count + 1]:
        edit(window, 1, 127, tlast=False)
    ingest = ingest_cls()
    windows, errors = ingest.feed(join(*w))
    return w, ingest, windows, errors


def check_lost_tlasts(ingest_cls):
    # An error on bin 127 leaves c unknown until the next window has begun.
    # Where that window has no tlast on s_bin1 either, s_bin1 finds bin 3 of
    # the one after it by its numbers and all four restart on the third. A
    # row of windows without tlast thus costs an error for every three.
    for count, error_count, first in ((9, 3, 10), (10, 4, 12)):
        w, ingest, windows, errors = lost_tlasts(ingest_cls, count)
        assert [(e.classes, e.bin) for e in errors] == [(("E3", "E4"), 127)] * error_count
        assert ingest.realigns == [(0, 1, 2, 3)] * 3
        check_delivered(windows, [w[0]] + w[first:])


@pytest.mark.parametrize("mutant", [None, IngestTlastOnly, IngestTwoBeatRun])
def test_ingest_lost_tlasts(mutant):
    if mutant is None:
        check_lost_tlasts(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_lost_tlasts(mutant)


def taken_after_reset(ingest_cls, streams, offered):
    """Each source offers its own number of entries, then a clk reset."""
    ingest = ingest_cls()
    windows, _ = ingest.feed([stream[:n] for stream, n in zip(streams, offered)])
    ingest.reset()
    later, _ = ingest.feed([stream[n:] for stream, n in zip(streams, offered)])
    return windows + later


def delivered_after_reset(ingest_cls, w, cut, pause=0):
    """Sources offer cut beats each (stream 1 pause fewer), then a clk reset."""
    offered = [cut - pause if k == 1 else cut for k in range(4)]
    return taken_after_reset(ingest_cls, join(*w), offered)


def window_key(words):
    return tuple(tuple(bin_words) for bin_words in words)


def sent_index(windows, w):
    sent = {window_key(zip(*[[beat.tdata for beat in stream] for stream in window])): i
            for i, window in enumerate(w)}
    return [sent.get(window_key(x.words)) for x in windows]


def check_sent(windows, w, first):
    # every window taken is one that was sent, in order, and every window
    # from first on is taken
    index = sent_index(windows, w)
    assert None not in index
    assert index == sorted(set(index))
    assert set(range(first, len(w))) <= set(index)


def check_reset_in_recovery(ingest_cls, users):
    # no tlast on s_bin1 in windows 3 to 5 (case A), and a clk reset after
    # any number of beats from window 3 on
    w = numbered_windows(users, 0, 14)
    for window in w[3:6]:
        edit(window, 1, 127, tlast=False)
    for cut in range(3 * 128, 7 * 128, 11):
        check_sent(delivered_after_reset(ingest_cls, w, cut), w, 8)

    # No tlast in windows 3 and 4, and the source of s_bin1 paused. Where
    # the pause ends in an E1 inside window 6, the streams restart a beat
    # apart after the reset and window 8 is lost as well.
    w = numbered_windows(users, 0, 14)
    for window in w[3:5]:
        edit(window, 1, 127, tlast=False)
    for cut in range(4 * 128, 7 * 128, 13):
        for pause in (40, 128, 200):
            check_sent(delivered_after_reset(ingest_cls, w, cut, pause), w, 9)


@pytest.mark.parametrize("users", CASE_USERS)
@pytest.mark.parametrize("mutant", [None, IngestTlastOnly])
def test_ingest_reset_in_recovery(mutant, users):
    if mutant is None:
        check_reset_in_recovery(sm.Ingest, users)
    else:
        with pytest.raises(AssertionError):
            check_reset_in_recovery(mutant, users)


# =============================================================================
# Ingest: wrong number in an errored window, left-out window
# =============================================================================

def check_wrong_number_in_errored_window(ingest_cls):
    # One user, and window n (w[2]) is numbered 2. A user bit is flipped at
    # bin 18 on s_bin3 and bin 64 on s_bin1 carries number 0. One beat is no
    # run of three, so s_bin1 frames with the others and all restart on n+1.
    w = numbered_windows(CASE_USERS[0], 0, 14)
    edit(w[2], 3, 18, tuser=w[2][3][18].tuser ^ 1)
    edit(w[2], 1, 64, tuser=w[2][1][64].tuser & 0x3F)
    ingest = ingest_cls()
    windows, errors = ingest.feed(join(*w))
    assert [(e.classes, e.bin) for e in errors] == [(("E2", "E5"), 18)]
    assert ingest.targets == [] and ingest.mode == sm.RUN
    check_delivered(windows, w[:2] + w[3:])


@pytest.mark.parametrize("mutant", [None, IngestOneBeatRun])
def test_ingest_wrong_number_in_errored_window(mutant):
    if mutant is None:
        check_wrong_number_in_errored_window(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_wrong_number_in_errored_window(mutant)


def check_left_out_window_and_reset(ingest_cls):
    # one user, back to back, and the source of s_bin2 leaves out window n
    # (w[2], number 2), so bin 0 of n ends in E2 at edge t
    w = numbered_windows(CASE_USERS[0], 0, 16)
    streams = join(*w)
    streams[2] = join(*w[:2], *w[3:])[2]

    # The source of s_bin0 is idle for 150 cycles from t+1 and a clk reset
    # comes at t+177. The framing waits for it in lockstep and takes bins 1
    # to 13 at t+152 to t+176, half rate, so the reset finds every stream at
    # bin 14. By then the other sources have offered 75 beats more.
    start = 2 * sm.NUM_BINS
    streams[0][start + 1:start + 1] = [None] * 150
    offered = [start + 1 + 150 + 13] + [start + 14 + 75] * 3
    ingest  = ingest_cls()
    windows, errors = ingest.feed([stream[:n] for stream, n in zip(streams, offered)])
    assert [(e.classes, e.bin) for e in errors] == [(("E2",), 0)]
    assert ingest.mode == sm.FRAME and ingest.rounds == 13
    assert [len(h) for h in ingest.history] == [14] * 4

    # After the reset bin 14 of n is bin 0, with s_bin2 on n+1. All four
    # find their next bin 0 together at a tlast, n+1 and n+2, and the compare
    # drops these positions, which differ. Three beats later they are found
    # again, and all four drain to n+3 and restart on it.
    ingest.reset()
    later, errors = ingest.feed([stream[n:] for stream, n in zip(streams, offered)])
    assert [(e.classes, e.bin) for e in errors] == [(("E2",), 0)]
    assert ingest.targets == [((387, 387, 3, 387), 128)] and ingest.realigns == [(0, 1, 2, 3)]
    assert ingest.mode == sm.RUN
    check_delivered(windows + later, w[:2] + w[5:])


@pytest.mark.parametrize("mutant", [None, IngestOwnPace, IngestStreamZeroTarget])
def test_ingest_left_out_window_and_reset(mutant):
    if mutant is None:
        check_left_out_window_and_reset(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_left_out_window_and_reset(mutant)


# =============================================================================
# Ingest: clk reset at every cut of a recovery
# =============================================================================

SWEEP_WINDOWS = 11
SWEEP_FAULT   = 1       # window with the fault, after one clean window
SWEEP_AFTER   = 5       # windows sent after the recovery in the runs with a reset
SWEEP_TAIL    = 2       # windows at the end that must be taken as sent

# CI takes every 11th cut to keep the model suite under two minutes on one
# core. SWEEP_STEP=1 in the environment runs every cut.
SWEEP_STEP = int(os.environ.get("SWEEP_STEP", "11"))

# A source idle inside the drain has offered fewer beats when the reset comes
# (stream, beats fewer).
SWEEP_PAUSES = [None, (0, 75), (2, 20)]


def left_out(window):
    window.clear()


def sent_twice(window):
    window.extend(list(window))


def without_tlast(window):
    window[-1] = replace(window[-1], tlast=False)


def tlast_at(window, index):
    window[index] = replace(window[index], tlast=True)


def number_moved(window, index, step):
    beat = window[index]
    window[index] = replace(beat, tuser=(beat.number + step) % 4 << 6 | beat.tuser & 0x3F)


def user_flipped(window, index):
    window[index] = replace(window[index], tuser=window[index].tuser ^ 1)


def beats_lost(window, index, count):
    del window[index:index + count]


def beats_repeated(window, index, count):
    window[index + 1:index + 1] = [window[index]] * count


def idle_at(window, index, count):
    window[index:index] = [None] * count


def tlast_moved(window, index):
    window[-1] = replace(window[-1], tlast=False)
    window[index] = replace(window[index], tlast=True)


def faulted_streams(w, faults):
    """Each fault is (edit, stream, window, arguments) on the windows as sent."""
    parts = [[list(window[k]) for window in w] for k in range(sm.NUM_SLICES)]
    for edit_fn, k, g, *args in faults:
        edit_fn(parts[k][g], *args)
    return [sum(part, []) for part in parts]


def sweep_faults():
    g      = SWEEP_FAULT
    faults = {
        "left out":        [(left_out, 1, g)],
        "sent twice":      [(sent_twice, 1, g)],
        "E5 on all":       [(user_flipped, k, g, 50) for k in range(sm.NUM_SLICES)],
    }
    for count in (1, 2, 3):
        faults[f"{count} lost tlasts"] = [(without_tlast, 1, g + i) for i in range(count)]
    for index in (10, 60, 100):
        faults[f"tlast at {index}"] = [(tlast_at, 1, g, index)]
    for count in (1, 17, 63):
        faults[f"{count} lost beats"]     = [(beats_lost, 1, g, 40, count)]
        faults[f"{count} repeated beats"] = [(beats_repeated, 1, g, 40, count)]
    for index in (0, 1, 40, 63, 64, 65, 127):
        for step in (1, 2, 3):
            faults[f"number +{step} at {index}"] = [(number_moved, 1, g, index, step)]
            faults[f"user at 18, number +{step} at {index}"] = [(user_flipped, 3, g, 18),
                                                                (number_moved, 1, g, index, step)]

    # a source a window ahead and a fault on another stream
    faults["left out, 2 lost tlasts"] = [(left_out, 2, g), (without_tlast, 1, g),
                                         (without_tlast, 1, g + 1)]
    faults["left out, 63 lost beats"] = [(left_out, 2, g), (beats_lost, 1, g, 40, 63)]
    faults["left out, tlast at 10"]   = [(left_out, 2, g), (tlast_at, 1, g, 10)]
    faults["left out, number +1 at 64"]  = [(left_out, 2, g), (number_moved, 1, g, 64, 1)]
    faults["left out, number +2 at 100"] = [(left_out, 2, g), (number_moved, 1, g, 100, 2)]
    return faults


SWEEP_FAULTS = sweep_faults()


def check_reset_sweep(ingest_cls, faults, pause, step=SWEEP_STEP):
    # no window taken other than as sent, and the last windows taken, without
    # a clk reset and with one after each cut up to the end of the recovery
    w = numbered_windows(CASE_USERS[0], 0, SWEEP_WINDOWS)
    windows, _ = ingest_cls().feed(faulted_streams(w, faults))
    check_sent(windows, w, SWEEP_WINDOWS - SWEEP_TAIL)

    # the recovery ends on the first window from which all are taken
    index     = sent_index(windows, w)
    recovered = next(g for g in range(SWEEP_WINDOWS) if set(range(g, SWEEP_WINDOWS)) <= set(index))
    w         = w[:recovered + SWEEP_AFTER]
    streams   = faulted_streams(w, faults)
    start     = SWEEP_FAULT * sm.NUM_BINS - 10
    for cut in range(start, recovered * sm.NUM_BINS + 10, step):
        offered = [cut] * sm.NUM_SLICES
        if pause is not None:
            offered[pause[0]] -= pause[1]
        check_sent(taken_after_reset(ingest_cls, streams, offered), w, len(w) - SWEEP_TAIL)


@pytest.mark.parametrize("pause", SWEEP_PAUSES)
@pytest.mark.parametrize("name", SWEEP_FAULTS)
def test_ingest_reset_sweep(name, pause):
    check_reset_sweep(sm.Ingest, SWEEP_FAULTS[name], pause)


@pytest.mark.parametrize("mutant, name, pause", [
    (IngestTlastOnly,        "left out, 2 lost tlasts",  None),
    (IngestNoWrap,           "left out",                 None),
    (IngestOneBeatRun,       "user at 18, number +1 at 40", None),
    (IngestStreamZeroTarget, "left out",                 (0, 75)),
])
def test_ingest_reset_sweep_rejects(mutant, name, pause):
    with pytest.raises(AssertionError):
        check_reset_sweep(mutant, SWEEP_FAULTS[name], pause, step=3)


# =============================================================================
# Ingest: wrong numbers that release 1.6 did not recover
# =============================================================================


def stream_sources(windows, w):
    """Per window taken, the window sent that each stream's bins come from, or None."""
    sent = {(k, tuple(beat.tdata for beat in window[k])): g
            for g, window in enumerate(w) for k in range(sm.NUM_SLICES)}
    return [tuple(sent.get((k, tuple(words[k] for words in x.words))) for k in range(sm.NUM_SLICES))
            for x in windows]


def check_two_wrong_numbers(ingest_cls):
    # Bins 40 and 41 of w[1] on s_bin1 carry the number of w[3]. Two beats
    # are no run of three, so only w[1] is lost.
    w = numbered_windows(CASE_USERS[0], 0, 12)
    for index in (40, 41):
        number_moved(w[1][1], index, 2)
    windows, errors = ingest_cls().feed(join(*w))
    assert [(e.classes, e.bin) for e in errors] == [(("E2", "E5"), 40)]
    assert stream_sources(windows, w) == [(g,) * 4 for g in (0, *range(2, 12))]


def check_wrong_number_after_stall(ingest_cls):
    # The source of s_bin0 stalls before bin 127 of w[0] (E1) and a clk reset
    # comes in the stall, the others 75 beats further. s_bin0 restarts a beat
    # behind, and bin 0 of w[1] on s_bin0 carries the number of w[3]. s_bin0
    # finds bin 0 of w[2] by its tlast, the others 75 beats before it, and
    # all four restart on w[3].
    w = numbered_windows(CASE_USERS[0], 0, 12)
    number_moved(w[1][0], 0, 2)
    windows = taken_after_reset(ingest_cls, join(*w), [127] + [202] * 3)
    assert stream_sources(windows, w) == [(g,) * 4 for g in range(3, 12)]


def check_two_numbers_then_reset(ingest_cls):
    # Bins 40 and 41 of w[1] on s_bin0 carry the number of w[2], and a clk
    # reset comes once the sources have offered three windows. The streams
    # restart on w[2], so the reset falls on a window boundary and costs
    # nothing.
    w = numbered_windows(CASE_USERS[0], 0, 12)
    for index in (40, 41):
        number_moved(w[1][0], index, 1)
    ingest  = ingest_cls()
    streams = join(*w)
    windows, errors = ingest.feed([stream[:384] for stream in streams])
    ingest.reset()
    later, more = ingest.feed([stream[384:] for stream in streams])
    assert stream_sources(windows + later, w) == [(g,) * 4 for g in (0, *range(2, 12))]
    assert [(e.classes, e.bin) for e in errors + more] == [(("E2", "E5"), 40)]


@pytest.mark.parametrize("mutant, check", [
    (None,                   check_two_wrong_numbers),
    (None,                   check_wrong_number_after_stall),
    (None,                   check_two_numbers_then_reset),
    (IngestTwoBeatRun,       check_two_wrong_numbers),
    (IngestNoRoundUp,        check_wrong_number_after_stall),
    (IngestTwoBeatRun,       check_two_numbers_then_reset),
])
def test_ingest_wrong_numbers_recovered(mutant, check):
    if mutant is None:
        check(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check(mutant)


# =============================================================================
# Ingest: recovery with clk resets at any round
# =============================================================================

RECOVERY_WINDOWS = 16
RECOVERY_FAULT   = 1        # window with the fault, after one clean window

# Every window from this many after the last fault or clk reset is taken.
REALIGN_WINDOWS  = 4


def run_with_resets(ingest_cls, streams, stops):
    """Feed the streams with a clk reset at each stop, (error, rounds) as in Ingest.feed."""
    ingest  = ingest_cls()
    windows = []
    heads   = []
    for stop in stops:
        windows += ingest.feed(streams, stop)[0]
        streams = [[]] * sm.NUM_SLICES
        assert ingest.mode != sm.RUN and ingest.rounds == stop[1], stop
        heads.append([next((e for e in queue if e is not None), None) for queue in ingest.queues])
        ingest.reset()
    windows += ingest.feed(streams)[0]
    return ingest, windows, heads


def check_recovered(ingest_cls, w, streams, last, stops):
    """No window taken with bins of different source windows, and every
    window from REALIGN_WINDOWS after the last fault or clk reset taken."""
    ingest, windows, heads = run_with_resets(ingest_cls, streams, stops)
    origin = {beat.tdata: g for g, window in enumerate(w) for stream in window for beat in stream}
    for beats in heads:
        last = max([last] + [origin[beat.tdata] for beat in beats if beat is not None])
    assert last + REALIGN_WINDOWS < len(w)
    check_sent(windows, w, last + REALIGN_WINDOWS)
    return ingest


def check_resets(ingest_cls, w, streams, last, step, second_step=None, offset=0):
    """A clk reset at every step-th round of each recovery and, with second_step,
    a second one in the recovery that follows. Both start at round offset."""
    base = check_recovered(ingest_cls, w, streams, last, [])
    for error, length in base.resumes:
        for first in range(offset % step, length + 1, step):
            once  = check_recovered(ingest_cls, w, streams, last, [(error, first)])
            later = [resume for resume in once.resumes if resume[0] > error]
            if second_step is None or not later:
                continue
            second, second_length = later[0]
            for rounds in range(offset % second_step, second_length + 1, second_step):
                check_recovered(ingest_cls, w, streams, last, [(error, first), (second, rounds)])


# =============================================================================
# Ingest: the four cases that release 1.6 did not recover
# =============================================================================

# One user, windows back to back, and window n (w[2]) carries number 2.
# Cycles are counted from the error edge t, the framing takes one beat every
# second cycle and the target costs a compare and an align cycle.


def case_windows():
    return numbered_windows(CASE_USERS[0], 0, RECOVERY_WINDOWS)


def check_case_left_out_and_reset(ingest_cls):
    # s_bin2's source leaves out n, and s_bin0's bin 0 of n carries number 0.
    # s_bin0 sets c on bin 3. All four find their next bin 0 together at the
    # tlast, bin 0 of n+1 and on s_bin2 of n+2. The compare drops these
    # positions, which differ, three beats later they come again, and all
    # four drain to n+3.
    w = case_windows()
    streams = faulted_streams(w, [(left_out, 2, 2), (number_moved, 0, 2, 0, 2)])
    ingest, windows, _ = run_with_resets(ingest_cls, streams, [])
    assert ingest.targets == [((387, 387, 3, 387), 128)] and ingest.resumes == [(0, 383)]
    assert stream_sources(windows, w) == [(g,) * 4 for g in (0, 1, *range(5, 16))]

    # A clk reset after round 184, in the alignment, finds s_bin2 on n+3
    # and the others in n+1. They find positions three beats into n+2 and
    # n+3, and all restart on n+4.
    ingest, windows, _ = run_with_resets(ingest_cls, streams, [(0, 184)])
    assert ingest.targets[1:] == [((3, 3, 131, 3), 256)]
    assert [(e.classes, e.bin) for e in ingest.errors] == [(("E2",), 0)] * 2
    assert stream_sources(windows, w) == [(g,) * 4 for g in (0, 1, *range(6, 16))]

    check_resets(ingest_cls, w, streams, 2, 5)

    # s_bin1's source a window ahead, and s_bin0's source idle for 100
    # cycles from t+22
    streams = faulted_streams(w, [(left_out, 1, 2), (number_moved, 0, 2, 0, 2),
                                  (idle_at, 0, 2, 11, 100)])
    check_resets(ingest_cls, w, streams, 2, 5)


def check_case_second_reset(ingest_cls):
    # s_bin3's source leaves out n, and s_bin0's source sends bin 96 of n 27
    # more times. rst_n at t+274 comes in the framing, round 137. The next
    # error edge t1 is an E2, and a second rst_n at t1+325 follows round 161
    # of that recovery (117 of the framing, 44 of the alignment).
    w = case_windows()
    streams = faulted_streams(w, [(left_out, 3, 2), (beats_repeated, 0, 2, 96, 27)])
    ingest, windows, _ = run_with_resets(ingest_cls, streams, [(0, 137), (1, 161)])
    assert ingest.targets == [((488, 3, 3, 131), 256), ((131, 158, 158, 286), 384)]
    assert [(e.classes, e.bin) for e in ingest.errors] == [(("E2",), 0)] * 3
    assert stream_sources(windows, w) == [(g,) * 4 for g in (0, 1, *range(7, 16))]

    check_resets(ingest_cls, w, streams, 2, 24, 37)


def check_case_two_wrong_numbers(ingest_cls):
    # Bins 40 and 41 of n on s_bin1 carry number 0: two beats, no run of
    # three, so every stream finds bin 0 of n+1 by its tlast.
    w = case_windows()
    streams = faulted_streams(w, [(number_moved, 1, 2, 40, 2), (number_moved, 1, 2, 41, 2)])
    ingest, windows, _ = run_with_resets(ingest_cls, streams, [])
    assert [(e.classes, e.bin) for e in ingest.errors] == [(("E2", "E5"), 40)]
    assert ingest.targets == []
    assert stream_sources(windows, w) == [(g,) * 4 for g in (0, 1, *range(3, 16))]
    check_resets(ingest_cls, w, streams, 2, 5)

    # the same two beats at bins 64 and 65 of a window already in error at bin 18
    streams = faulted_streams(w, [(user_flipped, 3, 2, 18), (number_moved, 1, 2, 64, 2),
                                  (number_moved, 1, 2, 65, 2)])
    ingest, windows, _ = run_with_resets(ingest_cls, streams, [])
    assert [(e.classes, e.bin) for e in ingest.errors] == [(("E2", "E5"), 18)]
    assert stream_sources(windows, w) == [(g,) * 4 for g in (0, 1, *range(3, 16))]
    check_resets(ingest_cls, w, streams, 2, 5)


def check_case_stall_reset_wrong_number(ingest_cls):
    # s_bin0's source holds tvalid low for 100 cycles before bin 127 of n
    # (E1 at t), and its bin 0 of n+1 carries number 1. rst_n at t+30 comes
    # in the look that waits for s_bin0. After it the others take bin 0 of
    # n+1 alone (E1), and s_bin0 frames two beats behind them. They find bin
    # 0 of n+2 two beats apart at the tlast, the compare drops these
    # positions, and all restart on n+3.
    w = case_windows()
    streams = faulted_streams(w, [(idle_at, 0, 2, 127, 100), (number_moved, 0, 3, 0, 2)])
    ingest, windows, _ = run_with_resets(ingest_cls, streams, [(0, 0)])
    assert [(e.classes, e.bin) for e in ingest.errors] == [(("E1",), 127), (("E1",), 0)]
    assert ingest.targets == [((3, 5, 5, 5), 128)]
    assert stream_sources(windows, w) == [(g,) * 4 for g in (0, 1, *range(5, 16))]
    check_resets(ingest_cls, w, streams, 3, 5)


RELEASE_16_CASES = [check_case_left_out_and_reset, check_case_second_reset,
               check_case_two_wrong_numbers, check_case_stall_reset_wrong_number]


@pytest.mark.parametrize("check", RELEASE_16_CASES)
def test_ingest_release_16_case(check):
    check(sm.Ingest)


@pytest.mark.parametrize("mutant, check", [
    (IngestNoWrap,           check_case_left_out_and_reset),
    (IngestStreamZeroTarget, check_case_second_reset),
    (IngestTwoBeatRun,       check_case_two_wrong_numbers),
    (IngestHoldsWhenFramed,  check_case_stall_reset_wrong_number),
])
def test_ingest_release_16_case_rejects(mutant, check):
    with pytest.raises(AssertionError):
        check(mutant)


# =============================================================================
# Ingest: faults, pauses and clk resets over whole recoveries
# =============================================================================

# A pause in the recovery and a stall on bin 127, as edits of the windows
RECOVERY_PAUSES = {
    "no pause":       [],
    "paused":         [(idle_at, 3, RECOVERY_FAULT + 1, 40, 100)],
    "stalled on 127": [(idle_at, 0, RECOVERY_FAULT, 127, 100)],
}


def recovery_faults():
    g      = RECOVERY_FAULT
    faults = {
        "E1":                   [(idle_at, 1, g, 50, 1)],
        "E2":                   [(user_flipped, 2, g, 50)],
        "E2 on bin 0":          [(user_flipped, 2, g, 0)],
        "E3":                   [(tlast_at, 1, g, 50)],
        "E4 early":             [(tlast_at, k, g, 50) for k in range(sm.NUM_SLICES)],
        "E4 without tlast":     [(without_tlast, k, g) for k in range(sm.NUM_SLICES)],
        "E5":                   [(user_flipped, k, g, 50) for k in range(sm.NUM_SLICES)],
        "left out":             [(left_out, 1, g)],
        "sent twice":           [(sent_twice, 1, g)],
        "lost tlasts on two":   [(without_tlast, k, g + i) for k in (1, 2) for i in range(2)],
    }

    # wrong numbers on one beat and on two, mid window and on bin 0
    for step in (1, 2, 3):
        for index in (0, 1, 40, 126, 127):
            faults[f"number +{step} at {index}"] = [(number_moved, 1, g, index, step)]
        for index in (0, 40, 126):
            faults[f"number +{step} at {index} and {index + 1}"] = [
                (number_moved, 1, g, index, step), (number_moved, 1, g, index + 1, step)]
        faults[f"user at 18, number +{step} on the next bin 0"] = [
            (user_flipped, 3, g, 18), (number_moved, 1, g + 1, 0, step)]
        faults[f"left out, number +{step} on the held bin 0"] = [
            (left_out, 2, g), (number_moved, 2, g + 2, 0, step)]

    # tlast missing or early
    for count in (1, 2, 3, 5):
        faults[f"{count} lost tlasts"] = [(without_tlast, 1, g + i) for i in range(count)]
    for index in (10, 100, 126):
        faults[f"tlast at {index}"] = [(tlast_at, 1, g, index)]
    for index in (125, 126):
        faults[f"tlast moved to {index}"] = [(tlast_moved, 1, g, index)]

    # lost and repeated beats on one source and on two
    for count in (1, 17, 63):
        faults[f"{count} lost beats"]     = [(beats_lost, 1, g, 40, count)]
        faults[f"{count} repeated beats"] = [(beats_repeated, 1, g, 40, count)]
    faults["63 lost and 63 repeated beats"] = [(beats_lost, 1, g, 40, 63),
                                               (beats_repeated, 2, g, 40, 63)]
    faults["63 and 17 lost beats"]          = [(beats_lost, 1, g, 40, 63), (beats_lost, 3, g, 70, 17)]

    # pairs, up to the 254 beats of a window and 63 beats either way
    faults["left out, 63 lost beats"]     = [(left_out, 2, g), (beats_lost, 1, g, 40, 63)]
    faults["left out, 63 repeated beats"] = [(left_out, 2, g), (beats_repeated, 1, g, 40, 63)]
    faults["left out, 254 apart"]         = [(left_out, 2, g), (beats_lost, 2, g + 1, 40, 63),
                                             (beats_repeated, 1, g, 40, 63)]
    faults["sent twice, 254 apart"]       = [(sent_twice, 2, g), (beats_repeated, 2, g, 40, 63),
                                             (beats_lost, 1, g, 40, 63)]
    faults["left out, 2 lost tlasts"]     = [(left_out, 2, g), (without_tlast, 1, g),
                                             (without_tlast, 1, g + 1)]
    faults["left out, tlast at 10"]       = [(left_out, 2, g), (tlast_at, 1, g, 10)]
    faults["left out, number +1 at 64"]   = [(left_out, 2, g), (number_moved, 1, g, 64, 1)]
    faults["left out, number +2 at 40 and 41"] = [(left_out, 2, g), (number_moved, 1, g, 40, 2),
                                                  (number_moved, 1, g, 41, 2)]
    faults["user at 18, number +2 at 64 and 65"] = [(user_flipped, 3, g, 18),
                                                    (number_moved, 1, g, 64, 2),
                                                    (number_moved, 1, g, 65, 2)]
    faults["E1, 63 repeated beats"]       = [(idle_at, 0, g, 50, 1), (beats_repeated, 1, g, 40, 63)]
    faults["lost tlast, number +1 on the next bin 0"] = [(without_tlast, 1, g),
                                                         (number_moved, 1, g + 1, 0, 1)]
    faults["E5, tlast moved to 126"]      = [(user_flipped, k, g, 50) for k in range(4)] + [
        (tlast_moved, 2, g, 126)]
    return faults


RECOVERY_FAULTS = recovery_faults()


def recovery_case(faults, pause):
    """Windows sent, the faulted streams and the last window with a fault or pause."""
    w       = numbered_windows(CASE_USERS[0], 0, RECOVERY_WINDOWS)
    edits   = faults + RECOVERY_PAUSES[pause]
    streams = faulted_streams(w, edits)
    return w, streams, max(window for _, _, window, *_ in edits)


# CI samples the rounds of each recovery, from an offset that depends on the
# fault. RECOVERY_STEP=1 in the environment resets at every round (the
# second reset stays sampled).
RECOVERY_STEP        = int(os.environ.get("RECOVERY_STEP", "89"))
RECOVERY_SECOND_STEP = int(os.environ.get("RECOVERY_SECOND_STEP", "263"))


def check_recovery_sweep(ingest_cls, name, pause, step=RECOVERY_STEP,
                         second_step=RECOVERY_SECOND_STEP):
    w, streams, last = recovery_case(RECOVERY_FAULTS[name], pause)
    offset = random.Random(name + pause).randrange(step * second_step)
    check_resets(ingest_cls, w, streams, last, step, second_step, offset)


@pytest.mark.parametrize("pause", RECOVERY_PAUSES)
@pytest.mark.parametrize("name", RECOVERY_FAULTS)
def test_ingest_recovery_sweep(name, pause):
    check_recovery_sweep(sm.Ingest, name, pause)


@pytest.mark.parametrize("mutant, name, pause", [
    (IngestOneBeatRun,       "left out, number +1 on the held bin 0",  "no pause"),
    (IngestHoldsWhenFramed,  "left out, 254 apart",                    "no pause"),
    (IngestStreamZeroTarget, "left out",                               "no pause"),
    (IngestNoWrap,           "left out, number +1 on the held bin 0",  "no pause"),
    (IngestTlastOnly,        "2 lost tlasts",                          "no pause"),
    (IngestResumeAtOnce,     "E1",                                     "no pause"),
])
def test_ingest_recovery_sweep_rejects(mutant, name, pause):
    with pytest.raises(AssertionError):
        check_recovery_sweep(mutant, name, pause, step=29, second_step=97)


# =============================================================================
# Ingest: known miss
# =============================================================================


@pytest.mark.xfail(strict=True, reason="beyond the limit: repeated beats in both copies of a "
                   "repeated window put the streams 257 beats apart, which the target reads as "
                   "255 behind")
def test_ingest_repeats_in_both_copies():
    # s_bin0's source sends n twice with bin 81 repeated 50 more times in
    # each copy, and s_bin1's source loses 29 beats of n. s_bin0's source
    # repeats 100 beats since the last window that the ingest took complete,
    # beyond the limit of 63, though no copy holds more than 50. When s_bin0
    # finds bin 0 of n+1 after its second copy, s_bin1 is on bin 1 of n+3,
    # 257 beats ahead, which reads as 255 behind. The target, bin 0 of n+3,
    # is then one beat behind s_bin1, which drains 511 beats to n+7. With one
    # user every later window is taken with s_bin1's bins from four windows on.
    w = numbered_windows(CASE_USERS[0], 0, 14)
    streams = faulted_streams(w, [(beats_repeated, 0, 2, 81, 50), (sent_twice, 0, 2),
                                  (beats_lost, 1, 2, 32, 29)])
    check_recovered(sm.Ingest, w, streams, 2, [])


# =============================================================================
# Gain-bank schedule
# =============================================================================


def schedule_all_at_once(num_macs):
    cycles = sm.gain_schedule(num_macs)
    reads  = [r for c in cycles for r in c.reads]
    for c in cycles:
        c.reads = []
    cycles[0].reads = reads
    return cycles


def schedule_one_bank(num_macs):
    cycles = sm.gain_schedule(num_macs)
    reads  = [r for c in cycles for r in c.reads]
    for n, c in enumerate(cycles):
        c.reads = reads[n:n + 1]
    return cycles


def schedule_gain_twice(num_macs):
    cycles = sm.gain_schedule(num_macs)
    cycles[-1].gains = cycles[-1].gains[:-1] + cycles[0].gains[:1]
    return cycles


def schedule_late_read(num_macs):
    cycles = sm.gain_schedule(num_macs)
    cycles[1].reads, cycles[2].reads = cycles[2].reads, cycles[1].reads
    return cycles


@pytest.mark.parametrize("num_macs, cycles", [(3, 22), (4, 16), (5, 13), (6, 11)])
def test_gain_schedule(num_macs, cycles):
    schedule = sm.gain_schedule(num_macs, user=37)
    assert len(schedule) == cycles
    sm.check_gain_schedule(schedule, num_macs, user=37)
    with pytest.raises(AssertionError):
        sm.check_gain_schedule(sm.gain_schedule(num_macs, user=36), num_macs, user=37)


@pytest.mark.parametrize("mutant", [schedule_all_at_once, schedule_gain_twice, schedule_late_read])
@pytest.mark.parametrize("num_macs", [3, 4, 5, 6])
def test_gain_schedule_rejects(mutant, num_macs):
    with pytest.raises(AssertionError):
        sm.check_gain_schedule(mutant(num_macs), num_macs)


@pytest.mark.parametrize("num_macs", [5, 6])
def test_gain_schedule_needs_two_banks(num_macs):
    with pytest.raises(AssertionError):
        sm.check_gain_schedule(schedule_one_bank(num_macs), num_macs)


def test_merge_schedule_every_alignment():
    for t_last in range(1000, 1000 + 2 * sm.PERIOD):
        sm.check_merge_schedule(t_last)


@pytest.mark.parametrize("start", [lambda t: t + 16, lambda t: t + 17,
                                   lambda t: math.ceil(t / 16) * 16])
def test_merge_schedule_rejects(start):
    with pytest.raises(AssertionError):
        for t_last in range(1000, 1000 + 2 * sm.PERIOD):
            sm.check_merge_schedule(t_last, start)


# =============================================================================
# Replay case
# =============================================================================


def check_case_files(case, directory):
    for name in ("bins", "qry", "out"):
        lines = (directory / f"model_case_{name}.hex").read_text().splitlines()
        assert lines == case[name], name


def test_case_files_are_current():
    case = gen_case.build_case()
    check_case_files(case, gen_case.CASE_DIR)
    line = case["out"][100]
    case["out"][100] = line[:-1] + ("1" if line[-1] == "0" else "0")
    with pytest.raises(AssertionError):
        check_case_files(case, gen_case.CASE_DIR)


def test_case_content():
    case  = gen_case.build_case()
    lines = case["bins"]
    assert 6 * 128 <= len(lines) <= 10 * 128 and len(lines) % 128 == 0
    assert all(len(line) == 136 and int(line, 16) >> 521 == 0 for line in lines)
    assert all(len(line) == 8 for line in case["qry"])
    assert all(len(line) == 53 and int(line, 16) >> 210 == 0 for line in case["out"])

    users = [int(line, 16) >> 512 & 0x3F for line in lines[::128]]
    assert len(set(users)) >= 4 and max(users.count(u) for u in users) >= 3
    assert gen_case.case_events(case["merges"]) >= gen_case.REQUIRED_EVENTS
    with pytest.raises(AssertionError):
        assert gen_case.case_events(case["merges"][:2]) >= gen_case.REQUIRED_EVENTS

    queries = [sm.Query.decode(int(word, 16)) for word in case["qry"]]
    assert any(q.stride > 1 and q.first + (q.count - 1) * q.stride >= 128 for q in queries)
    assert any(not case["model"].user_valid[q.user] for q in queries)
    assert sum(q.count for q in queries) * 4 == len(case["out"])
    assert sum(int(line, 16) >> 209 for line in case["out"]) == len(queries)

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


def offsets_without_wrap(drained, numbers):
    offsets = []
    for count, number in zip(drained, numbers):
        residue = number - numbers[0]
        beats   = count - drained[0]
        if abs(residue) == 2:
            offsets.append(2 if beats >= 64 else -2 if beats <= -64 else 0)
        else:
            offsets.append({1: 1, -1: -1}.get(residue, 0))
    return offsets


class IngestNoWrap(sm.Ingest):
    offsets = staticmethod(offsets_without_wrap)


class IngestNoE5(sm.Ingest):
    def _classes(self, entries):
        return tuple(c for c in super()._classes(entries) if c != "E5")


class IngestResumeAtOnce(sm.Ingest):
    @staticmethod
    def offsets(drained, numbers):
        return [0] * sm.NUM_SLICES


class IngestWindowRank(sm.Ingest):
    """Window numbers alone, 0 ranking above 3, as before the drained beats were counted."""

    @staticmethod
    def offsets(drained, numbers):
        return [4 if n == 0 and 3 in numbers else n for n in numbers]


class IngestBeatsOnly(sm.Ingest):
    @staticmethod
    def offsets(drained, numbers):
        return [(count - drained[0] + 64) // 128 for count in drained]


class IngestTiesToNumbers(sm.Ingest):
    """A number two windows off moves the stream two windows ahead, whatever the beats."""

    @staticmethod
    def offsets(drained, numbers):
        offsets = sm.window_offsets(drained, numbers)
        return [2 if (number - numbers[0]) % 4 == 2 else offset
                for number, offset in zip(numbers, offsets)]


class IngestNumbersOnly(sm.Ingest):
    """Numbers two windows off read as equal, the drained beats ignored."""

    @staticmethod
    def offsets(drained, numbers):
        return sm.window_offsets([0] * sm.NUM_SLICES, numbers)


class IngestNoSaturation(sm.Ingest):
    drained_max = 1 << 30


class IngestCountsFromDrain(sm.Ingest):
    """The transfers at the error edge are not counted."""

    def _take(self, entries):
        errors = len(self.errors)
        super()._take(entries)
        if len(self.errors) > errors:
            self.drained = [0] * sm.NUM_SLICES


class IngestKeepsCount(sm.Ingest):
    """The count runs on across error edges."""

    def _take(self, entries):
        errors  = len(self.errors)
        drained = list(self.drained)
        super()._take(entries)
        if len(self.errors) > errors:
            self.drained = [old + new for old, new in zip(drained, self.drained)]


class IngestTakesOneMore(sm.Ingest):
    """tready falls one edge late at the error edge, and the drain never sees the beat taken."""

    def _error_edge(self, entries):
        super()._error_edge(entries)
        for queue in self.queues:
            if queue and queue[0] is not None:
                queue.popleft()


class IngestDrainsAll(sm.Ingest):
    """Every stream drains through its next tlast, also after an errored tlast."""

    def _error_edge(self, entries):
        super()._error_edge(entries)
        self.last_tlast = [False] * sm.NUM_SLICES


class IngestDrainsToTlast(sm.Ingest):
    """A drain ends only on tlast, whatever the window numbers."""

    def window_ends(self, k, beat):
        return self.last_tlast[k]


class IngestOwnPace(sm.Ingest):
    """Each draining stream goes on as far as its own source has offered beats."""

    def round_streams(self, draining):
        return [k for k in draining if self._presents(k)]


class IngestUnconfirmed(sm.Ingest):
    """A drain ends before the first beat of another number, with no confirmation."""

    def confirms(self, k, beat):
        return False

    def window_ends(self, k, beat):
        return beat.number & 3 != self.drain_number[k]


class IngestTlastEnds(sm.Ingest):
    """A drain ends after every tlast, also before a beat of the same number."""

    def window_ends(self, k, beat):
        return self.confirms(k, beat) or self.last_tlast[k]


def offsets_release_15(drained, numbers):
    offsets = []
    for count, number in zip(drained, numbers):
        beats   = (count - drained[0] + 64) // 128
        residue = (number - numbers[0] - beats) % 4
        offsets.append(beats + {1: 1, 3: -1}.get(residue, 0))
    return offsets


class IngestRelease15(sm.Ingest):
    """Rule of release 1.5. A stream holds after an errored tlast, every drain goes at
    its own pace to a tlast or a beat of another number, and the compare rounds the
    drained beats to windows."""

    offsets = staticmethod(offsets_release_15)

    def reset(self):
        super().reset()
        self.looking = [False] * sm.NUM_SLICES

    @property
    def tready(self):
        return [state != sm.HOLD for state in self.states]

    def _error_edge(self, entries):
        self._took(entries)
        self.mode    = sm.DRAIN
        self.states  = [sm.HOLD if e is not None and e.tlast else sm.DRAIN for e in entries]
        self.looking = [state == sm.DRAIN for state in self.states]
        self.bin     = 0
        self.bins    = []
        self.drained = [int(e is not None) for e in entries]

    def _recover(self):
        while True:
            for k, queue in enumerate(self.queues):
                while self.states[k] == sm.DRAIN and queue:
                    entry = queue[0]
                    if entry is None:
                        queue.popleft()
                        continue
                    if (self.looking[k] and self.last_number[k] is not None
                            and entry.number & 3 != self.last_number[k]):
                        self.states[k] = sm.HOLD
                        break
                    queue.popleft()
                    self.last_number[k] = entry.number & 3
                    self.looking[k]     = True
                    self.drained[k]     = min(self.drained[k] + 1, self.drained_max)
                    if entry.tlast:
                        self.states[k] = sm.HOLD
                while self.states[k] == sm.HOLD and queue and queue[0] is None:
                    queue.popleft()

            if not all(s == sm.HOLD and q for s, q in zip(self.states, self.queues)):
                return False

            numbers = [queue[0].number & 3 for queue in self.queues]
            offsets = self.offsets(self.drained, numbers)
            behind  = [k for k, offset in enumerate(offsets) if offset < max(offsets)]
            if not behind:
                self.mode   = sm.RUN
                self.states = [sm.RUN] * sm.NUM_SLICES
                return True
            self.realigns.append(tuple(behind))
            for k in behind:
                self.states[k]  = sm.DRAIN
                self.looking[k] = False


class IngestCountsRealign(sm.Ingest):
    """A window drained while realigning counts as an error."""

    def _realign(self, behind):
        super()._realign(behind)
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

    # E1: one stream idle while the others move
    w = windows_of([(1, 0), (2, 1)])
    w[0][2].insert(30, None)
    scenarios["E1"] = (join(*w), [2], [("E1",)])

    # E2: tuser differs on one stream
    w = windows_of([(1, 0), (2, 1)])
    edit(w[0], 3, 5, tuser=1 << 6 | 1)
    scenarios["E2"] = (join(*w), [2], [("E2", "E5")])

    # E3 and E4: one stream has tlast early
    w = windows_of([(1, 0), (2, 1)])
    edit(w[0], 1, 50, tlast=True)
    scenarios["E3"] = (join(*w), [2], [("E3", "E4")])

    # E4: all streams end early, then bin 127 without tlast
    w = windows_of([(1, 0), (2, 1), (3, 2)])
    for k in range(4):
        w[0][k] = w[0][k][:100]
        edit(w[0], k, 99, tlast=True)
        w[1][k] += w[1][k][:2]
        edit(w[1], k, 127, tlast=False)
        edit(w[1], k, 129, tlast=True)
    scenarios["E4"] = (join(*w), [3], [("E4",), ("E4",)])

    # E5: tuser changes on all streams mid-window
    w = windows_of([(1, 0), (2, 1)])
    for k in range(4):
        edit(w[0], k, 64, tuser=9)
    scenarios["E5"] = (join(*w), [2], [("E5",)])

    # lost tlast: stream 2 ends one beat into the next window, which is lost
    # on every stream
    w = windows_of([(1, 0), (2, 1), (3, 2), (4, 3)])
    edit(w[0], 2, 127, tlast=False)
    scenarios["lost tlast"] = (join(*w), [3, 4], [("E3", "E4")])

    # lost tlast across the wrap of the window number
    w = windows_of([(1, 2), (2, 3), (3, 0), (4, 1)])
    edit(w[0], 2, 127, tlast=False)
    scenarios["lost tlast wrap"] = (join(*w), [3, 4], [("E3", "E4")])

    # three lost tlasts in a row: each drain ends one beat into the next window
    w = windows_of([(1, 0), (2, 1), (3, 2), (4, 3), (5, 0), (6, 1)])
    for window in w[:3]:
        edit(window, 2, 127, tlast=False)
    scenarios["three lost tlasts"] = (join(*w), [5, 6], [("E3", "E4")])

    # lost beat: the streams stay on the same window number
    w = windows_of([(1, 0), (2, 1)])
    del w[0][1][60]
    scenarios["lost beat"] = (join(*w), [2], [("E3", "E4")])

    # stream 2 a window ahead from the start, numbers 3 and 0 at the compare
    w = windows_of([(1, 2), (2, 3), (3, 0), (4, 1)])
    streams = join(*w)
    streams[2] = join(*w[1:])[2]
    scenarios["window ahead wrap"] = (streams, [3, 4], [("E2",)])

    # start in the middle of a window, as after reset
    w = windows_of([(1, 0), (2, 1)])
    scenarios["mid-window"] = (join([s[40:] for s in w[0]], w[1]), [2], [("E4",)])

    return scenarios


def check_ingest(ingest_cls):
    for name, (streams, users, classes) in ingest_scenarios().items():
        ingest = ingest_cls()
        windows, errors = ingest.feed(streams)
        assert [w.user for w in windows] == users, name
        assert [e.classes for e in errors] == classes, name
        assert ingest.mode == sm.RUN, name


INGEST_MUTANTS = [IngestNoWrap, IngestNoE5, IngestResumeAtOnce, IngestTakesOneMore,
                  IngestDrainsAll, IngestBeatsOnly, IngestDrainsToTlast, IngestUnconfirmed,
                  IngestRelease15]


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

    # after a restart, bin 0 is the beats presented in HOLD
    streams, _, _ = ingest_scenarios()["lost beat"]
    windows, _ = ingest_cls().feed(streams)
    expected = windows_of([(1, 0), (2, 1)])[1]
    assert len(windows) == 1
    assert rebuilt(windows[0]) == [[beat.tdata for beat in stream] for stream in expected]


@pytest.mark.parametrize("mutant", [None, IngestTakesOneMore])
def test_ingest_window_content(mutant):
    if mutant is None:
        check_window_content(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_window_content(mutant)


def check_drain_through_early_tlast(ingest_cls):
    # stream 1 ends early at bin 50; all streams offer bin 51 next
    w = windows_of([(1, 0), (2, 1), (3, 2), (4, 3)])
    edit(w[0], 1, 50, tlast=True)
    ingest = ingest_cls()
    _, errors = ingest.feed([stream[:52] for stream in w[0]])
    assert [e.classes for e in errors] == [("E3", "E4")]
    assert [(e.bin, e.tuser) for e in errors] == [(50, 1)]
    assert ingest.states == [sm.DRAIN] * 4 and ingest.tready == [False] * 4
    assert ingest.drained == [2] * 4
    assert not any(ingest.queues)

    # bin 51 has the number of the drain, so stream 1 drains on with the others
    ingest.feed([stream[52:] for stream in w[0]])
    assert ingest.states == [sm.DRAIN] * 4 and ingest.drained == [78] * 4

    # all end before bin 0 of the next window and restart together
    windows, errors = ingest.feed(w[1])
    assert [x.user for x in windows] == [2] and errors == []
    assert ingest.realigns == []
    assert ingest.tready == [True] * 4

    # a tlast taken at the error edge ends the drain before a new number
    edit(w[2], 3, 127, tuser=w[2][3][127].tuser ^ 1)
    windows, errors = ingest.feed(join(w[2], w[3]))
    assert [(e.classes, e.bin) for e in errors] == [(("E2", "E5"), 127)]
    assert [x.user for x in windows] == [4] and ingest.realigns == []


@pytest.mark.parametrize("mutant", [None, IngestTakesOneMore, IngestDrainsAll, IngestTlastEnds,
                                    IngestRelease15])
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
    assert model.ingest.realigns == [(0, 1, 3)]
    assert model.read_register(sm.REG_STATUS) == 1
    assert model.read_register(sm.REG_ERROR_COUNT) == 1
    assert model.read_register(sm.REG_WINDOW_COUNT) == 2
    model.write_register(sm.REG_STATUS, 0)
    assert model.read_register(sm.REG_STATUS) == 1
    model.write_register(sm.REG_STATUS, 1)
    assert model.read_register(sm.REG_STATUS) == 0

    # two errored windows count twice
    streams, _, _ = ingest_scenarios()["E4"]
    model.feed(streams)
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
    assert ingest.mode == sm.DRAIN
    assert ingest.tready == [False] * 4
    assert ingest.drained == [108] * 4 and not any(ingest.queues)
    windows, _ = ingest.feed(join(w[1]))
    assert [x.user for x in windows] == [2]


@pytest.mark.parametrize("mutant", [None, IngestTakesOneMore])
def test_ingest_holds_across_calls(mutant):
    if mutant is None:
        check_holds_across_calls(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_holds_across_calls(mutant)


def check_drained_count(ingest_cls):
    # stream 2 idle at the error edge, so its count starts at 0
    w = windows_of([(1, 0), (2, 1), (3, 2)])
    w[0][2].insert(30, None)
    ingest = ingest_cls()
    ingest.feed([stream[:31] for stream in w[0]])
    assert ingest.drained == [1, 1, 0, 1]
    # the others take bin 127 and look for the next beat, so stream 2 waits
    # in lockstep with bin 127 still to take
    ingest.feed([stream[31:] for stream in w[0]])
    assert ingest.drained == [98, 98, 97, 98]
    windows, _ = ingest.feed(w[1])
    assert [x.user for x in windows] == [2]

    # a new error edge starts the count again
    edit(w[2], 0, 9, tlast=True)
    ingest.feed([stream[:10] for stream in w[2]])
    assert ingest.drained == [1] * 4

    # saturation after 1023 beats, stream 0 draining through its tlasts too
    # because the number after each is that of the drain
    for k in range(1, 4):
        for b in range(10, 128):
            edit(w[2], k, b, tlast=False)
    ingest.feed([stream[10:] * 9 for stream in w[2]])
    assert ingest.drained == [sm.DRAINED_MAX] * 4


@pytest.mark.parametrize("mutant", [None, IngestCountsFromDrain, IngestKeepsCount,
                                    IngestNoSaturation, IngestOwnPace, IngestTlastEnds])
def test_ingest_drained_count(mutant):
    if mutant is None:
        check_drained_count(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check_drained_count(mutant)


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
    assert ingest.states == [sm.DRAIN] * 4
    assert ingest.drained == [1] * 4

    # s_bin1 ends one beat into n+1 and again one beat into n+2, so all four
    # drain n+1 and n+2 and restart on n+3 with no further error
    later, errors = ingest.feed(join(*w[2:]))
    assert errors == []
    assert ingest.realigns == [(0, 1, 2, 3)] * 2
    assert ingest.mode == sm.RUN
    check_delivered(windows + later, [w[0]] + w[4:])


@pytest.mark.parametrize("users", CASE_USERS)
@pytest.mark.parametrize("mutant", [None, IngestDrainsToTlast, IngestUnconfirmed, IngestRelease15])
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
    assert [(e.classes, e.bin) for e in errors] == [(("E2", "E5"), 40), (("E2",), 0)]
    assert ingest.realigns == []
    assert ingest.states == [sm.DRAIN] * 4 and ingest.drained == [1] * 4

    # Stream 3 drains m+1 under the number 3 of its bin 0, so bin 1 reads as
    # a new window that bin 2 confirms, and it ends one beat in. It is then a
    # window behind the others and drains the rest of m+1 alone. All restart
    # on m+2.
    later, errors = ingest.feed(join([stream[1:] for stream in w[2]], *w[3:]))
    assert errors == [] and ingest.realigns == [(3,)]
    assert ingest.mode == sm.RUN
    check_delivered(windows + later, [w[0]] + w[3:])


@pytest.mark.parametrize("users", CASE_USERS)
@pytest.mark.parametrize("mutant", [None, IngestWindowRank, IngestTiesToNumbers])
def test_ingest_wrong_number_on_bin_0(mutant, users):
    if mutant is None:
        check_wrong_number_on_bin_0(sm.Ingest, users)
    else:
        with pytest.raises(AssertionError):
            check_wrong_number_on_bin_0(mutant, users)


def check_two_windows_apart(ingest_cls):
    # stream 3 starts two windows ahead, which the beats cannot show
    w = numbered_windows(CASE_USERS[1], 0, 10)
    streams = join(*w[:8])
    streams[3] = join(*w[2:])[3]
    ingest = ingest_cls()
    windows, errors = ingest.feed(streams)
    assert windows == [] and ingest.realigns == []
    assert [(e.classes, e.bin) for e in errors] == [(("E2",), 0)] * 8


@pytest.mark.parametrize("mutant", [None, IngestWindowRank])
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
    # the drain of each window without tlast on s_bin1 ends one beat into the
    # next window, which every stream then drains, so nine or ten in a row
    # cost one error and one window more than themselves
    for count in (9, 10):
        w, ingest, windows, errors = lost_tlasts(ingest_cls, count)
        assert [(e.classes, e.bin) for e in errors] == [(("E3", "E4"), 127)]
        assert ingest.realigns == [(0, 1, 2, 3)] * count
        check_delivered(windows, [w[0]] + w[count + 2:])


@pytest.mark.parametrize("mutant", [None, IngestDrainsToTlast, IngestUnconfirmed, IngestRelease15])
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

    # no tlast in windows 3 and 4, and the source of s_bin1 paused
    w = numbered_windows(users, 0, 14)
    for window in w[3:5]:
        edit(window, 1, 127, tlast=False)
    for cut in range(4 * 128, 7 * 128, 13):
        for pause in (40, 128, 200):
            check_sent(delivered_after_reset(ingest_cls, w, cut, pause), w, 8)


@pytest.mark.parametrize("users", CASE_USERS)
@pytest.mark.parametrize("mutant", [None, IngestDrainsToTlast])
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
    # bin 18 on s_bin3 and bin 64 on s_bin1 carries number 0. Bin 65 does not
    # confirm number 0, so s_bin1 drains on to its tlast with the others.
    w = numbered_windows(CASE_USERS[0], 0, 14)
    edit(w[2], 3, 18, tuser=w[2][3][18].tuser ^ 1)
    edit(w[2], 1, 64, tuser=w[2][1][64].tuser & 0x3F)
    ingest = ingest_cls()
    windows, errors = ingest.feed(join(*w))
    assert [(e.classes, e.bin) for e in errors] == [(("E2", "E5"), 18)]
    assert ingest.realigns == [] and ingest.mode == sm.RUN
    check_delivered(windows, w[:2] + w[3:])


@pytest.mark.parametrize("mutant", [None, IngestRelease15, IngestUnconfirmed])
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
    # comes at t+177. The drains wait for it in lockstep and take bins 1 to
    # 13 at t+152 to t+176, half rate, so the reset finds every stream at bin
    # 14. By then the other sources have offered 75 beats more.
    start = 2 * sm.NUM_BINS
    streams[0][start + 1:start + 1] = [None] * 150
    offered = [start + 1 + 150 + 13] + [start + 14 + 75] * 3
    ingest  = ingest_cls()
    windows, errors = ingest.feed([stream[:n] for stream, n in zip(streams, offered)])
    assert [(e.classes, e.bin) for e in errors] == [(("E2",), 0)]
    assert ingest.mode == sm.DRAIN and ingest.drained == [14] * 4

    # After the reset bin 14 of n is bin 0, with s_bin2 on n+1. The drains end
    # on n+1 and n+2, numbers 3 and 0, so the other three drain n+1 and all
    # restart on n+2.
    ingest.reset()
    later, errors = ingest.feed([stream[n:] for stream, n in zip(streams, offered)])
    assert [(e.classes, e.bin) for e in errors] == [(("E2",), 0)]
    assert ingest.realigns == [(0, 1, 3)] and ingest.mode == sm.RUN
    check_delivered(windows + later, w[:2] + w[4:])


@pytest.mark.parametrize("mutant", [None, IngestRelease15, IngestOwnPace])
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
SWEEP_AFTER   = 4       # windows sent after the recovery in the runs with a reset
SWEEP_TAIL    = 2       # windows at the end that must be taken as sent

# CI takes every third cut to keep the model suite under two minutes on one
# core. SWEEP_STEP=1 in the environment runs every cut.
SWEEP_STEP = int(os.environ.get("SWEEP_STEP", "3"))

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
    (IngestRelease15,   "left out, number +2 at 100",  None),
    (IngestOwnPace,     "left out",                    (0, 75)),
    (IngestUnconfirmed, "user at 18, number +2 at 64", None),
    (IngestNumbersOnly, "number +1 at 0",              None),
])
def test_ingest_reset_sweep_rejects(mutant, name, pause):
    with pytest.raises(AssertionError):
        check_reset_sweep(mutant, SWEEP_FAULTS[name], pause)


# =============================================================================
# Ingest: limits of the rule
# =============================================================================


def stream_sources(windows, w):
    """Per window taken, the window sent that each stream's bins come from, or None."""
    sent = {(k, tuple(beat.tdata for beat in window[k])): g
            for g, window in enumerate(w) for k in range(sm.NUM_SLICES)}
    return [tuple(sent.get((k, tuple(words[k] for words in x.words))) for k in range(sm.NUM_SLICES))
            for x in windows]


def check_two_wrong_numbers(ingest_cls):
    # Bins 40 and 41 of w[1] on s_bin1 carry the number of w[3], which reads
    # as a window start confirmed one beat in. The next drain takes the held
    # beat as its reference and ends one beat in again. With one user the
    # streams restart four windows apart and every later window is taken
    # with s_bin1 on a window sent four before.
    w = numbered_windows(CASE_USERS[0], 0, 12)
    for index in (40, 41):
        number_moved(w[1][1], index, 2)
    windows, errors = ingest_cls().feed(join(*w))
    assert [(e.classes, e.bin) for e in errors] == [(("E2", "E5"), 40), (("E1",), 0)]
    mixed = [(g + 4, g, g + 4, g + 4) for g in range(2, 8)]
    assert stream_sources(windows, w) == [(0,) * 4] + mixed


def check_wrong_number_after_stall(ingest_cls):
    # The source of s_bin0 stalls before bin 127 of w[0] (E1) and a clk reset
    # comes in the stall, the others 75 beats further. s_bin0 restarts a beat
    # behind, and bin 0 of w[1] on s_bin0 carries the number of w[3], so it
    # seems a window ahead. The same cascade as above follows.
    w = numbered_windows(CASE_USERS[0], 0, 12)
    number_moved(w[1][0], 0, 2)
    windows = taken_after_reset(ingest_cls, join(*w), [127] + [202] * 3)
    assert stream_sources(windows, w) == [(g, g + 4, g + 4, g + 4) for g in range(2, 8)]


def check_two_numbers_then_reset(ingest_cls):
    # Bins 40 and 41 of w[1] on s_bin0 carry the number of w[2]. s_bin0 ends
    # one beat in at bin 41 and, draining again, at bin 43, while the others
    # drain w[2]. A clk reset then finds s_bin0 a window and 85 beats behind.
    # The next drains end on numbers two apart with 85 and 128 beats, less
    # than half a window apart, so every later window ends in E2 at bin 0.
    w = numbered_windows(CASE_USERS[0], 0, 12)
    for index in (40, 41):
        number_moved(w[1][0], index, 1)
    ingest  = ingest_cls()
    streams = join(*w)
    windows, errors = ingest.feed([stream[:384] for stream in streams])
    ingest.reset()
    later, more = ingest.feed([stream[384:] for stream in streams])
    assert stream_sources(windows + later, w) == [(0,) * 4]
    assert [(e.classes, e.bin) for e in errors + more] == [(("E2", "E5"), 40)] + [(("E2",), 0)] * 9


# the rule of release 1.5 recovers all three
@pytest.mark.parametrize("check", [check_two_wrong_numbers, check_wrong_number_after_stall,
                                   check_two_numbers_then_reset])
@pytest.mark.parametrize("mutant", [None, IngestRelease15])
def test_ingest_limit_wrong_numbers(mutant, check):
    if mutant is None:
        check(sm.Ingest)
    else:
        with pytest.raises(AssertionError):
            check(mutant)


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

# =============================================================================
# gen_case.py    replay case for the top-level testbench
# =============================================================================

import argparse
import pathlib
import random

import srs_model as sm

# =============================================================================
# Case plan
# =============================================================================

SEED        = 4711
CASE_DIR    = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

USER_A      = 5
USER_B      = 22
USER_C      = 41
USER_D      = 63
USER_UNSEEN = 0

# delay -> amplitude of I and Q per port
A_STEADY    = {0: 100, 3: 82, 9: 70, 17: 60, 30: 50, 44: 42}
A_FIRST     = {71: 36, 102: 30}
A_NEW       = {55: 46, 120: 26}
A_WEAK      = {88: 12, 12: 10}
B_FIRST     = {2: 90, 14: 75, 27: 62, 60: 48, 90: 36}
B_SECOND    = {2: 90, 14: 75, 27: 62, 61: 50, 90: 36, 110: 28}
C_TAPS      = {6: 3, 33: 2, 77: 2, 100: 1}
D_TAPS      = {1: 128, 8: 110, 21: 96, 40: 84, 52: 72, 66: 60, 95: 50, 127: 40, 115: 14}

# (user, taps, noise amplitude); a tap seen before varies slightly around its first samples
WINDOWS = [
    (USER_A, {**A_STEADY, **A_FIRST},                1),
    (USER_B, B_FIRST,                                0),
    (USER_A, {**A_STEADY, **A_NEW, **A_WEAK},        1),
    (USER_C, C_TAPS,                                 0),
    (USER_A, {**A_STEADY, **A_NEW, **A_WEAK},        1),
    (USER_B, B_SECOND,                               0),
    (USER_A, {**A_STEADY, **A_NEW, **A_WEAK},        1),
    (USER_D, D_TAPS,                                 2),
    (USER_A, {**A_STEADY, 55: A_NEW[55]},            0),
]

# (user, first subband, count, stride, reserved bits)
QUERIES = [
    (USER_A,        0,    4,    1,   0),
    (USER_B,      120,    5,    3,   0),
    (USER_C,        7,    1,    0,   0),
    (USER_D,      100,    6,   37,   0),
    (USER_UNSEEN,   5,    2,    1,   0),
    (USER_A,      127,    3,  127,   0),
    (USER_D,       64,    2,   64,  21),
    (USER_B,        0,    8,   16,   0),
    (USER_A,       96,  128,    1,   0),
]

# =============================================================================
# Window data
# =============================================================================


def clip(value):
    return max(-128, min(127, value))


def tap_samples(rng, amplitude, base=None):
    if base is not None:
        return [(clip(i + rng.randint(-4, 4)), clip(q + rng.randint(-4, 4))) for i, q in base]
    return [(clip(rng.randint(-amplitude, amplitude)), clip(rng.randint(-amplitude, amplitude)))
            for _ in range(sm.NUM_PORTS)]


def well_defined(samples):
    powers = sorted((sm.partial_power(ports) for ports in samples), reverse=True)
    top    = [p for p in powers[:sm.NUM_TAPS] if p > 0]
    return len(set(top)) == len(top) and powers[len(top)] < top[-1]


def window_samples(rng, taps, noise, channels):
    while True:
        samples = [[(rng.randint(-noise, noise), rng.randint(-noise, noise))
                    for _ in range(sm.NUM_PORTS)] for _ in range(sm.NUM_BINS)]
        for delay, amplitude in taps.items():
            samples[delay] = tap_samples(rng, amplitude, channels.get(delay))
        if well_defined(samples):
            break
    for delay in taps:
        channels.setdefault(delay, samples[delay])
    return samples


def window_beats(samples, user, number):
    tuser = number << 6 | user
    beats = []
    for index, ports in enumerate(samples):
        tdata = [sm.pack_ports(ports[sm.SLICE_PORTS * k:sm.SLICE_PORTS * (k + 1)])
                 for k in range(sm.NUM_SLICES)]
        beats.append((tdata, tuser, index == sm.NUM_BINS - 1))
    return beats


def bin_line(tdata, tuser, tlast):
    word = sum(d << (128 * k) for k, d in enumerate(tdata))
    return f"{int(tlast) << 520 | tuser << 512 | word:0136x}"


# =============================================================================
# Case
# =============================================================================

REQUIRED_EVENTS = {"smooth", "age", "clear valid", "clear free", "load freed", "drop", "overflow"}


def case_events(merges):
    events = set()
    for merge in merges:
        for old, new, op in zip(merge.tracked, merge.taps, merge.ops):
            seen = {
                "smooth":      op == sm.OP_SMOOTH,
                "age":         new.valid and new.age > 0,
                "clear valid": op == sm.OP_CLEAR and old.valid,
                "clear free":  op == sm.OP_CLEAR and not old.valid,
                "load freed":  op == sm.OP_LOAD and old.valid,
            }
            events |= {name for name, hit in seen.items() if hit}

        used = {c for c, op in zip(merge.cand, merge.ops) if op in (sm.OP_SMOOTH, sm.OP_LOAD)}
        if any(e.valid and c not in used for c, e in enumerate(merge.candidates.entries)):
            events.add("drop")
        if sum(insert for insert, _ in merge.candidates.decisions) > sm.NUM_TAPS:
            events.add("overflow")
    return events


def build_case():
    rng      = random.Random(SEED)
    channels = {}
    beats    = []
    for number, (user, taps, noise) in enumerate(WINDOWS):
        samples = window_samples(rng, taps, noise, channels.setdefault(user, {}))
        beats  += window_beats(samples, user, number % 4)

    model   = sm.SrsModel()
    streams = [[sm.Beat(tdata[k], tuser, tlast) for tdata, tuser, tlast in beats]
               for k in range(sm.NUM_SLICES)]
    merges, errors = model.feed(streams)
    assert not errors and len(merges) == len(WINDOWS)
    assert case_events(merges) >= REQUIRED_EVENTS, REQUIRED_EVENTS - case_events(merges)

    words  = [sm.Query(user, first, count, stride).word(reserved)
              for user, first, count, stride, reserved in QUERIES]
    output = [beat for word in words for beat in model.query(word)]

    return {
        "bins":   [bin_line(*beat) for beat in beats],
        "qry":    [f"{word:08x}" for word in words],
        "out":    [beat.line() for beat in output],
        "model":  model,
        "merges": merges,
    }


def write_case(directory):
    case = build_case()
    directory.mkdir(parents=True, exist_ok=True)
    for name in ("bins", "qry", "out"):
        (directory / f"model_case_{name}.hex").write_text("\n".join(case[name]) + "\n")
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the model replay case.")
    parser.add_argument("--outdir", type=pathlib.Path, default=CASE_DIR)
    args = parser.parse_args()
    case = write_case(args.outdir)
    print(f"{len(case['bins'])} bin beats, {len(case['qry'])} queries, "
          f"{len(case['out'])} output beats in {args.outdir}")


if __name__ == "__main__":
    main()

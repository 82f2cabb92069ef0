# =============================================================================
# srs_model.py    bit-exact transaction model of Edinal-SRS
# =============================================================================

from collections import Counter, deque
from dataclasses import dataclass, field
from math import ceil

# =============================================================================
# Sizes and codes
# =============================================================================

NUM_USERS    = 64
NUM_BINS     = 128
NUM_TAPS     = 8
NUM_SLICES   = 4
SLICE_PORTS  = 8
NUM_PORTS    = NUM_SLICES * SLICE_PORTS
NUM_MACS     = 4
PERIOD       = 16
NUM_BANKS    = 4
USER_WORDS   = 16
SAMPLE_W     = 8
PP_W         = 19
BP_W         = 21
ACC_W        = 22
TW_W         = 10
OUT_W        = 12
AGE_W        = 3
MAX_EXPONENT = 10

OP_KEEP      = 0
OP_SMOOTH    = 1
OP_LOAD      = 2
OP_CLEAR     = 3

REG_ID           = 0x000
REG_CONFIG       = 0x004
REG_STATUS       = 0x008
REG_WINDOW_COUNT = 0x00C
REG_ERROR_COUNT  = 0x010
REG_NOISE_FLOOR  = 0x100
REG_SMOOTH       = 0x104
REG_MAX_AGE      = 0x108
REG_TRK_CTRL     = 0x10C
REG_USER_VALID0  = 0x110
REG_USER_VALID1  = 0x114

ID_VALUE     = 0x53525301
CONFIG_VALUE = 0x00000404

# quarter-wave cosine table, m = 0 to 32
QUARTER_WAVE = (
    511, 510, 509, 505, 501, 496, 489, 481,
    472, 462, 451, 438, 425, 410, 395, 379,
    361, 343, 324, 304, 284, 263, 241, 218,
    196, 172, 148, 124, 100,  75,  50,  25,
    0,
)

# =============================================================================
# Bit helpers
# =============================================================================


def mask(bits):
    return (1 << bits) - 1


def signed(value, bits):
    value &= mask(bits)
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_ports(samples):
    word = 0
    for p, (i, q) in enumerate(samples):
        word |= ((i & 0xFF) | (q & 0xFF) << 8) << (16 * p)
    return word


def unpack_ports(word, count=SLICE_PORTS):
    return [(signed(word >> (16 * p), SAMPLE_W), signed(word >> (16 * p + 8), SAMPLE_W))
            for p in range(count)]


# =============================================================================
# Bin stream ingest
# =============================================================================

RUN   = "run"
FRAME = "frame"
ALIGN = "align"

POSITIONS = 4 * NUM_BINS


@dataclass(frozen=True)
class Beat:
    tdata: int
    tuser: int
    tlast: bool = False

    @property
    def number(self):
        return self.tuser >> 6 & 3


@dataclass
class Window:
    user:   int
    number: int
    words:  list        # [bin][stream] -> tdata

    @property
    def samples(self):
        """[bin][port] -> (I, Q), 32 ports."""
        return [[s for word in words for s in unpack_ports(word)] for words in self.words]


@dataclass
class BinError:
    classes: tuple      # subset of E1..E5
    bin:     int        # bin index the errored beats would have had
    tuser:   int        # tuser of bin 0, or of the errored beats at bin 0


def position(number, bin_index):
    """9-bit position {window number, bin}."""
    return (number & 3) * NUM_BINS + bin_index


def target_position(positions):
    """Bin 0 at or after the stream furthest ahead of stream 0, distances read in -256..255."""
    ahead = (positions[0] + max(signed(p - positions[0], 9) for p in positions)) % POSITIONS
    if ahead % NUM_BINS == 0:
        return ahead
    return position(ahead // NUM_BINS + 1, 0)


class Ingest:
    """Four streams, each a list of entries that are a Beat or None (an idle cycle of its source).

    Out of RUN the ingest works in rounds of a look and a take. While some
    position is unknown (FRAME) all four streams look and take together,
    so a round waits until every stream presents a beat. Once the target
    is set (ALIGN) only the streams short of it look and take.
    """

    run_beats  = 3          # beats of one number that set c or start a window
    tlast_back = (3, 4, 5)  # where way (b) looks for a tlast, nearest first

    def __init__(self):
        self.queues      = [deque() for _ in range(NUM_SLICES)]
        self.first_tuser = 0
        self.windows     = []
        self.errors      = []
        self.realigns    = []   # per target set: the streams that drain to it
        self.targets     = []   # per target set: (positions, target)
        self.resumes     = []   # per recovery ended: (error index, rounds taken)
        self.drops       = []   # per compare that dropped positions found at a tlast
        self.reset()

    def reset(self):
        """A clk reset: ingest restarts in RUN, the sources keep their beats."""
        self.mode      = RUN
        self.bin       = 0
        self.bins      = []
        self.rounds    = 0
        self.history   = [[] for _ in range(NUM_SLICES)]
        self.current   = [None] * NUM_SLICES
        self.positions = [None] * NUM_SLICES
        self.tentative = [False] * NUM_SLICES
        self.tlast_off = False
        self.target    = None

    @property
    def tready(self):
        """Between calls tready is high in RUN and low while ingest looks or holds."""
        return [self.mode == RUN] * NUM_SLICES

    def feed(self, streams, stop=None):
        """Consume the entries; streams that end early are idle while ingest runs.

        With stop = (error, rounds), feed stops once the recovery from that
        error (an index into errors) has taken that many rounds, so that a
        clk reset can be applied there. Round 0 is the error edge.
        """
        for queue, entries in zip(self.queues, streams):
            queue.extend(entries)
        first_window = len(self.windows)
        first_error  = len(self.errors)

        while True:
            if self.mode != RUN and stop == (len(self.errors) - 1, self.rounds):
                break
            if self.mode == RUN:
                if not any(self.queues):
                    break
                entries = [queue.popleft() if queue else None for queue in self.queues]
                self._take(entries)
            elif not self._recover_round():
                break

        return self.windows[first_window:], self.errors[first_error:]

    # -------------------------------------------------------------------------
    # RUN
    # -------------------------------------------------------------------------

    def _classes(self, entries):
        beats   = [e for e in entries if e is not None]
        tusers  = {b.tuser for b in beats}
        tlasts  = {b.tlast for b in beats}
        classes = []
        if len(beats) != NUM_SLICES:
            classes.append("E1")
        if len(tusers) > 1:
            classes.append("E2")
        if len(tlasts) > 1:
            classes.append("E3")
        if tlasts != {self.bin == NUM_BINS - 1}:
            classes.append("E4")
        if self.bin > 0 and tusers != {self.first_tuser}:
            classes.append("E5")
        return tuple(classes)

    def _take(self, entries):
        if all(e is None for e in entries):
            return

        classes = self._classes(entries)
        if classes:
            tuser = self.first_tuser if self.bin else next(e for e in entries if e).tuser
            self.errors.append(BinError(classes, self.bin, tuser))
            self._error_edge(entries)
            return

        if self.bin == 0:
            self.first_tuser = entries[0].tuser
        self.bins.append([e.tdata for e in entries])
        if self.bin == NUM_BINS - 1:
            self.windows.append(Window(self.first_tuser & 0x3F, self.first_tuser >> 6, self.bins))
            self.bin  = 0
            self.bins = []
        else:
            self.bin += 1

    def _error_edge(self, entries):
        # the beats of the error edge open each stream's history
        self.mode      = FRAME
        self.rounds    = 0
        self.history   = [[] if e is None else [e] for e in entries]
        self.current   = [None] * NUM_SLICES
        self.positions = [None] * NUM_SLICES
        self.tentative = [False] * NUM_SLICES
        self.tlast_off = False
        self.target    = None
        self.bin       = 0
        self.bins      = []

    # -------------------------------------------------------------------------
    # Recovery rounds
    # -------------------------------------------------------------------------

    def _presents(self, k):
        """Idle cycles at the head of a queue pass, and the beat after them is presented."""
        queue = self.queues[k]
        while queue and queue[0] is None:
            queue.popleft()
        return bool(queue)

    def _recover_round(self):
        """One look and, where streams go on, one take; False while the look waits."""
        if self.mode == FRAME:
            looking = self.look(range(NUM_SLICES))
            if not looking:
                return False
            for k in looking:
                beat = self.queues[k][0]
                if self.positions[k] is None and self.starts_at_port(k, beat):
                    self.positions[k] = position(beat.number, 0)
                    self.tentative[k] = True
            if None in self.positions:
                self._take_round(looking)
            else:
                self._compare()
            return True

        behind = [k for k in range(NUM_SLICES) if self.positions[k] != self.target]
        if not behind:
            # RUN resumes once all four present a beat
            if not self.look(range(NUM_SLICES)):
                return False
            self._resume()
            return True
        looking = self.look(behind)
        if not looking:
            return False
        self._take_round(looking)
        return True

    def look(self, streams):
        """The streams whose look completes: all of them, once each presents a beat."""
        streams = list(streams)
        return streams if all(self._presents(k) for k in streams) else []

    def _take_round(self, streams):
        self.rounds += 1
        for k in streams:
            beat = self.queues[k].popleft()
            if self.positions[k] is not None:
                self.positions[k] = (self.positions[k] + 1) % POSITIONS
            self._frame(k, beat)

    def _resume(self):
        self.mode = RUN
        self.resumes.append((len(self.errors) - 1, self.rounds))

    def _compare(self):
        if len(set(self.positions)) == 1 and self.positions[0] % NUM_BINS == 0:
            self._resume()
            return
        # unconfirmed positions found at a tlast are dropped
        if any(self.tentative):
            for k in range(NUM_SLICES):
                if self.tentative[k]:
                    self.positions[k] = None
                    self.tentative[k] = False
            self.tlast_off = True
            self.drops.append(tuple(self.positions))
            return
        self.target = self.target_of(self.positions)
        self.mode   = ALIGN
        self.targets.append((tuple(self.positions), self.target))
        self.realigns.append(tuple(k for k in range(NUM_SLICES)
                                   if self.positions[k] != self.target))

    @staticmethod
    def target_of(positions):
        return target_position(positions)

    # -------------------------------------------------------------------------
    # Framing of one stream
    # -------------------------------------------------------------------------

    def run_length(self, k):
        """Length of the run ending at the last beat, counted up to one past run_beats."""
        history = self.history[k]
        number  = history[-1].number
        length  = 0
        for beat in reversed(history):
            if beat.number != number or length > self.run_beats:
                break
            length += 1
        return length

    def starts_at_port(self, k, beat):
        """Way (a): the last beat taken had tlast and the beat presented carries c+1."""
        history = self.history[k]
        return (not self.tlast_off and self.current[k] is not None and bool(history)
                and history[-1].tlast and beat.number == (self.current[k] + 1) % 4)

    def _frame(self, k, beat):
        """A beat taken: the history grows; a run of three on its third beat sets c or a position.

        A known position stays, except one found at a tlast, which three beats
        of a new number confirm and replace.
        """
        history = self.history[k]
        history.append(beat)
        if self.run_length(k) != self.run_beats:
            return
        if self.current[k] is None:
            self.current[k] = beat.number
        elif beat.number != self.current[k] and (self.positions[k] is None or self.tentative[k]):
            self.positions[k] = position(beat.number, self.start_distance(k))
            self.tentative[k] = False

    def start_distance(self, k):
        """Way (b): bin of the next beat, from the nearest tlast 3 to 5 beats back within s."""
        history = self.history[k]
        s = next(d for d in range(len(history)) if history[-1 - d].number == self.current[k])
        return next((d for d in self.tlast_back if d <= s and history[-1 - d].tlast), 3)


# =============================================================================
# Strongest-bin list
# =============================================================================


@dataclass(frozen=True)
class Entry:
    valid: bool = False
    delay: int  = 0
    power: int  = 0


@dataclass
class Candidates:
    entries:        list    # NUM_TAPS entries, strongest first
    gains:          list    # [entry][port] -> (I, Q)
    decisions:      list    # per bin: (insert, slot)
    partial_powers: list    # per bin: one value per slice
    powers:         list    # per bin


def partial_power(samples):
    return sum(i * i + q * q for i, q in samples)


def insert_slot(entries, power):
    for c, entry in enumerate(entries):
        if not entry.valid or power > entry.power:
            return c
    return None


# MARGIN codes 1 to 3 add 1/8, 1/4 or 1/2 of the held power, truncated.
MARGIN_SHIFTS = (None, 3, 2, 1)


def displace_step(power, margin):
    shift = MARGIN_SHIFTS[margin]
    return 0 if shift is None else power >> shift


def displaces_last(entries, power, margin):
    last = entries[-1]
    return not last.valid or power > last.power + displace_step(last.power, margin)


def strongest_bins(samples, noise_floor, slot_rule=insert_slot, margin=0):
    entries   = [Entry()] * NUM_TAPS
    gains     = [[(0, 0)] * NUM_PORTS for _ in range(NUM_TAPS)]
    decisions = []
    partials  = []
    powers    = []

    for index, ports in enumerate(samples):
        parts = [partial_power(ports[SLICE_PORTS * k:SLICE_PORTS * (k + 1)])
                 for k in range(NUM_SLICES)]
        power = sum(parts)
        slot  = slot_rule(entries, power) if power > noise_floor else None
        if slot is not None and not displaces_last(entries, power, margin):
            slot = None
        partials.append(parts)
        powers.append(power)
        decisions.append((slot is not None, slot if slot is not None else 0))
        if slot is None:
            continue
        entries = entries[:slot] + [Entry(True, index, power)] + entries[slot:-1]
        gains   = gains[:slot] + [list(ports)] + gains[slot:-1]

    return Candidates(entries, gains, decisions, partials, powers)


# =============================================================================
# Merge
# =============================================================================


@dataclass(frozen=True)
class Tap:
    valid: bool = False
    age:   int  = 0
    delay: int  = 0
    power: int  = 0

    def word(self):
        return int(self.valid) << 31 | self.age << 28 | self.delay << 21 | self.power

    @classmethod
    def from_word(cls, word):
        return cls(bool(word >> 31 & 1), word >> 28 & 0x7, word >> 21 & 0x7F, word & mask(BP_W))


@dataclass
class MergeResult:
    user:       int
    tracked:    list    # tracked list before the merge
    taps:       list    # new tracked list
    ops:        list    # per slot
    cand:       list    # candidate per slot, 0 where unused
    candidates: Candidates

    @property
    def mg_op(self):
        return sum(op << (2 * i) for i, op in enumerate(self.ops))

    @property
    def mg_cand(self):
        return sum(c << (3 * i) for i, c in enumerate(self.cand))


def smooth(value, target, shift):
    rounding = 1 << (shift - 1) if shift else 0
    return value + ((target - value + rounding) >> shift)


def merge_taps(tracked, entries, shift, max_age):
    taps    = list(tracked)
    ops     = [OP_KEEP] * NUM_TAPS
    cand    = [0] * NUM_TAPS
    matched = set()

    # match and age
    for i, tap in enumerate(tracked):
        if not tap.valid:
            continue
        c = next((c for c, e in enumerate(entries) if e.valid and e.delay == tap.delay), None)
        if c is not None:
            taps[i] = Tap(True, 0, tap.delay, smooth(tap.power, entries[c].power, shift))
            ops[i]  = OP_SMOOTH
            cand[i] = c
            matched.add(c)
        elif tap.age + 1 > max_age:
            taps[i] = Tap()
        else:
            taps[i] = Tap(True, tap.age + 1, tap.delay, tap.power)

    # allocate free slots, strongest candidate first
    free = [i for i, tap in enumerate(taps) if not tap.valid]
    for c, entry in enumerate(entries):
        if entry.valid and c not in matched and free:
            i       = free.pop(0)
            taps[i] = Tap(True, 0, entry.delay, entry.power)
            ops[i]  = OP_LOAD
            cand[i] = c

    for i, tap in enumerate(taps):
        if not tap.valid:
            ops[i] = OP_CLEAR

    return taps, ops, cand


def apply_ops(gains, cand_gains, ops, cand, shift):
    result = []
    for i, op in enumerate(ops):
        old, new = gains[i], cand_gains[cand[i]]
        if op == OP_SMOOTH:
            result.append([(smooth(gi, ci, shift), smooth(gq, cq, shift))
                           for (gi, gq), (ci, cq) in zip(old, new)])
        elif op == OP_LOAD:
            result.append(list(new))
        elif op == OP_CLEAR:
            result.append([(0, 0)] * NUM_PORTS)
        else:
            result.append(list(old))
    return result


# =============================================================================
# Reconstruction and normalization
# =============================================================================


def quarter_cos_sin(m):
    q, r = divmod(m % NUM_BINS, 32)
    wc   = QUARTER_WAVE
    cos  = (wc[r], -wc[32 - r], -wc[r], wc[32 - r])[q]
    sin  = (wc[32 - r], wc[r], -wc[32 - r], -wc[r])[q]
    return cos, sin


def twiddle(m):
    cos, sin = quarter_cos_sin(m)
    return cos, -sin


def reconstruct(taps, gains, subband):
    values = []
    for p in range(NUM_PORTS):
        re = im = 0
        for tap, tap_gains in zip(taps, gains):
            if tap.valid:
                twr, twi = twiddle(subband * tap.delay)
                gi, gq   = tap_gains[p]
            else:
                twr = twi = gi = gq = 0
            re = signed(re + gi * twr - gq * twi, ACC_W)
            im = signed(im + gi * twi + gq * twr, ACC_W)
        values.append((re, im))
    return values


def magnitude(values):
    result = 0
    for v in values:
        result |= (~v if v < 0 else v) & mask(ACC_W - 1)
    return result


def exponent(values):
    low, high = -(1 << (OUT_W - 1)), (1 << (OUT_W - 1)) - 1
    for e in range(MAX_EXPONENT + 1):
        if all(low <= v >> e <= high for v in values):
            return e
    raise ValueError("value outside the 22-bit range")


def normalize(pairs):
    flat = [v for pair in pairs for v in pair]
    e    = exponent(flat)
    return e, [(i >> e, q >> e) for i, q in pairs]


# =============================================================================
# Queries and output beats
# =============================================================================


@dataclass(frozen=True)
class Query:
    user:   int
    first:  int
    count:  int         # subbands, 1 to 128
    stride: int

    @classmethod
    def decode(cls, word):
        return cls(word & 0x3F, word >> 6 & 0x7F, (word >> 13 & 0x7F) + 1, word >> 20 & 0x7F)

    def word(self, reserved=0):
        return (reserved << 27 | self.stride << 20 | (self.count - 1) << 13
                | self.first << 6 | self.user)

    def subbands(self):
        return [(self.first + k * self.stride) % NUM_BINS for k in range(self.count)]


@dataclass(frozen=True)
class OutBeat:
    tdata: int
    tuser: int
    tlast: bool

    def line(self):
        return f"{int(self.tlast) << 209 | self.tuser << 192 | self.tdata:053x}"


def vector_beats(user, subband, e, samples, last):
    beats = []
    for k in range(NUM_SLICES):
        tdata = 0
        for p in range(SLICE_PORTS):
            i, q   = samples[SLICE_PORTS * k + p]
            tdata |= ((i & mask(OUT_W)) | (q & mask(OUT_W)) << OUT_W) << (2 * OUT_W * p)
        tuser = e | user << 4 | subband << 10
        beats.append(OutBeat(tdata, tuser, last and k == NUM_SLICES - 1))
    return beats


# =============================================================================
# Block state
# =============================================================================


class SrsModel:
    """Revision "B" holds MARGIN in TRK_CTRL[5:4]; in revision "A" those bits are reserved."""

    def __init__(self, revision="A"):
        if revision not in ("A", "B"):
            raise ValueError(f"no revision {revision}")
        self.revision = revision
        self.reset()

    def reset(self):
        self.noise_floor  = 0
        self.smooth       = 1
        self.max_age      = 3
        self.merge_en     = True
        self.margin       = 0
        self.bin_err      = False
        self.window_count = 0
        self.error_count  = 0
        self.user_valid   = [False] * NUM_USERS
        self.taps         = [[Tap()] * NUM_TAPS for _ in range(NUM_USERS)]
        self.gains        = [[[(0, 0)] * NUM_PORTS for _ in range(NUM_TAPS)]
                             for _ in range(NUM_USERS)]
        self.ingest       = Ingest()
        self.merges       = []

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def write_register(self, address, value):
        address &= 0xFFC
        if address == REG_STATUS and value & 1:
            self.bin_err = False
        elif address == REG_NOISE_FLOOR:
            self.noise_floor = value & mask(BP_W)
        elif address == REG_SMOOTH:
            self.smooth = value & 0x3
        elif address == REG_MAX_AGE:
            self.max_age = value & 0x7
        elif address == REG_TRK_CTRL:
            self.merge_en = bool(value & 1)
            if self.revision == "B":
                self.margin = value >> 4 & 0x3
            if value & 2:
                self.user_valid = [False] * NUM_USERS

    def read_register(self, address):
        bits = sum(int(v) << u for u, v in enumerate(self.user_valid))
        values = {
            REG_ID:           ID_VALUE,
            REG_CONFIG:       CONFIG_VALUE,
            REG_STATUS:       int(self.bin_err),
            REG_WINDOW_COUNT: self.window_count,
            REG_ERROR_COUNT:  self.error_count,
            REG_NOISE_FLOOR:  self.noise_floor,
            REG_SMOOTH:       self.smooth,
            REG_MAX_AGE:      self.max_age,
            REG_TRK_CTRL:     int(self.merge_en) | self.margin << 4,
            REG_USER_VALID0:  bits & 0xFFFFFFFF,
            REG_USER_VALID1:  bits >> 32,
        }
        return values.get(address & 0xFFC, 0)

    # -------------------------------------------------------------------------
    # Ingest and merge
    # -------------------------------------------------------------------------

    def feed(self, streams):
        windows, errors = self.ingest.feed(streams)
        if errors:
            self.bin_err     = True
            self.error_count = (self.error_count + len(errors)) & 0xFFFF
        return [self.take_window(w) for w in windows], errors

    def take_window(self, window):
        self.window_count = (self.window_count + 1) & 0xFFFF
        candidates = strongest_bins(window.samples, self.noise_floor, margin=self.margin)
        if not self.merge_en:
            return None
        return self.merge(window.user, candidates)

    def merge(self, user, candidates):
        tracked = self.tracked(user)
        taps, ops, cand = merge_taps(tracked, candidates.entries, self.smooth, self.max_age)
        self.gains[user] = apply_ops(self.gains[user], candidates.gains, ops, cand, self.smooth)
        self.taps[user]  = taps
        self.user_valid[user] = True
        result = MergeResult(user, tracked, taps, ops, cand, candidates)
        self.merges.append(result)
        return result

    # -------------------------------------------------------------------------
    # Tracked state
    # -------------------------------------------------------------------------

    def tracked(self, user):
        return list(self.taps[user]) if self.user_valid[user] else [Tap()] * NUM_TAPS

    def list_word(self, user):
        return sum(tap.word() << (32 * i) for i, tap in enumerate(self.taps[user]))

    def gain_word(self, slice_index, user, word):
        tap, half = word // 2, word % 2
        ports     = self.gains[user][tap][SLICE_PORTS * slice_index + 4 * half:][:4]
        return pack_ports(ports)

    def raw_vector(self, user, subband):
        if not self.user_valid[user]:
            return [(0, 0)] * NUM_PORTS
        return reconstruct(self.taps[user], self.gains[user], subband)

    def vector(self, user, subband):
        return normalize(self.raw_vector(user, subband))

    def query(self, word):
        query = Query.decode(word)
        beats = []
        subbands = query.subbands()
        for k, subband in enumerate(subbands):
            e, samples = self.vector(query.user, subband)
            beats += vector_beats(query.user, subband, e, samples, k == len(subbands) - 1)
        return beats


# =============================================================================
# Gain-bank schedule
# =============================================================================


@dataclass
class ScheduleCycle:
    reads: list = field(default_factory=list)   # (bank, address)
    gains: list = field(default_factory=list)   # (tap, slice port)


def word_location(user, word):
    return word % NUM_BANKS, NUM_BANKS * user + word // NUM_BANKS


def location_word(user, bank, address):
    return NUM_BANKS * (address - NUM_BANKS * user) + bank


def gain_word_index(tap, port):
    return 2 * tap + port // 4


def gain_schedule(num_macs, user=0):
    """Words are read in order as late as the multiply-accumulates allow."""
    order  = [(w // 2, 4 * (w % 2) + j) for w in range(USER_WORDS) for j in range(4)]
    cycles = []
    read   = 0
    used   = 0
    while used < len(order):
        gains  = order[used:used + num_macs]
        used  += len(gains)
        needed = ceil(used / 4)
        cycles.append(ScheduleCycle([word_location(user, w) for w in range(read, needed)], gains))
        read = needed
    return cycles


def check_gain_schedule(cycles, num_macs, user=0):
    banks_per_cycle = ceil(num_macs / NUM_BANKS)
    all_gains       = {(t, p) for t in range(NUM_TAPS) for p in range(SLICE_PORTS)}
    available       = set()
    uses            = Counter()

    assert len(cycles) == ceil(len(all_gains) / num_macs), "cycles per subband"
    for n, cycle in enumerate(cycles):
        banks = [bank for bank, _ in cycle.reads]
        assert len(banks) == len(set(banks)), f"bank read twice in cycle {n}"
        assert len(banks) <= banks_per_cycle, f"too many banks in cycle {n}"
        assert NUM_BANKS - len(banks) >= NUM_BANKS - banks_per_cycle, f"merge starved in cycle {n}"
        for bank, address in cycle.reads:
            word = location_word(user, bank, address)
            assert 0 <= word < USER_WORDS, f"foreign word in cycle {n}"
            available.add(word)
        assert len(cycle.gains) <= num_macs, f"too many gains in cycle {n}"
        for tap, port in cycle.gains:
            assert gain_word_index(tap, port) in available, f"gain used before read in cycle {n}"
            uses[(tap, port)] += 1

    assert set(uses) == all_gains, "gain missing"
    assert all(count == 1 for count in uses.values()), "gain used twice"


def first_merge_period(t_last):
    return ceil((t_last + 16) / PERIOD) * PERIOD


def bank_accesses(t_merge, cycles):
    """Reconstruction in every period and one merge with all slots SMOOTH."""
    accesses = {c: [("reconstruction", (c % PERIOD) % NUM_BANKS)] for c in cycles}
    for w in range(USER_WORDS):
        for kind, cycle in (("merge read", t_merge + w + 1), ("merge write", t_merge + w + 7)):
            if cycle in accesses:
                accesses[cycle].append((kind, w % NUM_BANKS))
    return accesses


def check_merge_schedule(t_last, merge_start=first_merge_period):
    t_merge = merge_start(t_last)
    span    = range(t_merge - PERIOD, t_merge + 3 * PERIOD)

    for cycle, accesses in bank_accesses(t_merge, span).items():
        banks = [bank for _, bank in accesses]
        assert len(banks) == len(set(banks)), f"bank conflict in cycle {cycle}: {accesses}"

    # candidate lifetime
    assert t_merge + 1 >= t_last + 12 and t_merge + 22 <= t_last + 70, "candidates out of range"

    # same-user merge and reconstruction
    period_m = t_merge - t_merge % PERIOD
    for w in range(USER_WORDS):
        assert period_m + w < t_merge + w + 7 < period_m + PERIOD + w, f"word {w} seen out of order"
    list_read = period_m - PERIOD + 10
    assert list_read < t_merge + 8 < period_m + 10, "list seen out of order"

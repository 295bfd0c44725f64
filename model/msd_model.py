"""Reference model of the Nkongsamba-MSD pair decoder."""

import math
from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

# reply framing, in samples from a reply's first preamble sample
REPLY_SAMPLES = 1200
DATA_START = 80
CHIP_SAMPLES = 5
BIT_SAMPLES = 10
DATA_CHIPS = 224
DATA_BITS = 112
PREAMBLE_PULSES = (0, 10, 35, 45)
PREAMBLE_EDGES = (0, 5, 10, 15, 35, 40, 45, 50)

# detector and estimator
THRESHOLD_RESET = 40
HISTORY = 50
ON_CHIPS = (0, 2, 7, 9)
OFF_CHIPS = (1, 3, 4, 5, 6, 8)
LEVEL_PHASES = (1, 2, 3)
HALF_LEVEL_SCALE = 40
LEVEL_A_SAMPLES = 12
WINDOW_START = 80
WINDOW_SAMPLES = 200
WINDOW_TAKEN = 4
WINDOW_MARGIN = 8
WINDOW_SLACK = 4

# trellis
CRC_GENERATOR = 0x1FFF409
METRIC_BITS = 15
TOTAL_BITS = 20
MAX_STEPS = 448
STEP_NONE = 0
STEP_A = 1
STEP_B = 2

# chip level
BEAMS = 4
RESET_RELEASE_CYCLES = 8
BIST_RELEASE_CYCLES = 2200


# CRC-24 and DF17 messages

@lru_cache(maxsize=None)
def crc_constants():
    """Remainder of x^(111 - k) modulo the generator, for bit k."""
    constants = []
    for k in range(DATA_BITS):
        value = 1 << (DATA_BITS - 1 - k)
        for position in range(DATA_BITS - 1, 23, -1):
            if value >> position & 1:
                value ^= CRC_GENERATOR << (position - 24)
        constants.append(value)
    return tuple(constants)


def syndrome(bits):
    result = 0
    for bit, constant in zip(bits, crc_constants()):
        if bit:
            result ^= constant
    return result


def bits_from_int(value, width=DATA_BITS):
    return [value >> (width - 1 - k) & 1 for k in range(width)]


def bits_to_int(bits):
    value = 0
    for bit in bits:
        value = value << 1 | bit
    return value


def bits_from_hex(text):
    return bits_from_int(int(text, 16), 4 * len(text))


def with_parity(data_bits):
    """Append the 24 parity bits that give a zero syndrome."""
    bits = list(data_bits) + [0] * 24
    parity = syndrome(bits)
    return list(data_bits) + bits_from_int(parity, 24)


def df17_message(rng):
    data = [1, 0, 0, 0, 1] + [rng.getrandbits(1) for _ in range(83)]
    return with_parity(data)


# signal synthesis

def reply_mask(bits):
    """On samples of one reply, indexed from its first preamble sample."""
    mask = np.zeros(REPLY_SAMPLES, dtype=bool)
    for start in PREAMBLE_PULSES:
        mask[start:start + CHIP_SAMPLES] = True
    for k, bit in enumerate(bits):
        chip = DATA_START + BIT_SAMPLES * k + (0 if bit else CHIP_SAMPLES)
        mask[chip:chip + CHIP_SAMPLES] = True
    return mask


@dataclass
class Reply:
    start_half: int
    bits: list
    amplitude: int
    phase: float = 0.0


def beam_noise(length, rng):
    """Pulse noise and quiet floor for every sample of one beam.

    Both are drawn for every sample, so that the noise of a beam does not
    depend on where its replies lie.
    """
    pulse = []
    floor = []
    for _ in range(length):
        pulse.append(rng.randrange(5) - 2)
        floor.append(rng.randrange(4))
    return pulse, floor


def synthesize_beam(replies, noise):
    """One beam at 10 Msps, with carriers added by phase where replies meet.

    Levels are formed per half sample so that a reply may start half a
    sample late. A sample whose halves differ takes their rounded mean.
    """
    pulse, floor = noise
    length = len(pulse)
    halves = 2 * length
    carrier = np.zeros(halves, dtype=complex)
    lit = np.zeros(halves, dtype=bool)
    for reply in replies:
        mask = np.repeat(reply_mask(reply.bits), 2)
        begin = reply.start_half
        end = min(begin + mask.size, halves)
        if end <= begin:
            continue
        span = mask[:end - begin]
        carrier[begin:end][span] += reply.amplitude * np.exp(1j * reply.phase)
        lit[begin:end] |= span
    level = np.minimum(np.floor(np.abs(carrier) + 0.5), 255).astype(np.int64)
    mean = (level[0::2] + level[1::2] + 1) // 2
    on = lit[0::2] | lit[1::2]
    noisy = np.clip(mean + np.asarray(pulse, dtype=np.int64), 0, 255)
    return [int(value) for value in np.where(on, noisy, np.asarray(floor, dtype=np.int64))]


def both_on_level(amplitude_a, amplitude_b, phase):
    value = math.sqrt(amplitude_a ** 2 + amplitude_b ** 2
                      + 2 * amplitude_a * amplitude_b * math.cos(phase))
    return min(255, math.floor(value + 0.5))


def interleave(beams):
    """Bus words: bit 8 smp_frame, bits 7:0 the sample, beam 0 first."""
    length = len(beams[0])
    words = []
    for n in range(length):
        for beam in range(BEAMS):
            words.append((0x100 if beam == 0 else 0) | beams[beam][n])
    return words


def deinterleave(words):
    return [[word & 0xFF for word in words[beam::BEAMS]] for beam in range(BEAMS)]


# detector

@dataclass
class PairFound:
    beam: int
    t_a: int
    d0: int
    on_sum_a: int
    score_a: int
    level_b_sum: int
    level_b_count: int
    level_ab_sum: int
    level_ab_count: int
    score: int
    score_next: int
    found_at: int
    level_a_sum: int = 0
    later: list = field(default_factory=list)


def candidate_figures(padded):
    """Chip figures of every candidate start in a history-padded stream."""
    values = np.asarray(padded, dtype=np.int64)
    sums = np.concatenate(([0], np.cumsum(values)))
    count = values.size - HISTORY + 1
    chips = np.empty((10, count), dtype=np.int64)
    for i in range(10):
        begin = CHIP_SAMPLES * i
        chips[i] = sums[begin + CHIP_SAMPLES:begin + CHIP_SAMPLES + count] - sums[begin:begin + count]
    on = chips[list(ON_CHIPS)]
    off = chips[list(OFF_CHIPS)]
    return {
        "chips": chips,
        "on_sum": on.sum(axis=0),
        "off_sum": off.sum(axis=0),
        "on_min": on.min(axis=0),
        "off_max": off.max(axis=0),
        "score": on.sum(axis=0) - off.sum(axis=0),
    }


def a_on_in_preamble(r):
    return any(pulse <= r < pulse + CHIP_SAMPLES for pulse in PREAMBLE_PULSES)


def is_clear(d0, o):
    """True when no chip edge of A or B can fall inside sample tB + o.

    Either reply may start up to half a sample before or after its found
    start, so a sample next to a chip boundary of either may be partly
    covered.
    """
    return o % CHIP_SAMPLES in LEVEL_PHASES and (d0 + o) % CHIP_SAMPLES in LEVEL_PHASES


def level_a_samples(window):
    """Sum of A's clear preamble samples, k = 1 to 3 of each pulse chip.

    window[o] is the beam's sample at tA + o for o from 1 to HISTORY.
    """
    return sum(window[CHIP_SAMPLES * chip + phase] for chip in ON_CHIPS for phase in LEVEL_PHASES)


def level_samples(d0, on_sum_a, window):
    """Level samples of B's on chips, split by whether A is on under them.

    window[o] is the beam's sample at tB + o for o from 1 to HISTORY. A
    sample at r = d0 + o in A's data is judged by its partner five samples
    away in the same A bit, which lies in one of B's off chips and so
    reads A alone. Returns (b_sum, b_count, ab_sum, ab_count).
    """
    sums = [0, 0]
    counts = [0, 0]
    for chip in ON_CHIPS:
        for phase in LEVEL_PHASES:
            o = CHIP_SAMPLES * chip + phase
            r = d0 + o
            if not is_clear(d0, o):
                continue
            if r < DATA_START:
                a_on = a_on_in_preamble(r)
            elif r >= REPLY_SAMPLES:
                a_on = False
            else:
                first_chip = (r - DATA_START) % BIT_SAMPLES < CHIP_SAMPLES
                partner = o + CHIP_SAMPLES if first_chip else o - CHIP_SAMPLES
                if not 1 <= partner <= HISTORY:
                    continue
                a_on = HALF_LEVEL_SCALE * window[partner] < on_sum_a
            sums[a_on] += window[o]
            counts[a_on] += 1
    return sums[0], counts[0], sums[1], counts[1]


def detect(values, first_time, beam=0, threshold=THRESHOLD_RESET):
    """Run one beam's detector from a cleared state.

    values holds the beam's samples from sample time first_time on. The
    detector starts with zero history, as it leaves reset. Returns the
    pairs found and the number of singles counted.
    """
    thr5 = 5 * max(1, threshold)
    padded = [0] * HISTORY + list(values)
    figures = candidate_figures(padded)
    on_sum = figures["on_sum"]
    on_min = figures["on_min"]
    off_max = figures["off_max"]
    score = figures["score"]
    origin = first_time - HISTORY

    state = "idle"
    t_a = t_b = 0
    on_sum_a = score_a = level_a_sum = 0
    pairs = []
    singles = 0
    for index in range(len(values)):
        q = origin + index
        own_score = int(score[index])
        own_on_min = int(on_min[index])
        peak = own_score >= int(score[index + 1])

        # run-out
        if state == "a_open" and q - t_a >= REPLY_SAMPLES:
            singles += 1
            state = "idle"
        if state == "b_open" and q - t_b >= REPLY_SAMPLES:
            state = "idle"

        if state == "idle":
            pass_a = own_on_min >= thr5 and 2 * int(off_max[index]) <= own_on_min
            if pass_a and peak:
                state = "a_open"
                t_a = q
                on_sum_a = int(on_sum[index])
                score_a = own_score
                level_a_sum = level_a_samples(padded[index:index + HISTORY + 1])
        elif state == "a_open":
            pass_b = own_on_min >= thr5 and 8 * own_on_min >= 3 * on_sum_a
            if 1 <= q - t_a <= REPLY_SAMPLES - 1 and pass_b and peak:
                state = "b_open"
                t_b = q
                b_sum, b_count, ab_sum, ab_count = level_samples(q - t_a, on_sum_a, padded[index:index + HISTORY + 1])
                pairs.append(PairFound(
                    beam=beam,
                    t_a=t_a,
                    d0=q - t_a,
                    on_sum_a=on_sum_a,
                    score_a=score_a,
                    level_b_sum=b_sum,
                    level_b_count=b_count,
                    level_ab_sum=ab_sum,
                    level_ab_count=ab_count,
                    score=own_score,
                    score_next=int(score[index + 1]),
                    found_at=q + HISTORY,
                    level_a_sum=level_a_sum,
                    later=list(values[q - first_time + WINDOW_START:q - first_time + WINDOW_START + WINDOW_SAMPLES]),
                ))
    return pairs, singles


# estimator

@dataclass
class Estimate:
    la: int
    lb: int
    lab: int
    frac: int
    h: int
    d_lo: int
    d_hi: int
    released: bool = True
    waited: int = 0


def rounded_mean(total, count):
    return (total + count // 2) // count


def measure_missing_level(d0, la, known, later):
    """The level that no level sample shows, read from B's data.

    later[i] is the sample at tB + WINDOW_START + i. Far clear samples vote
    for two candidate levels: a far sample joins the first candidate with
    votes that it agrees with, else starts a candidate in the first slot
    without votes, else takes a vote from each. The fourth sample counted
    for either gives the level as the mean of those four. Without such a
    candidate the level is the known one when about half of the clear
    samples lie near it, the rounded mean of the candidate with more
    samples (the first on a tie) when the balance ends at -4 or below and
    that candidate holds two or more samples and at least half of
    -balance, and otherwise LA moved by the samples' deviation from it.
    Returns (level, samples waited, released): the pair is released at the
    fourth counted sample or at the end of the window, and not at all when
    the samples end first.
    """
    margin = la // WINDOW_MARGIN
    center = [0, 0]
    votes = [0, 0]
    total = [0, 0]
    count = [0, 0]
    balance = deviation = 0
    for index, value in enumerate(later[:WINDOW_SAMPLES]):
        if not is_clear(d0, WINDOW_START + index):
            continue
        balance += 1 if abs(value - known) <= 3 * margin else -1
        if abs(value - la) <= margin:
            deviation += value - la
        far = value > 2 * margin and abs(value - la) > margin and abs(value - known) > margin
        if not far:
            continue
        joined = [slot for slot in (0, 1) if votes[slot] and abs(value - center[slot]) <= 2 * margin]
        empty = [slot for slot in (0, 1) if not votes[slot]]
        if joined:
            slot = joined[0]
            votes[slot] += 1
            total[slot] += value
            count[slot] += 1
            if count[slot] == WINDOW_TAKEN:
                return rounded_mean(total[slot], count[slot]), index + 1, True
        elif empty:
            slot = empty[0]
            center[slot], votes[slot], total[slot], count[slot] = value, 1, value, 1
        else:
            votes = [votes[0] - 1, votes[1] - 1]
    released = len(later) >= WINDOW_SAMPLES
    # -balance / 2 samples left LK; a candidate of two or more that holds
    # them all is the missing level
    slot = 1 if count[1] > count[0] else 0
    if balance <= -WINDOW_SLACK and count[slot] >= 2 and 2 * count[slot] >= -balance:
        return rounded_mean(total[slot], count[slot]), WINDOW_SAMPLES, released
    if balance >= -WINDOW_SLACK:
        return known, WINDOW_SAMPLES, released
    # near LA: off LA by the deviation over half the power of two at or
    # above -balance, rounded
    order = (-balance - 1).bit_length()
    step = min((2 * abs(deviation) + (1 << (order - 1))) >> order, margin)
    level = min(la + step, 255) if deviation >= 0 else la - step
    return level, WINDOW_SAMPLES, released


def estimate(pair):
    la = rounded_mean(pair.level_a_sum, LEVEL_A_SAMPLES)
    lb = rounded_mean(pair.level_b_sum, pair.level_b_count) if pair.level_b_count else None
    lab = rounded_mean(pair.level_ab_sum, pair.level_ab_count) if pair.level_ab_count else None
    released = True
    waited = 0
    # a level that no level sample shows is measured in B's data
    if lb is None:
        lb, waited, released = measure_missing_level(pair.d0, la, lab, pair.later)
    elif lab is None:
        lab, waited, released = measure_missing_level(pair.d0, la, lb, pair.later)
    frac = 1 if 4 * pair.score_next >= 3 * pair.score else 0
    h = 2 * pair.d0 + frac
    d_lo = max(1, (h - 1) // 2)
    return Estimate(la=la, lb=lb, lab=lab, frac=frac, h=h, d_lo=d_lo, d_hi=d_lo + 1,
                    released=released, waited=waited)


# lane step schedule

@dataclass
class Step:
    kind: int
    start: int
    bit: int
    parts: list = field(default_factory=list)


def is_scored(r, d):
    return r >= DATA_START and (r < REPLY_SAMPLES or d + DATA_START <= r < d + REPLY_SAMPLES)


def bit_starting(offset):
    """The data bit that starts at this offset from a reply's data, or None."""
    if offset < 0 or offset % BIT_SAMPLES or offset // BIT_SAMPLES >= DATA_BITS:
        return None
    return offset // BIT_SAMPLES


@lru_cache(maxsize=None)
def pass_steps(d):
    """Steps of a pass at offset d, each with its scored sub-segments.

    A part is a half-open range of sample positions from tA. A split step
    at a shared bit start is an A shift with no parts and then a B shift
    with the window's parts.
    """
    a_starts = [DATA_START + CHIP_SAMPLES * j for j in range(DATA_CHIPS)]
    b_starts = [d + start for start in a_starts]
    starts = sorted(set(a_starts) | set(b_starts))
    split_points = {d + edge for edge in PREAMBLE_EDGES} | {REPLY_SAMPLES}

    steps = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else d + REPLY_SAMPLES
        scored = [r for r in range(start, end) if is_scored(r, d)]
        inside = sorted(point for point in split_points
                        if scored[0] < point <= scored[-1])
        if len(inside) > 1:
            raise ValueError(f"window at {start} for d = {d} has {len(inside)} split points")
        parts = []
        low = scored[0]
        for point in inside:
            parts.append((low, point))
            low = point
        parts.append((low, scored[-1] + 1))
        for low, high in parts:
            if any(not is_scored(r, d) for r in range(low, high)):
                raise ValueError(f"part {low}..{high} for d = {d} is not all scored")

        a_bit = bit_starting(start - DATA_START)
        b_bit = bit_starting(start - d - DATA_START)
        if a_bit is not None and b_bit is not None:
            steps.append(Step(STEP_A, start, a_bit, []))
            steps.append(Step(STEP_B, start, b_bit, parts))
        elif a_bit is not None:
            steps.append(Step(STEP_A, start, a_bit, parts))
        elif b_bit is not None:
            steps.append(Step(STEP_B, start, b_bit, parts))
        else:
            steps.append(Step(STEP_NONE, start, -1, parts))
    return tuple(steps)


def reply_on(r, start, current_bit):
    """Whether a reply starting at position start is on at r."""
    local = r - start
    if DATA_START <= local < REPLY_SAMPLES:
        chip = (local - DATA_START) // CHIP_SAMPLES
        return (chip % 2 == 0) == (current_bit == 1)
    return any(pulse <= local < pulse + CHIP_SAMPLES for pulse in PREAMBLE_PULSES)


def level(r, d, a_bit, b_bit, levels):
    la, lb, lab = levels
    a_on = DATA_START <= r < REPLY_SAMPLES and reply_on(r, 0, a_bit)
    b_on = reply_on(r, d, b_bit)
    if a_on and b_on:
        return lab
    if a_on:
        return la
    if b_on:
        return lb
    return 0


def branch_metrics(step, sums, d, levels):
    """BM for the four (A bit, B bit) choices of the state's current bits."""
    metrics = [[0, 0], [0, 0]]
    for a_bit in (0, 1):
        for b_bit in (0, 1):
            total = 0
            for low, high in step.parts:
                part_level = level(low, d, a_bit, b_bit, levels)
                if any(level(r, d, a_bit, b_bit, levels) != part_level for r in range(low + 1, high)):
                    raise ValueError(f"level changes inside part {low}..{high} for d = {d}")
                total += abs(int(sums[high] - sums[low]) - (high - low) * part_level)
            metrics[a_bit][b_bit] = total
    return metrics


# trellis pass

@dataclass
class PassResult:
    d: int
    steps: list
    decisions: list
    best: int
    final_metric: int
    bits_a: list
    bits_b: list
    syndrome_a: int
    syndrome_b: int
    metrics: list

    @property
    def zero_syndromes(self):
        return int(self.syndrome_a == 0) + int(self.syndrome_b == 0)

    def summary(self):
        return (self.decisions, self.best, self.final_metric, self.bits_a, self.bits_b)


def a_predecessor(s, x):
    return (s >> 2 & 1) << 3 | x << 2 | (s & 3)


def b_predecessor(s, x):
    return (s & 0xC) | (s & 1) << 1 | x


def decode_pass(samples, d, la, lb, lab, metric_bits=METRIC_BITS):
    """One pass at offset d over samples indexed from tA.

    metric_bits None runs the same trellis on unbounded integers, which
    the modulo version must match.
    """
    sums = np.concatenate(([0], np.cumsum(np.asarray(samples[:d + REPLY_SAMPLES], dtype=np.int64))))
    steps = pass_steps(d)
    levels = (la, lb, lab)

    if metric_bits is None:
        def less(x, y):
            return x < y

        def wrap(x):
            return x

        def difference(x, y):
            return x - y
    else:
        modulus = 1 << metric_bits
        half = modulus >> 1

        def difference(x, y):
            value = (x - y) % modulus
            return value - modulus if value >= half else value

        def less(x, y):
            return difference(x, y) < 0

        def wrap(x):
            return x % modulus

    total_mask = (1 << TOTAL_BITS) - 1
    metrics = [0] * 16
    total = 0
    decisions = []
    for step in steps:
        bm = branch_metrics(step, sums, d, levels)
        new = [0] * 16
        word = 0
        for s in range(16):
            metric = bm[s >> 3 & 1][s >> 1 & 1]
            if step.kind == STEP_NONE:
                new[s] = wrap(metrics[s] + metric)
                continue
            if step.kind == STEP_A:
                p0 = a_predecessor(s, 0)
                p1 = a_predecessor(s, 1)
            else:
                p0 = b_predecessor(s, 0)
                p1 = b_predecessor(s, 1)
            decision = 1 if less(metrics[p1], metrics[p0]) else 0
            word |= decision << s
            new[s] = wrap(metrics[p1 if decision else p0] + metric)
        total = (total + difference(new[0], metrics[0])) & total_mask
        metrics = new
        decisions.append(word)

    best = 0
    for s in range(1, 16):
        if less(metrics[s], metrics[best]):
            best = s
    final_metric = (total + difference(metrics[best], metrics[0])) & total_mask

    bits_a = [0] * DATA_BITS
    bits_b = [0] * DATA_BITS
    state = best
    for step, word in zip(reversed(steps), reversed(decisions)):
        decision = word >> state & 1
        if step.kind == STEP_A:
            bits_a[step.bit] = state >> 3 & 1
            state = a_predecessor(state, decision)
        elif step.kind == STEP_B:
            bits_b[step.bit] = state >> 1 & 1
            state = b_predecessor(state, decision)

    return PassResult(
        d=d,
        steps=list(steps),
        decisions=decisions,
        best=best,
        final_metric=final_metric,
        bits_a=bits_a,
        bits_b=bits_b,
        syndrome_a=syndrome(bits_a),
        syndrome_b=syndrome(bits_b),
        metrics=metrics,
    )


def better_pass(first, second):
    """0 for the first pass, 1 for the second."""
    if second.zero_syndromes != first.zero_syndromes:
        return 1 if second.zero_syndromes > first.zero_syndromes else 0
    return 1 if second.final_metric < first.final_metric else 0


# records

def record_bytes(reply, own_ok, other_ok, pass_index, beam, bits, tick, amplitude, second=0):
    head = reply << 7 | own_ok << 6 | other_ok << 5 | pass_index << 4 | beam << 2
    message = bits_to_int(bits).to_bytes(14, "big")
    stamp = [second & 0xFF, tick >> 16 & 0xFF, tick >> 8 & 0xFF, tick & 0xFF]
    return [head] + list(message) + stamp + [amplitude]


def pair_records(beam, t_a, est, chosen_index, chosen):
    """A's and B's records, stamped for a PPS edge at sample time 0."""
    ok_a = int(chosen.syndrome_a == 0)
    ok_b = int(chosen.syndrome_b == 0)
    record_a = record_bytes(0, ok_a, ok_b, chosen_index, beam, chosen.bits_a, t_a, est.la)
    record_b = record_bytes(1, ok_b, ok_a, chosen_index, beam, chosen.bits_b, t_a + chosen.d, est.lb)
    return record_a, record_b


# whole chip

@dataclass
class ChipPair:
    found: PairFound
    estimate: Estimate
    passes: list
    chosen: int
    flag: int
    first_line: int
    last_line: int
    records: tuple
    samples: list

    @property
    def beam(self):
        return self.found.beam

    @property
    def chosen_pass(self):
        return self.passes[self.chosen]


@dataclass
class ResetWindow:
    """A datapath reset from bus cycle start until the estimated release."""
    start: int
    release: int


def rst_window(fall, low_cycles):
    return ResetWindow(fall, fall + low_cycles + RESET_RELEASE_CYCLES)


def bist_window(start):
    return ResetWindow(start, start + BIST_RELEASE_CYCLES)


def pair_lines(beam, t_a, est):
    first = BEAMS * t_a + beam
    last = BEAMS * (t_a + est.d_hi + REPLY_SAMPLES - 1) + beam
    return first, last


def run_chip(words, windows=(), threshold=THRESHOLD_RESET, settle_lines=1000):
    """Detect and decode every pair of a bus stream.

    Each reset window clears the detector at its first bus cycle and
    restarts it at the first beam 0 sample time at or after its release.
    A pair is flagged when its lines, or the settle_lines after them in
    which its records go out, meet a window.
    """
    beams = deinterleave(words)
    length = len(beams[0])
    windows = sorted(windows, key=lambda window: window.start)

    found = []
    singles = 0
    for beam in range(BEAMS):
        bounds = [0]
        for window in windows:
            bounds.append(min(length, -(-(window.start - beam) // BEAMS)))
            bounds.append(-(-window.release // BEAMS))
        bounds.append(length)
        for begin, end in zip(bounds[0::2], bounds[1::2]):
            if end > begin:
                pairs, count = detect(beams[beam][begin:end], begin, beam, threshold)
                found.extend(pairs)
                singles += count
    found.sort(key=lambda pair: BEAMS * pair.found_at + pair.beam)

    results = []
    for pair in found:
        est = estimate(pair)
        if not est.released:
            continue
        samples = beams[pair.beam][pair.t_a:pair.t_a + 2 * REPLY_SAMPLES]
        samples = samples + [0] * (2 * REPLY_SAMPLES - len(samples))
        passes = [decode_pass(samples, d, est.la, est.lb, est.lab) for d in (est.d_lo, est.d_hi)]
        chosen = better_pass(passes[0], passes[1])
        first, last = pair_lines(pair.beam, pair.t_a, est)
        flag = int(any(first < window.release and last + settle_lines >= window.start for window in windows))
        records = pair_records(pair.beam, pair.t_a, est, chosen, passes[chosen])
        results.append(ChipPair(pair, est, passes, chosen, flag, first, last, records, samples))
    return results, singles

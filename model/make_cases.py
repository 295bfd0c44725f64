#!/usr/bin/env python3
"""Write the chip and lane test cases under tests/cases/ from the model."""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import msd_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
LEAD_TIMES = 100
TAIL_TIMES = 600
RESET_LOW_CYCLES = 40
FULL_SCALE = 220
FULL_SCALE_A = 165
FULL_SCALE_B = 255
ATTEMPTS = 400
HOLD_PAIRS = 50
HOLD_SPACING = 340
HOLD_OFFSETS = [61, 80, 95.5, 100, 117, 130, 137.5, 90]


@dataclass
class PlannedReply:
    """A pair (offset_half set) or a single reply (offset_half None)."""
    beam: int
    t_a: int
    offset_half: int
    amplitude_a: int
    amplitude_b: int = 0
    need_14_bit_failure: bool = False
    flip_a: tuple = ()
    flip_b: tuple = ()
    b_bits_sent: int = model.DATA_BITS
    # A's and B's messages in hex, and B's carrier phase against A's in
    # radians; a pair with both fixed is played as given, never redrawn
    messages: tuple = ()
    phase: float = None
    # no noise in the pair's beam from 2 HISTORY before A to HISTORY past
    # its end, but for one sample at tB + offset that reads value where
    # both replies are off or A alone is on
    quiet: bool = False
    noise_sample: tuple = ()

    @property
    def pinned(self):
        return bool(self.messages) and self.phase is not None


@dataclass
class ChipCase:
    name: str
    seed: int
    length: int
    plan: list
    rst_fall: int = 0
    bist_start: int = 0
    # pinned pairs that the model does not resolve, with the problem
    unresolved: list = field(default_factory=list)


def pair(beam, t_a, offset, amplitude_a, amplitude_b, **options):
    return PlannedReply(beam, t_a, round(2 * offset), amplitude_a, amplitude_b, **options)


def single(beam, t_a, amplitude):
    return PlannedReply(beam, t_a, None, amplitude)


# Two pairs that the estimator must resolve as given, each alone in a
# quiet beam. In the first, B's carrier is 177 degrees from A's, so a
# sample with both on reads about 108, well below B alone. In the second,
# A's bits 11, 12, 15 and 16 put A on under all four of B's preamble
# pulses, so no pulse shows B alone.
OPPOSED_PAIR = pair(1, 637, 151, 58, 166, phase=3.09,
                    messages=("8B36B26E65D672CF73B4065A34A9", "8F35ABAF6FB783890A737AF08A76"))
COVERED_PAIR = pair(1, 759, 195, 61, 174, phase=-0.18,
                    messages=("8D85E9D16FF1721D99E6FA1359F2", "8E599B178ABBE321386ABF561A9A"))

# Three pairs whose carriers are far apart and whose level samples show
# one kind of sample only, so the other level must be measured in B's
# data. In the first, A is off under all of B's level samples and both
# on reads about 106 against B's 163. In the second, A's bits 44, 45, 48
# and 49 put A on under all of them, and both on reads about 157 against
# B's 215. In the third, B starts half a sample before the sample at
# which it is found, and A is on under all of its level samples.
B_ALONE_PAIR = pair(0, 1000, 225, 58, 163, phase=2.97,
                    messages=("8A6946A27F035D703982C7D77B85", "8C2EBC03A1A29B4535C1C0982841"))
A_UNDER_PAIR = pair(3, 1000, 525, 69, 215, phase=2.65,
                    messages=("8E9551534EB0DE58A0339B995509", "8A377753BE1634BA1234C97AB7E9"))
EARLY_B_PAIR = pair(1, 1000, 156.5, 58, 164, phase=3.04,
                    messages=("881B3CB6D3B9A153D7225DBDCF07", "8E4E3B8DA8E6A0E36204CE6790E8"))

# Four pairs whose missing level must be measured, each alone in a quiet
# beam and on whole samples. In the first two one sample where both
# replies are off reads a few counts: 7 at tB + 86 with A off under every
# level sample and both on at 200, and 8 at tB + 91 with A on under every
# level sample and B at 176. In the last two A is off under every level
# sample and both on lies within LA / 8 of A alone: 50 against A's 56,
# and 64 against A's 59.
NOISE_BEFORE_LAB_PAIR = pair(0, 1000, 365, 54, 156, phase=0.73, quiet=True, noise_sample=(86, 7),
                             messages=("8E0695456AC962C56E2AD4EDEB35", "8A0DCCF05AFB727299F0755950FC"))
NOISE_BEFORE_LB_PAIR = pair(1, 1000, 545, 60, 176, phase=-2.24, quiet=True, noise_sample=(91, 8),
                            messages=("8FF20CFA4336E550AFD46E3F1113", "8F6211C8DFB4D5BF6B7CEC87D99C"))
BELOW_A_PAIR = pair(2, 1000, 165, 56, 105, phase=3.05, quiet=True,
                    messages=("8AD2848F419E9266E800BAD29331", "8C91CAE94E5A6C476CA523AE678E"))
ABOVE_A_PAIR = pair(3, 1000, 185, 59, 123, phase=3.13, quiet=True,
                    messages=("8A7033F20EBD5E1CAE954A168939", "8BFD546D6B78E40DE1399B705C83"))

# Four pairs in which A ends inside B's watch, each alone in a quiet beam
# and on whole samples. A is off under every level sample, so both on is
# measured, and it shows in only three clear samples of the watch, those
# before A's last sample. Both on reads 244, 215, 89 and 172.
A_IN_WATCH_PAIRS = (
    pair(0, 1000, 1105, 62, 191, phase=0.62, quiet=True,
         messages=("8A693109C3F52D2E2A28205957CD", "8E57F47ABC06BC79FA3E6880ECF5")),
    pair(1, 1000, 1073, 53, 164, phase=0.29, quiet=True,
         messages=("8971A7CD6B1427A67263A7645EE5", "8CCC30469116B33BB14C9973986E")),
    pair(2, 1000, 1105, 54, 115, phase=-2.29, quiet=True,
         messages=("8C471E9E176B03F2F74772C21DDD", "8E42B7A02573247DE68A06B6E572")),
    pair(3, 1000, 1095, 47, 127, phase=-0.32, quiet=True,
         messages=("8F8CA4D57497F1A5150FA4BABA88", "88B7B847641C4166AAD30AC4621A")),
)

# Four pairs whose both on shows in exactly four clear samples of the
# watch, each alone in a quiet beam and on whole samples, with A off under
# every level sample. One clear sample of A alone in the watch reads m + 1
# or m + 2 below A, so it is far and agrees with no level: 52 at tB + 128
# against A's 60, 51 at tB + 126 and at tB + 86 against 59, and 42 at
# tB + 93 against 49. Both on reads 201, 236, 179 and 170.
FAR_A_ALONE_PAIRS = (
    pair(0, 1000, 288, 60, 142, phase=-0.19, quiet=True, noise_sample=(128, 52),
         messages=("8AE2E9E322400CA939F9D4BA5BFF", "8BA5DC9B0C65AD33BD31703F7C44")),
    pair(1, 1000, 217, 59, 179, phase=0.31, quiet=True, noise_sample=(126, 51),
         messages=("88560423E4D5B1E78F4746CDA8DA", "8CF99ADFE7778E413DBF4D1750C0")),
    pair(2, 1000, 232, 59, 140, phase=1.01, quiet=True, noise_sample=(86, 51),
         messages=("88843268621515404E1478A3941F", "8FCEA9DB83A089321F139B048257")),
    pair(3, 1000, 318, 49, 124, phase=0.38, quiet=True, noise_sample=(93, 42),
         messages=("89F03E3C5A54D87F144C95999412", "8D2F2E3D79CADCE7D178736C2BF8")),
)

PINNED_PAIRS = {
    "opposed": OPPOSED_PAIR,
    "covered": COVERED_PAIR,
    "B alone": B_ALONE_PAIR,
    "A under": A_UNDER_PAIR,
    "early B": EARLY_B_PAIR,
    "noise before LAB": NOISE_BEFORE_LAB_PAIR,
    "noise before LB": NOISE_BEFORE_LB_PAIR,
    "both on below A": BELOW_A_PAIR,
    "both on above A": ABOVE_A_PAIR,
    "A in watch, both on 244": A_IN_WATCH_PAIRS[0],
    "A in watch, both on 215": A_IN_WATCH_PAIRS[1],
    "A in watch, both on 89": A_IN_WATCH_PAIRS[2],
    "A in watch, both on 172": A_IN_WATCH_PAIRS[3],
    "far A alone, both on 201": FAR_A_ALONE_PAIRS[0],
    "far A alone, both on 236": FAR_A_ALONE_PAIRS[1],
    "far A alone, both on 179": FAR_A_ALONE_PAIRS[2],
    "far A alone, both on 170": FAR_A_ALONE_PAIRS[3],
}

# A pinned pair's levels must lie this close to its amplitudes, which
# covers the pulse noise of -2 to 2 and the rounding of a mean.
LEVEL_TOLERANCE = 3


def end_time(planned):
    if planned.offset_half is None:
        return planned.t_a + model.REPLY_SAMPLES
    return planned.t_a + (planned.offset_half + 1) // 2 + model.REPLY_SAMPLES


def draw_replies(planned, seed, index, attempt):
    """Messages and carrier phases of one planned pair or single."""
    rng = random.Random(seed * 1_000_000 + index * 1_000 + attempt)
    bits_a = flipped(message(planned, 0, rng), planned.flip_a)
    replies = [model.Reply(2 * planned.t_a, bits_a, planned.amplitude_a, rng.uniform(0, 2 * math.pi))]
    if planned.offset_half is not None:
        bits_b = flipped(message(planned, 1, rng), planned.flip_b)[:planned.b_bits_sent]
        turn = rng.uniform(-math.pi, math.pi)
        phase = replies[0].phase + (turn if planned.phase is None else planned.phase)
        replies.append(model.Reply(2 * planned.t_a + planned.offset_half, bits_b, planned.amplitude_b, phase))
    return replies


def message(planned, which, rng):
    # drawn even when fixed, so that the other draws stay where they were
    drawn = model.df17_message(rng)
    return model.bits_from_hex(planned.messages[which]) if planned.messages else drawn


def flipped(bits, positions):
    return [bit ^ (k in positions) for k, bit in enumerate(bits)]


def noise_for(length, seed, beam):
    return model.beam_noise(length, random.Random(seed * 16 + beam))


def quiet_span(planned):
    return planned.t_a - 2 * model.HISTORY, end_time(planned) + model.HISTORY


def noise_sample_time(planned):
    offset, _ = planned.noise_sample
    if planned.offset_half % 2:
        raise RuntimeError("a noise sample needs B on a whole sample")
    return planned.t_a + planned.offset_half // 2 + offset


def quieten(planned, noise):
    """Clear a quiet pair's span of the beam's noise and place its noise sample."""
    pulse, floor = noise
    begin, end = quiet_span(planned)
    for time in range(max(0, begin), min(end, len(pulse))):
        pulse[time] = 0
        floor[time] = 0
    # A alone reads exactly its amplitude in a quiet beam on whole samples,
    # so the pulse noise moves it to the value
    if planned.noise_sample:
        time = noise_sample_time(planned)
        floor[time] = planned.noise_sample[1]
        pulse[time] = planned.noise_sample[1] - planned.amplitude_a


# chip cases

def chip_cases():
    workload = ChipCase("workload", 11, 0, [
        # burst ending together, short second pass first
        pair(0, 1200 - 300, 300, 45, 150),
        pair(1, 1201 - 437, 437, 60, 180),
        pair(2, 1202 - 629, 629, 45, 110),
        pair(3, 1203 - 1061, 1061, 70, 200),
        # one pair of each offset class, ends spread apart
        pair(0, 3800, 137, 50, 160),
        pair(1, 3803, 455, 44, 125),
        pair(2, 3806, 780, 65, 190),
        pair(3, 3809, 913.5, 42, 105),
    ])
    traffic = ChipCase("traffic", 12, 0, [
        pair(0, 100, 79, 44, 120),
        pair(3, 250, 1120, 55, 160),
        pair(1, 400, 80, 65, 200),
        pair(2, 700, 1150, 42, 110),
        pair(0, 1500, 455.5, 60, 170),
        pair(1, 1800, 1119, 45, 230),
        pair(3, 2700, 780, 48, 125),
        pair(2, 3200, 137, 70, 180),
        pair(0, 3300, 1199, 46, 120),
        pair(1, 4250, 300, 50, 140),
        pair(2, 4650, 615, 44, 115),
        pair(3, 4800, 913.5, 55, 145),
        # B stops after 56 bits, so its last 56 bits are decided by the
        # quiet floor alone and move with any change to a low sample bit
        pair(0, 5800, 1013, 48, 150, b_bits_sent=56),
        pair(2, 6550, 1013, 45, 140, b_bits_sent=56),
        # Two bits flipped after the parity fail CRC but keep the weight
        # even, so a syndrome that only counted ones would still read zero.
        pair(1, 5850, 455, 50, 140, flip_b=(30, 71)),
        pair(3, 7000, 300, 55, 150, flip_a=(12, 95)),
        # B's carrier nearly opposite A's, then A on under all of B's
        # preamble pulses, so that no pulse shows B alone
        replace(OPPOSED_PAIR, t_a=7700),
        pair(0, 8200, 233, 50, 150, phase=2.95),
        pair(2, 8900, 412, 46, 130, phase=-2.75),
        pair(3, 8560, 87, 60, 170, phase=3.05),
        replace(COVERED_PAIR, t_a=9500),
        # pairs whose missing level is measured in B's data, the early B
        # pair found 420 sample times after the one before it ends
        replace(B_ALONE_PAIR, t_a=9800),
        replace(A_UNDER_PAIR, t_a=10000),
        replace(BELOW_A_PAIR, t_a=10700),
        replace(NOISE_BEFORE_LB_PAIR, t_a=11000),
        replace(NOISE_BEFORE_LAB_PAIR, t_a=11400),
        replace(ABOVE_A_PAIR, t_a=11850),
        replace(EARLY_B_PAIR, t_a=13450),
        # A ends inside B's watch. The first three wait behind the early B
        # pair and end 250 sample times apart. The last starts in beam 1
        # after the early B pair ends, and finds the lane free.
        replace(A_IN_WATCH_PAIRS[0], t_a=13100),
        replace(A_IN_WATCH_PAIRS[2], t_a=13350),
        replace(A_IN_WATCH_PAIRS[3], t_a=13610),
        replace(A_IN_WATCH_PAIRS[1], t_a=14950),
        # both on in four clear samples and one far sample of A alone. They
        # are found after every pair above and start well clear of their
        # beams' pairs, so those keep their samples and their order.
        replace(FAR_A_ALONE_PAIRS[0], t_a=15800),
        replace(FAR_A_ALONE_PAIRS[2], t_a=16000),
        replace(FAR_A_ALONE_PAIRS[3], t_a=16250),
        replace(FAR_A_ALONE_PAIRS[1], t_a=17500),
    ])
    # two pairs end at once, so four records are on the bus at the reset
    reset = ChipCase("reset", 13, 0, [
        pair(0, 100, 237, 50, 150),
        pair(1, 300, 560, 44, 115),
        pair(2, 3000 - 1200 - 745, 745.5, 60, 160),
        pair(3, 3000 - 1200 - 391, 391, 45, 130),
        pair(0, 3250, 1013, 48, 125),
        pair(1, 3300, 640, 55, 150),
        pair(2, 3400, 215, 70, 190),
        pair(3, 3500, 1061, 42, 110),
    ])
    # rst_n falls 350 bus cycles (1,050 core cycles) after the last sample
    # of those two pairs, when their records are due on the reply bus
    reset.rst_fall = model.BEAMS * (3000 - 1) + 3 + 350
    # reply A is open at the BIST start and C would pair with it without the reset
    bist_start = model.BEAMS * 3000
    bist = ChipCase("bist_mid", 14, 0, [
        pair(0, 100, 333, 50, 150),
        pair(1, 250, 880, 44, 130),
        pair(2, 400, 1070.5, 65, 175),
        pair(3, 1100, 700, 45, 140),
        single(0, 3000 - 300, 50),
        single(0, (bist_start + 2400) // model.BEAMS, 150),
        pair(1, 3700, 137.5, 46, 120),
        pair(2, 3800, 450, 60, 165),
        pair(3, 4000, 1120, 50, 130),
        pair(0, 4900, 250, 70, 210),
    ])
    bist.bist_start = bist_start
    # The detector finds B when each B pulse chip is 1.5 times A's mean
    # pulse chip, so the chip's full-scale pairs take A at 165 and B at 255.
    # Their amplitudes sum to 420, above the 409 at which 14-bit metrics fail.
    fullscale = ChipCase("fullscale", 15, 0, [
        pair(0, 100, 1120, FULL_SCALE_A, FULL_SCALE_B, need_14_bit_failure=True),
        pair(1, 300, 1115, FULL_SCALE_A, FULL_SCALE_B),
        pair(2, 500, 1123, FULL_SCALE_A, FULL_SCALE_B),
    ])
    # A pair every 340 sample times over the four beams, so that
    # downlink_ready held low fills the reply queue and leaves a pair
    # waiting in the lane.
    hold = ChipCase("hold", 16, 0, [
        pair(k % 4, 100 + HOLD_SPACING * k, HOLD_OFFSETS[k % len(HOLD_OFFSETS)],
             42 + (7 * k) % 29, min(230, round((42 + (7 * k) % 29) * (2.4 + 0.1 * (k % 6)))))
        for k in range(HOLD_PAIRS)
    ])
    cases = [workload, traffic, reset, bist, fullscale, hold]
    for case in cases:
        case.length = max(end_time(planned) for planned in case.plan) + TAIL_TIMES
    return cases


def reset_windows(case):
    windows = []
    if case.rst_fall:
        windows.append(model.rst_window(case.rst_fall, RESET_LOW_CYCLES))
    if case.bist_start:
        windows.append(model.bist_window(case.bist_start))
    return windows


def fourteen_bit_fails(chip_pair):
    samples = chip_pair.samples
    est = chip_pair.estimate
    for result in chip_pair.passes:
        narrow = model.decode_pass(samples, result.d, est.la, est.lb, est.lab, 14)
        if narrow.summary() != result.summary():
            return True
    return False


def placement_problem(planned, found):
    """Empty when the chip finds the planned pair at its start and its passes bracket B."""
    matches = [item for item in found if item.beam == planned.beam and item.found.t_a == planned.t_a]
    if len(found) != 1 or len(matches) != 1:
        return "not found at its start"
    est = matches[0].estimate
    if planned.offset_half // 2 != est.d_lo + (1 if planned.offset_half % 2 == 0 else 0):
        return f"passes {est.d_lo}, {est.d_hi} do not bracket {planned.offset_half / 2}"
    return ""


def check_pair(planned, replies, found):
    """Empty when the chip finds and decodes the planned pair cleanly."""
    problem = placement_problem(planned, found)
    if problem:
        return problem
    chip_pair = found[0]
    est = chip_pair.estimate
    chosen = chip_pair.chosen_pass
    if chosen.bits_a != replies[0].bits or chosen.bits_b[:len(replies[1].bits)] != replies[1].bits:
        return "decoded bits differ"
    if planned.flip_a and chosen.syndrome_a == 0 or planned.flip_b and chosen.syndrome_b == 0:
        return "a reply with flipped bits passes CRC"
    if planned.need_14_bit_failure and not fourteen_bit_fails(chip_pair):
        return "14-bit metrics do not fail"
    if planned.pinned:
        if chosen.syndrome_a or chosen.syndrome_b:
            return "a syndrome is not zero"
        if abs(est.la - planned.amplitude_a) > LEVEL_TOLERANCE or abs(est.lb - planned.amplitude_b) > LEVEL_TOLERANCE:
            return f"levels LA {est.la} and LB {est.lb} for amplitudes {planned.amplitude_a} and {planned.amplitude_b}"
    return ""


def search_pair(case, index, noise):
    """First draw of a planned pair that the chip finds and decodes cleanly.

    A draw whose noise costs a bit, or whose pair the detector misses, is
    drawn again, so every case pair is one that the chip must resolve.
    """
    planned = case.plan[index]
    begin = max(0, planned.t_a - 2 * model.HISTORY)
    end = min(case.length, end_time(planned) + 2 * model.HISTORY)
    problem = ""
    for attempt in range(1 if planned.pinned else ATTEMPTS):
        replies = draw_replies(planned, case.seed, index, attempt)
        samples = model.synthesize_beam(replies, noise)
        beams = [[0] * (end - begin) for _ in range(model.BEAMS)]
        beams[planned.beam] = samples[begin:end]
        words = model.interleave(beams)
        if planned.noise_sample and samples[noise_sample_time(planned)] != planned.noise_sample[1]:
            raise RuntimeError(f"{case.name}: pair {index} has its noise sample where B is on")
        found, _ = model.run_chip(words)
        for item in found:
            item.found.t_a += begin
        problem = check_pair(planned, replies, found)
        if not problem:
            return attempt

    # the whole case records a pinned pair that is placed but not resolved
    if planned.pinned and not placement_problem(planned, found):
        return 0
    if planned.pinned:
        raise RuntimeError(f"{case.name}: pinned pair {index} {problem}")
    raise RuntimeError(f"{case.name}: no clean draw for pair {index}")


def true_level_pair(planned, replies, item):
    """A pinned pair as its true levels decode it.

    The case then holds the records that the chip must give, and the
    bench fails the pair until the estimator resolves it.
    """
    levels = (planned.amplitude_a, planned.amplitude_b,
              model.both_on_level(planned.amplitude_a, planned.amplitude_b, planned.phase))
    est = replace(item.estimate, la=levels[0], lb=levels[1], lab=levels[2])
    passes = [model.decode_pass(item.samples, d, *levels) for d in (est.d_lo, est.d_hi)]
    chosen = model.better_pass(*passes)
    records = model.pair_records(item.beam, item.found.t_a, est, chosen, passes[chosen])
    result = replace(item, estimate=est, passes=passes, chosen=chosen, records=records)
    problem = check_pair(planned, replies, [result])
    if problem:
        raise RuntimeError(f"pinned pair at {planned.t_a} in beam {planned.beam}: {problem} with the true levels")
    return result


def build_chip_case(case):
    noises = [noise_for(case.length, case.seed, beam) for beam in range(model.BEAMS)]
    for planned in case.plan:
        if not planned.quiet:
            continue
        begin, end = quiet_span(planned)
        if any(other is not planned and other.beam == planned.beam and other.t_a < end and end_time(other) > begin
               for other in case.plan):
            raise RuntimeError(f"{case.name}: quiet pair at {planned.t_a} shares its span in beam {planned.beam}")
        quieten(planned, noises[planned.beam])
    attempts = []
    for index, planned in enumerate(case.plan):
        attempts.append(0 if planned.offset_half is None else search_pair(case, index, noises[planned.beam]))

    # singles are drawn again while they make a pair with another reply
    # or are not found themselves
    starts = {(planned.beam, planned.t_a) for planned in case.plan if planned.offset_half is not None}
    windows = reset_windows(case)
    expected_singles = sum(1 for planned in case.plan if planned.offset_half is None
                           and not any(model.BEAMS * planned.t_a < window.release
                                       and model.BEAMS * end_time(planned) >= window.start for window in windows))
    for _ in range(ATTEMPTS):
        drawn = [draw_replies(planned, case.seed, index, attempts[index]) for index, planned in enumerate(case.plan)]
        beams = []
        for beam in range(model.BEAMS):
            replies = [reply for planned, group in zip(case.plan, drawn) if planned.beam == beam for reply in group]
            beams.append(model.synthesize_beam(replies, noises[beam]))
        words = model.interleave(beams)
        found, singles = model.run_chip(words, windows)
        spurious = {item.beam for item in found if (item.beam, item.found.t_a) not in starts}
        if singles != expected_singles:
            spurious |= {planned.beam for planned in case.plan if planned.offset_half is None}
        if not spurious:
            break
        redrawn = [index for index, planned in enumerate(case.plan)
                   if planned.offset_half is None and planned.beam in spurious]
        if not redrawn:
            raise RuntimeError(f"{case.name}: spurious pair in beams {sorted(spurious)}")
        for index in redrawn:
            attempts[index] += 1

    planned_pairs = [(index, planned) for index, planned in enumerate(case.plan) if planned.offset_half is not None]
    if len(found) != len(planned_pairs):
        raise RuntimeError(f"{case.name}: {len(found)} pairs found for {len(planned_pairs)} planned")
    for index, planned in planned_pairs:
        position, item = next((position, item) for position, item in enumerate(found)
                              if item.beam == planned.beam and item.found.t_a == planned.t_a)
        problem = check_pair(planned, drawn[index], [item])
        if problem and planned.pinned and not placement_problem(planned, [item]):
            levels = f"LA {item.estimate.la}, LB {item.estimate.lb}, LAB {item.estimate.lab}"
            case.unresolved.append(f"pinned pair {index} (beam {planned.beam}, A at {planned.t_a}): "
                                   f"{problem}, levels {levels}")
            found[position] = true_level_pair(planned, drawn[index], item)
        elif problem:
            raise RuntimeError(f"{case.name}: pair {index} {problem} in the whole case")
    return words, found, singles, attempts


def flag_check(case, found):
    """Only the pairs planned at a reset may be flagged."""
    flagged = [item.beam for item in found if item.flag]
    expected = {"reset": [2, 3], "bist_mid": [3]}.get(case.name, [])
    if sorted(flagged) != expected:
        raise RuntimeError(f"{case.name}: beams {flagged} flagged, {expected} planned")


# lane cases

LANE_PLAN = [
    # true offset, pass offset, A, B
    (1, 1, 50, 150),
    (2, 2, 45, 140),
    (2, 1, 45, 140),
    (79, 79, 44, 120),
    (80, 80, 60, 170),
    (80, 79, 60, 170),
    (137, 137, 50, 160),
    (137, 136, 50, 160),
    (455, 455, 48, 125),
    (455.5, 455, 55, 150),
    (455.5, 456, 55, 150),
    (780, 780, 65, 190),
    (780, 779, 65, 190),
    (1013.5, 1013, 42, 105),
    (1013.5, 1014, 42, 105),
    (1119, 1119, 45, 230),
    (1120, 1120, 55, 160),
    (1150, 1150, 70, 180),
    (1199, 1199, 46, 120),
    (1199.5, 1200, 44, 120),
    (1120, 1120, FULL_SCALE, FULL_SCALE),
    (1110, 1110, FULL_SCALE, FULL_SCALE),
    (1130, 1129, FULL_SCALE, FULL_SCALE),
    (40, 40, 60, 180),
]
LANE_SEED = 21


@dataclass
class LaneCase:
    d: int
    levels: tuple
    samples: list
    result: object


def build_lane_case(index, true_offset, d, amplitude_a, amplitude_b):
    planned = pair(0, LEAD_TIMES, true_offset, amplitude_a, amplitude_b)
    length = LEAD_TIMES + 2 * model.REPLY_SAMPLES + TAIL_TIMES
    for attempt in range(ATTEMPTS):
        replies = draw_replies(planned, LANE_SEED, index, attempt)
        samples = model.synthesize_beam(replies, noise_for(length, LANE_SEED, index))
        window = samples[LEAD_TIMES:LEAD_TIMES + 2 * model.REPLY_SAMPLES]
        pairs, _ = model.detect(samples, 0)
        if len(pairs) == 1 and pairs[0].t_a == LEAD_TIMES:
            est = model.estimate(pairs[0])
            if d not in (est.d_lo, est.d_hi):
                continue
            levels = (est.la, est.lb, est.lab)
        elif true_offset < model.HISTORY or amplitude_b == amplitude_a:
            # The detector misses these pairs (B's preamble inside A's own,
            # or B no stronger than A), so the job takes the synthesized levels
            levels = (amplitude_a, amplitude_b,
                      model.both_on_level(amplitude_a, amplitude_b, replies[1].phase - replies[0].phase))
        else:
            continue
        result = model.decode_pass(window, d, *levels)
        if true_offset == d and (result.bits_a != replies[0].bits or result.bits_b != replies[1].bits):
            continue
        return LaneCase(d, levels, window, result)
    raise RuntimeError(f"lane case {index}: no clean draw")


def lane_cases():
    return [build_lane_case(index, *plan) for index, plan in enumerate(LANE_PLAN)]


# file writers

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_chip_case(folder, case, words, found):
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "samples.hex", [f"{word:03x}" for word in words])
    control = [len(words), len(found), 2 * len(found), case.rst_fall,
               RESET_LOW_CYCLES if case.rst_fall else 0, case.bist_start, 0, 0]
    write_lines(folder / "control.hex", [f"{value:08x}" for value in control])
    pair_lines = []
    record_lines = []
    for index, item in enumerate(found):
        fields = [item.beam, item.first_line, item.last_line, item.chosen_pass.d, item.flag, 2 * index]
        pair_lines.append(" ".join(f"{value:08x}" for value in fields))
        for record in item.records:
            record_lines.append(" ".join(f"{value:02x}" for value in record))
    write_lines(folder / "pairs.hex", pair_lines)
    write_lines(folder / "records.hex", record_lines)


def write_lane_cases(folder, cases):
    folder.mkdir(parents=True, exist_ok=True)
    write_lines(folder / "index.hex", [f"{len(cases):02x}"])
    for index, case in enumerate(cases):
        stem = f"case{index:02d}"
        result = case.result
        write_lines(folder / f"{stem}_samples.hex", [f"{value:02x}" for value in case.samples])
        write_lines(folder / f"{stem}_job.hex", [f"{case.d:03x} " + " ".join(f"{value:02x}" for value in case.levels)])
        expect = [f"{len(result.steps):03x}", f"{result.final_metric:05x}", f"{result.best:x}",
                  f"{result.syndrome_a:06x}", f"{result.syndrome_b:06x}",
                  f"{model.bits_to_int(result.bits_a):028x}", f"{model.bits_to_int(result.bits_b):028x}"]
        write_lines(folder / f"{stem}_expect.hex", [" ".join(expect)])
        write_lines(folder / f"{stem}_steps.hex",
                    [f"{step.kind:x} {step.start:03x} {word:04x}"
                     for step, word in zip(result.steps, result.decisions)])


def build_all():
    chips = []
    for case in chip_cases():
        words, found, singles, attempts = build_chip_case(case)
        flag_check(case, found)
        chips.append((case, words, found, singles, attempts))
    return chips, lane_cases()


def write_all(out, chips, lanes):
    for case, words, found, _, _ in chips:
        write_chip_case(out / case.name, case, words, found)
    write_lane_cases(out / "lane", lanes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases",
                        help="folder to write, tests/cases by default")
    parser.add_argument("--ready", type=Path, help="file to write once the cases are written")
    arguments = parser.parse_args()

    chips, lanes = build_all()
    write_all(arguments.out, chips, lanes)
    for case, words, found, singles, attempts in chips:
        clean = sum(1 for item in found if item.chosen_pass.zero_syndromes == 2)
        print(f"{case.name}: {len(words)} lines, {len(found)} pairs, {clean} with both syndromes zero, "
              f"{singles} singles, {sum(item.flag for item in found)} flagged, draws {attempts}")
    steps = [len(case.result.steps) for case in lanes]
    print(f"lane: {len(lanes)} passes of {min(steps)} to {max(steps)} steps")
    if arguments.ready:
        arguments.ready.write_text("tests/cases written\n")

    # written all the same, with the true levels' records, so that the bench fails them too
    unresolved = [f"{case.name}: {line}" for case, *_ in chips for line in case.unresolved]
    for line in unresolved:
        print(f"the model does not resolve {line}")
    return 1 if unresolved else 0


if __name__ == "__main__":
    sys.exit(main())

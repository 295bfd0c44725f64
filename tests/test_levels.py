"""Pair recovery with the estimator's levels against the true levels."""

import math
import multiprocessing
import random
import sys
from dataclasses import dataclass, field
from functools import lru_cache
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import msd_model as model  # noqa: E402

WORKERS = 4
LEAD = 100
PARITY_START = model.DATA_BITS - 24
AMPLITUDE_A = (40, 70)
RATIO_B = (2.5, 3.2)
OFFSETS = (80, 1100)


@dataclass(frozen=True)
class PairSet:
    seed: int
    pairs: int
    phase_low: float
    phase_high: float
    covered: bool = False
    clean: bool = False


# The phase is B's carrier against A's, in degrees either way, and
# "covered" puts A on under all four of B's preamble pulses, which needs
# d a multiple of 5. Noisy pairs carry the model's usual noise (pulse
# noise -2 to 2, quiet floor 0 to 3) and start on whole samples. Clean
# pairs have no noise, and each of A and B starts on a whole sample or
# half a sample later, drawn apart.
SETS = {
    "any phase": PairSet(1, 200, 0, 180),
    "opposed": PairSet(2, 200, 150, 180),
    "covered": PairSet(3, 200, 0, 18, covered=True),
    "clean": PairSet(4, 2000, 0, 180, clean=True),
    "clean covered": PairSet(5, 1000, 0, 180, covered=True, clean=True),
}
NOISY_SETS = [name for name, pair_set in SETS.items() if not pair_set.clean]
CLEAN_SETS = [name for name, pair_set in SETS.items() if pair_set.clean]

# The true levels recover every pair found in the noisy sets, and so do
# the estimator's levels. The release 1.2 estimator, which put a level
# that no level sample shows half of LA from the other, lost 4 of 194, 7
# of 195 and 0 of 195.
ALLOWED_LOSS = 0.0

# The detector misses A at 40 to 44 when it starts half a sample late,
# because its pulse chips then sum to 4.5 A, below the threshold's 200.
# The clean sets therefore find fewer pairs.
FOUND_SHARE = {False: 0.9, True: 0.85}


@dataclass
class Study:
    drawn: int = 0
    found: int = 0
    estimated: int = 0
    true: int = 0
    separated: int = 0
    lost: list = field(default_factory=list)

    def figures(self):
        return (f"{self.drawn} drawn, {self.found} found, {self.estimated} recovered with the "
                f"estimated levels, {self.true} with the true ones, {self.separated} of those "
                f"with both on more than A / 4 from B")


def covering_message(rng, d):
    """A DF17 message that is on under each of B's preamble pulses."""
    wanted = {}
    for pulse in model.PREAMBLE_PULSES:
        bit, place = divmod(d + pulse - model.DATA_START, model.BIT_SAMPLES)
        wanted[bit] = 1 if place == 0 else 0

    # parity bits follow from the rest, so those draws are repeated
    for _ in range(1000):
        data = [1, 0, 0, 0, 1] + [rng.getrandbits(1) for _ in range(PARITY_START - 5)]
        for bit, value in wanted.items():
            if bit < PARITY_START:
                data[bit] = value
        bits = model.with_parity(data)
        if all(bits[bit] == value for bit, value in wanted.items()):
            return bits
    raise RuntimeError(f"no message covers B's pulses at d = {d}")


def chosen_pass(samples, est, levels):
    passes = [model.decode_pass(samples, d, *levels) for d in (est.d_lo, est.d_hi)]
    return passes[model.better_pass(*passes)]


def draw_pair(name, index):
    """Decode one pair of a set with the estimator's and with the true levels.

    Returns None when the detector does not find the pair at A's start
    or the passes do not bracket B's true offset, and otherwise the pair's
    outcome and a line that describes it.
    """
    pair_set = SETS[name]
    rng = random.Random(pair_set.seed * 1_000_000 + index)
    amplitude_a = rng.randint(*AMPLITUDE_A)
    amplitude_b = round(amplitude_a * rng.uniform(*RATIO_B))
    if pair_set.covered:
        d = model.CHIP_SAMPLES * rng.randint(OFFSETS[0] // 5, OFFSETS[1] // 5)
    else:
        d = rng.randint(*OFFSETS)
    phase = math.radians(rng.uniform(pair_set.phase_low, pair_set.phase_high)) * rng.choice((-1, 1))
    late_a, late_b = (rng.getrandbits(1), rng.getrandbits(1)) if pair_set.clean else (0, 0)
    bits_a = covering_message(rng, d) if pair_set.covered else model.df17_message(rng)
    bits_b = model.df17_message(rng)

    start_a = 2 * LEAD + late_a
    start_b = 2 * (LEAD + d) + late_b
    replies = [model.Reply(start_a, bits_a, amplitude_a, 0.0),
               model.Reply(start_b, bits_b, amplitude_b, phase)]
    length = LEAD + 2 * model.REPLY_SAMPLES
    if pair_set.clean:
        noise = ([0] * length, [0] * length)
    else:
        noise = model.beam_noise(length, rng)
    samples = model.synthesize_beam(replies, noise)

    pairs, _ = model.detect(samples, 0)
    if len(pairs) != 1 or pairs[0].t_a not in (LEAD, LEAD + late_a):
        return None
    t_a = pairs[0].t_a
    est = model.estimate(pairs[0])
    if not 2 * est.d_lo <= start_b - 2 * t_a <= 2 * est.d_hi:
        return None

    window = samples[t_a:]
    both_on = model.both_on_level(amplitude_a, amplitude_b, phase)
    recovered = {}
    for levels, kind in (((est.la, est.lb, est.lab), "estimated"), ((amplitude_a, amplitude_b, both_on), "true")):
        chosen = chosen_pass(window, est, levels)
        recovered[kind] = chosen.bits_a == bits_a and chosen.bits_b == bits_b
    separated = 4 * abs(both_on - amplitude_b) > amplitude_a
    text = (f"pair {index}: A {amplitude_a} from half sample {start_a}, B {amplitude_b} from {start_b}, "
            f"phase {math.degrees(phase):.0f} deg, both on {both_on}, levels {est.la} {est.lb} {est.lab}")
    return recovered["estimated"], recovered["true"], separated, text


def draw_set(name, first, count):
    return [draw_pair(name, index) for index in range(first, first + count)]


@lru_cache(maxsize=None)
def study(name):
    pairs = SETS[name].pairs
    chunk = -(-pairs // (4 * WORKERS))
    jobs = [(name, first, min(chunk, pairs - first)) for first in range(0, pairs, chunk)]
    with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
        outcomes = [outcome for part in pool.starmap(draw_set, jobs) for outcome in part]

    result = Study(drawn=len(outcomes))
    for outcome in outcomes:
        if outcome is None:
            continue
        estimated, true, separated, text = outcome
        result.found += 1
        result.estimated += estimated
        result.true += true
        if true and separated:
            result.separated += 1
            if not estimated:
                result.lost.append(text)
    return result


@pytest.mark.parametrize("name", SETS)
def test_detector_finds_the_set(name):
    # a set that the detector mostly misses says nothing about the levels
    result = study(name)
    assert result.found >= FOUND_SHARE[SETS[name].clean] * result.drawn, result.figures()


@pytest.mark.parametrize("name", NOISY_SETS)
def test_estimated_levels_recover_as_true_levels(name):
    result = study(name)
    assert result.estimated >= result.true - ALLOWED_LOSS * result.found, result.figures()


@pytest.mark.parametrize("name", CLEAN_SETS)
def test_clean_pairs_recover_with_estimated_levels(name):
    """Every clean pair that the true levels recover, and whose both-on
    level lies more than A / 4 from B alone, is recovered with the
    estimator's levels too."""
    result = study(name)
    assert result.separated >= 0.75 * result.found, result.figures()
    assert not result.lost, result.figures() + "\n" + "\n".join(result.lost[:10])


@pytest.mark.parametrize("planned", make_cases.PINNED_PAIRS.values(), ids=make_cases.PINNED_PAIRS.keys())
def test_pinned_pair_decodes(planned):
    replies = make_cases.draw_replies(planned, 0, 0, 0)
    length = make_cases.end_time(planned) + make_cases.TAIL_TIMES
    quiet = ([0] * length, [0] * length)
    make_cases.quieten(planned, quiet)
    beams = [[0] * length for _ in range(model.BEAMS)]
    beams[planned.beam] = model.synthesize_beam(replies, quiet)
    found, _ = model.run_chip(model.interleave(beams))

    levels = [(item.estimate.la, item.estimate.lb, item.estimate.lab) for item in found]
    assert make_cases.check_pair(planned, replies, found) == "", f"levels {levels}"

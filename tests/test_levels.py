"""Pair recovery with the estimator's levels against the true levels."""

import math
import random
import sys
from dataclasses import dataclass
from functools import lru_cache
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import msd_model as model  # noqa: E402

PAIRS = 200
LEAD = 100
PARITY_START = model.DATA_BITS - 24
AMPLITUDE_A = (40, 70)
RATIO_B = (2.5, 3.2)
OFFSETS = (80, 1100)

# Every set has its own seed. The phase is B's carrier against A's, in
# degrees either way, and "covered" puts A on under all four of B's
# preamble pulses, which needs d a multiple of 5.
SETS = {
    "any phase": (1, 0, 180, False),
    "opposed": (2, 150, 180, False),
    "covered": (3, 0, 18, True),
}

# The true levels recover every pair found in these sets. The estimator
# may lose up to 8 in 100 more, because a pair may show it only one kind
# of A chip under B's level samples, and it must then put the other level
# from LA. The specification's estimator loses 2, 7 and 0 in 100 on the
# three sets, every one such a pair. The estimator of release 1.1 loses
# 28, 89 and 33 in 100.
ALLOWED_LOSS = 0.08


@dataclass
class Study:
    drawn: int = 0
    found: int = 0
    estimated: int = 0
    true: int = 0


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


@lru_cache(maxsize=None)
def study(name):
    """Decode each pair of a set with the estimator's and with the true levels.

    Pairs carry the model's usual noise (pulse noise -2 to 2, quiet floor
    0 to 3), and B starts on a whole sample. A pair that the detector does
    not find at A's start, or whose passes miss d, is left out of both
    counts.
    """
    seed, low, high, covered = SETS[name]
    rng = random.Random(seed)
    result = Study()
    for _ in range(PAIRS):
        amplitude_a = rng.randint(*AMPLITUDE_A)
        amplitude_b = round(amplitude_a * rng.uniform(*RATIO_B))
        if covered:
            d = model.CHIP_SAMPLES * rng.randint(OFFSETS[0] // 5, OFFSETS[1] // 5)
        else:
            d = rng.randint(*OFFSETS)
        phase = math.radians(rng.uniform(low, high)) * rng.choice((-1, 1))
        bits_a = covering_message(rng, d) if covered else model.df17_message(rng)
        bits_b = model.df17_message(rng)

        replies = [model.Reply(2 * LEAD, bits_a, amplitude_a, 0.0),
                   model.Reply(2 * (LEAD + d), bits_b, amplitude_b, phase)]
        length = LEAD + 2 * model.REPLY_SAMPLES
        samples = model.synthesize_beam(replies, model.beam_noise(length, rng))
        result.drawn += 1

        pairs, _ = model.detect(samples, 0)
        if len(pairs) != 1 or pairs[0].t_a != LEAD:
            continue
        est = model.estimate(pairs[0])
        if d not in (est.d_lo, est.d_hi):
            continue
        result.found += 1

        window = samples[LEAD:]
        truth = (amplitude_a, amplitude_b, model.both_on_level(amplitude_a, amplitude_b, phase))
        for levels, field in (((est.la, est.lb, est.lab), "estimated"), (truth, "true")):
            chosen = chosen_pass(window, est, levels)
            if chosen.bits_a == bits_a and chosen.bits_b == bits_b:
                setattr(result, field, getattr(result, field) + 1)
    return result


@pytest.mark.parametrize("name", SETS)
def test_estimated_levels_recover_as_true_levels(name):
    result = study(name)
    figures = f"{result.drawn} drawn, {result.found} found, " \
              f"{result.estimated} recovered with the estimated levels, {result.true} with the true ones"

    # a set that the detector mostly misses says nothing about the levels
    assert result.found >= 0.9 * result.drawn, figures
    assert result.estimated >= result.true - ALLOWED_LOSS * result.found, figures


@pytest.mark.parametrize("planned", [make_cases.OPPOSED_PAIR, make_cases.COVERED_PAIR],
                         ids=["opposed", "covered"])
def test_pinned_pair_decodes(planned):
    replies = make_cases.draw_replies(planned, 0, 0, 0)
    length = make_cases.end_time(planned) + make_cases.TAIL_TIMES
    quiet = ([0] * length, [0] * length)
    beams = [[0] * length for _ in range(model.BEAMS)]
    beams[planned.beam] = model.synthesize_beam(replies, quiet)
    found, _ = model.run_chip(model.interleave(beams))

    levels = [(item.estimate.la, item.estimate.lb, item.estimate.lab) for item in found]
    assert make_cases.check_pair(planned, replies, found) == "", f"levels {levels}"

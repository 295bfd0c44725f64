"""Pair recovery with the estimator's levels against the true levels."""

import math
import multiprocessing
import random
import sys
from dataclasses import dataclass, field
from functools import lru_cache
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import msd_model as model  # noqa: E402

WORKERS = 4
LEAD = 100
PARITY_START = model.DATA_BITS - 24
AMPLITUDE_A = (40, 70)
RATIO_B = (1.8, 3.2)
OFFSETS = (80, 1100)
IN_WATCH_OFFSETS = (1060, 1125)
FAR_A_OFFSETS = (80, 1125)


@dataclass(frozen=True)
class PairSet:
    seed: int
    pairs: int
    phase_low: float = 0
    phase_high: float = 180
    covered: bool = False
    clean: bool = False
    ratio: tuple = RATIO_B
    offsets: tuple = OFFSETS
    a_off: bool = False
    one_kind: bool = False
    far_a: bool = False
    early: bool = False
    near_a: bool = False
    gaussian: float = 0.0
    found: float = 0.85


# The phase is B's carrier against A's, in degrees either way, and
# "covered" puts A on under all four of B's preamble pulses, which needs
# d a multiple of 5. Noisy pairs carry the model's usual noise (pulse
# noise -2 to 2, quiet floor 0 to 3) and start on whole samples. Clean
# pairs have no noise, and each of A and B starts on a whole sample or
# half a sample later, drawn apart. "near A" takes the phase at which
# both on reads a level drawn within A / 8 of A. The Gaussian sets add
# noise of that deviation in I and in Q to every sample, and start on
# whole samples. "A off" draws A's bits so that A is off under every
# level sample, and the pair waits for both on. With d from 1,060 to
# 1,125 A ends inside B's watch, so both on shows only in the watch's
# clear samples before A's last one, which may be fewer than four.
# "one kind" draws A's bits so that A is off under every level sample or
# on under every one, drawn apart, so every pair waits for a level.
# "far A" sets one clear sample of the watch where A alone is on to m + 1
# or m + 2 above or below LA, drawn among all such samples, so that it
# is far and agrees with no level. Its pairs start on whole samples.
# "early" keeps drawing until the missing level lies more than A / 4
# from 0, A and the level seen and shows in exactly four clear samples
# of the watch, with a clear A-alone sample before the second of them,
# and sets the far sample among those. A rule with one candidate then
# loses one of the level's samples to the far one and never counts four.
#
# "found" is the share of a set that the detector must find, since a set
# that it mostly misses says nothing about the levels. B below about 2.5
# times A is missed where A is on under one of B's pulses and the
# carriers partly cancel there, so opposed carriers lose about two
# fifths of the pairs. A starting half a sample late at 40 to 44 is missed too,
# because its pulse chips then sum to 4.5 A, below the threshold's 200.
# With both on near A, B is found only when A is off under all four of
# its pulses.
SETS = {
    "any phase": PairSet(1, 200),
    "opposed": PairSet(2, 200, 150, 180, found=0.55),
    "covered": PairSet(3, 200, 0, 18, covered=True),
    "clean": PairSet(4, 2000, clean=True, found=0.8),
    "clean covered": PairSet(5, 1000, covered=True, clean=True, found=0.8),
    "clean both on near A": PairSet(6, 3000, clean=True, ratio=(1.8, 2.15), near_a=True, found=0.08),
    "clean A in watch": PairSet(9, 1500, clean=True, offsets=IN_WATCH_OFFSETS, a_off=True, found=0.8),
    "clean far A alone": PairSet(10, 1000, clean=True, offsets=FAR_A_OFFSETS, one_kind=True, far_a=True,
                                 found=0.8),
    "clean early far A alone": PairSet(11, 600, clean=True, offsets=FAR_A_OFFSETS, one_kind=True, far_a=True,
                                       early=True, found=0.8),
    "gaussian 2.5": PairSet(7, 1500, gaussian=2.5),
    "gaussian 3": PairSet(8, 1500, gaussian=3.0),
}
NOISY_SETS = [name for name, pair_set in SETS.items() if not pair_set.clean and not pair_set.gaussian]
CLEAN_SETS = [name for name, pair_set in SETS.items()
              if pair_set.clean and not pair_set.near_a and not pair_set.a_off and not pair_set.one_kind]
WAITING_SETS = [name for name, pair_set in SETS.items() if pair_set.a_off or pair_set.one_kind]
NEAR_A_SETS = [name for name, pair_set in SETS.items() if pair_set.near_a]
GAUSSIAN_SETS = [name for name, pair_set in SETS.items() if pair_set.gaussian]

# The true levels recover every pair found in the noisy sets, and so do
# the estimator's levels. The release 1.2 estimator, which put a level
# that no level sample shows half of LA from the other, lost 4 of 194, 7
# of 195 and 0 of 195 with B drawn from 2.5 times A.
ALLOWED_LOSS = 0.0


@dataclass
class Outcome:
    text: str
    estimated: bool = None
    true: bool = None
    separated: bool = False
    waits: bool = False
    apart: bool = False
    eligible: bool = False
    off: bool = False


@dataclass
class Study:
    drawn: int = 0
    found: int = 0
    decoded: int = 0
    estimated: int = 0
    true: int = 0
    separated: int = 0
    waits: int = 0
    apart: int = 0
    eligible: int = 0
    lost: list = field(default_factory=list)
    lost_separated: list = field(default_factory=list)
    lost_apart: list = field(default_factory=list)
    off: list = field(default_factory=list)

    def figures(self):
        return (f"{self.drawn} drawn, {self.found} found, {self.waits} waiting for a level, {self.decoded} decoded, "
                f"{self.estimated} recovered with the estimated levels, {self.true} with the true ones, "
                f"{len(self.lost)} lost, {self.separated} of those with both on more than A / 4 from B and "
                f"{len(self.lost_separated)} of them lost, {self.apart} waiting for a level more than A / 4 from 0, "
                f"A and the level seen and {len(self.lost_apart)} of them lost, {len(self.off)} of {self.eligible} "
                f"measured levels more than A / 4 off")


def covering_message(rng, d):
    """A DF17 message that is on under each of B's preamble pulses."""
    wanted = {}
    for pulse in model.PREAMBLE_PULSES:
        bit, place = divmod(d + pulse - model.DATA_START, model.BIT_SAMPLES)
        wanted[bit] = 1 if place == 0 else 0
    return message_with(rng, wanted, f"no message covers B's pulses at d = {d}")


def clearing_message(rng, d, on=False):
    """A DF17 message that is off, or on, under each of B's clear level samples."""
    wanted = {}
    for chip in model.ON_CHIPS:
        for phase in model.LEVEL_PHASES:
            o = model.CHIP_SAMPLES * chip + phase
            if model.is_clear(d, o):
                bit, place = divmod(d + o - model.DATA_START, model.BIT_SAMPLES)
                wanted[bit] = int((place < model.CHIP_SAMPLES) == on)
    state = "on" if on else "off"
    return message_with(rng, wanted, f"no message is {state} under B's level samples at d = {d}")


def message_with(rng, wanted, problem):
    # parity bits follow from the rest, so those draws are repeated
    for _ in range(1000):
        data = [1, 0, 0, 0, 1] + [rng.getrandbits(1) for _ in range(PARITY_START - 5)]
        for bit, value in wanted.items():
            if bit < PARITY_START:
                data[bit] = value
        bits = model.with_parity(data)
        if all(bits[bit] == value for bit, value in wanted.items()):
            return bits
    raise RuntimeError(problem)


def near_a_bounds(amplitude_a, amplitude_b):
    """The both-on levels that round to within A / 8 of A and that B and A can give."""
    low = max(amplitude_b - amplitude_a, amplitude_a - amplitude_a // 8 - 0.4)
    return low, amplitude_a + amplitude_a // 8 + 0.4


def near_a_phase(rng, amplitude_a, amplitude_b):
    """A phase at which both on reads a level drawn within A / 8 of A."""
    low, high = near_a_bounds(amplitude_a, amplitude_b)
    target = rng.uniform(low, high)
    cosine = (target ** 2 - amplitude_a ** 2 - amplitude_b ** 2) / (2 * amplitude_a * amplitude_b)
    return math.acos(max(-1.0, min(1.0, cosine)))


def gaussian_beam(replies, length, deviation, seed):
    """Carriers added per half sample, a sample's two halves averaged, then
    Gaussian noise in I and Q and the magnitude, rounded to 8 bits."""
    halves = 2 * length
    carrier = np.zeros(halves, dtype=complex)
    for reply in replies:
        mask = np.repeat(model.reply_mask(reply.bits), 2)
        end = min(reply.start_half + mask.size, halves)
        carrier[reply.start_half:end][mask[:end - reply.start_half]] += reply.amplitude * np.exp(1j * reply.phase)
    noise = np.random.default_rng(seed).normal(0.0, deviation, (2, length))
    level = np.abs((carrier[0::2] + carrier[1::2]) / 2 + noise[0] + 1j * noise[1])
    return [int(value) for value in np.clip(np.floor(level + 0.5), 0, 255)]


def chosen_pass(samples, est, levels):
    passes = [model.decode_pass(samples, d, *levels) for d in (est.d_lo, est.d_hi)]
    return passes[model.better_pass(*passes)]


def missing_kind(pair):
    if pair.level_ab_count == 0:
        return "lab"
    if pair.level_b_count == 0:
        return "lb"
    return None


def missing_places(d0, d, kind, bits_a, bits_b):
    """Clear samples of B's watch that hold the missing level, for replies on whole samples."""
    mask_a = model.reply_mask(bits_a)
    mask_b = model.reply_mask(bits_b)
    places = []
    for o in range(model.WINDOW_START, model.WINDOW_START + model.WINDOW_SAMPLES):
        if not model.is_clear(d0, o):
            continue
        a_on = d + o < model.REPLY_SAMPLES and mask_a[d + o]
        if mask_b[o] and a_on == (kind == "lab"):
            places.append(o)
    return places


def missing_shows(pair, d, bits_a, bits_b):
    return len(missing_places(pair.d0, d, missing_kind(pair), bits_a, bits_b))


def a_alone_samples(d, bits_a, bits_b):
    """Clear samples of B's watch where A alone is on, for replies on whole samples."""
    mask_a = model.reply_mask(bits_a)
    mask_b = model.reply_mask(bits_b)
    return [o for o in range(model.WINDOW_START, model.WINDOW_START + model.WINDOW_SAMPLES)
            if model.is_clear(d, o) and d + o < model.REPLY_SAMPLES and mask_a[d + o] and not mask_b[o]]


def drawn_kind(d, bits_a):
    """The level that no level sample shows, for replies on whole samples."""
    mask_a = model.reply_mask(bits_a)
    under = set()
    for chip in model.ON_CHIPS:
        for phase in model.LEVEL_PHASES:
            o = model.CHIP_SAMPLES * chip + phase
            if model.is_clear(d, o):
                under.add(bool(mask_a[d + o]))
    if under == {False}:
        return "lab"
    if under == {True}:
        return "lb"
    return None


def early_places(d, bits_a, bits_b, amplitude_a, amplitude_b, both_on):
    """A-alone clear samples of B's watch before the missing level's second,
    when that level lies more than A / 4 from 0, A and the level seen and
    shows in exactly four clear samples."""
    kind = drawn_kind(d, bits_a)
    if kind is None:
        return []
    missing, seen = (both_on, amplitude_b) if kind == "lab" else (amplitude_b, both_on)
    if any(4 * abs(missing - level) <= amplitude_a for level in (0, amplitude_a, seen)):
        return []
    shows = missing_places(d, d, kind, bits_a, bits_b)
    if len(shows) != model.WINDOW_TAKEN:
        return []
    return [o for o in a_alone_samples(d, bits_a, bits_b) if o < shows[1]]


def measure_without_noise(replies, length, d, bits_a, bits_b, kind, truth):
    """Whether the noise-free pair waits for the same level, shows it in
    four or more clear samples and is measured within A / 8."""
    samples = model.synthesize_beam(replies, ([0] * length, [0] * length))
    pairs, _ = model.detect(samples, 0)
    if len(pairs) != 1 or pairs[0].t_a != LEAD or missing_kind(pairs[0]) != kind:
        return False
    if missing_shows(pairs[0], d, bits_a, bits_b) < model.WINDOW_TAKEN:
        return False
    est = model.estimate(pairs[0])
    level = est.lab if kind == "lab" else est.lb
    return 8 * abs(level - truth) <= est.la


def draw_replies(pair_set, rng):
    """Amplitudes, offset, phase, half-sample delays and messages of one pair."""
    amplitude_a = rng.randint(*AMPLITUDE_A)
    amplitude_b = round(amplitude_a * rng.uniform(*pair_set.ratio))
    while pair_set.near_a and near_a_bounds(amplitude_a, amplitude_b)[0] >= near_a_bounds(amplitude_a, amplitude_b)[1]:
        amplitude_b = round(amplitude_a * rng.uniform(*pair_set.ratio))
    if pair_set.covered:
        d = model.CHIP_SAMPLES * rng.randint(pair_set.offsets[0] // 5, pair_set.offsets[1] // 5)
    else:
        d = rng.randint(*pair_set.offsets)
    if pair_set.near_a:
        phase = near_a_phase(rng, amplitude_a, amplitude_b) * rng.choice((-1, 1))
    else:
        phase = math.radians(rng.uniform(pair_set.phase_low, pair_set.phase_high)) * rng.choice((-1, 1))
    late_a, late_b = (rng.getrandbits(1), rng.getrandbits(1)) if pair_set.clean and not pair_set.far_a else (0, 0)
    if pair_set.covered:
        bits_a = covering_message(rng, d)
    elif pair_set.a_off:
        bits_a = clearing_message(rng, d)
    elif pair_set.one_kind:
        bits_a = clearing_message(rng, d, on=bool(rng.getrandbits(1)))
    else:
        bits_a = model.df17_message(rng)
    bits_b = model.df17_message(rng)
    return amplitude_a, amplitude_b, d, phase, late_a, late_b, bits_a, bits_b


def draw_pair(name, index):
    """Decode one pair of a set with the estimator's and with the true levels.

    Returns None when the detector does not find the pair at A's start
    or the passes do not bracket B's true offset, and otherwise its
    outcome. A Gaussian set decodes only the pairs that wait for a level.
    """
    pair_set = SETS[name]
    rng = random.Random(pair_set.seed * 1_000_000 + index)
    while True:
        amplitude_a, amplitude_b, d, phase, late_a, late_b, bits_a, bits_b = draw_replies(pair_set, rng)
        both_on = model.both_on_level(amplitude_a, amplitude_b, phase)
        if not pair_set.early or early_places(d, bits_a, bits_b, amplitude_a, amplitude_b, both_on):
            break

    start_a = 2 * LEAD + late_a
    start_b = 2 * (LEAD + d) + late_b
    replies = [model.Reply(start_a, bits_a, amplitude_a, 0.0),
               model.Reply(start_b, bits_b, amplitude_b, phase)]
    if pair_set.near_a and 8 * abs(both_on - amplitude_a) > amplitude_a:
        raise RuntimeError(f"pair {index}: both on at {both_on} for A at {amplitude_a}")
    length = LEAD + 2 * model.REPLY_SAMPLES
    if pair_set.gaussian:
        samples = gaussian_beam(replies, length, pair_set.gaussian, rng.getrandbits(32))
    elif pair_set.clean:
        samples = model.synthesize_beam(replies, ([0] * length, [0] * length))
    else:
        samples = model.synthesize_beam(replies, model.beam_noise(length, rng))

    # A alone reads exactly A here, and LA is A in a clean pair
    far_at = None
    if pair_set.far_a:
        if pair_set.early:
            places = early_places(d, bits_a, bits_b, amplitude_a, amplitude_b, both_on)
        else:
            places = a_alone_samples(d, bits_a, bits_b)
        step = (amplitude_a // model.WINDOW_MARGIN + rng.randint(1, 2)) * rng.choice((-1, 1))
        if places:
            far_at = rng.choice(places)
            samples[LEAD + d + far_at] = amplitude_a + step

    pairs, _ = model.detect(samples, 0)
    if len(pairs) != 1 or pairs[0].t_a not in (LEAD, LEAD + late_a):
        return None
    t_a = pairs[0].t_a
    est = model.estimate(pairs[0])
    if not 2 * est.d_lo <= start_b - 2 * t_a <= 2 * est.d_hi:
        return None

    text = (f"pair {index}: A {amplitude_a} from half sample {start_a}, B {amplitude_b} from {start_b}, "
            f"phase {math.degrees(phase):.0f} deg, both on {both_on}, levels {est.la} {est.lb} {est.lab}")
    if far_at is not None:
        text += f", o = {far_at} reads {samples[LEAD + d + far_at]}"
    outcome = Outcome(text, separated=4 * abs(both_on - amplitude_b) > amplitude_a)
    kind = missing_kind(pairs[0])
    outcome.waits = kind is not None
    if kind:
        missing, seen = (both_on, amplitude_b) if kind == "lab" else (amplitude_b, both_on)
        outcome.apart = all(4 * abs(missing - level) > amplitude_a for level in (0, amplitude_a, seen))
    if kind and pair_set.far_a:
        shows = missing_places(pairs[0].d0, d, kind, bits_a, bits_b)
        outcome.apart = outcome.apart and far_at is not None and len(shows) >= model.WINDOW_TAKEN
    if kind and pair_set.early:
        outcome.apart = outcome.apart and len(shows) == model.WINDOW_TAKEN and far_at < shows[1]
    if pair_set.gaussian and kind:
        truth = both_on if kind == "lab" else amplitude_b
        outcome.eligible = measure_without_noise(replies, length, d, bits_a, bits_b, kind, truth)
        level = est.lab if kind == "lab" else est.lb
        outcome.off = outcome.eligible and 4 * abs(level - truth) > amplitude_a
    if pair_set.gaussian and not kind:
        return outcome

    window = samples[t_a:]
    for levels, label in (((est.la, est.lb, est.lab), "estimated"), ((amplitude_a, amplitude_b, both_on), "true")):
        chosen = chosen_pass(window, est, levels)
        setattr(outcome, label, chosen.bits_a == bits_a and chosen.bits_b == bits_b)
    return outcome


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
        result.found += 1
        result.waits += outcome.waits
        result.eligible += outcome.eligible
        if outcome.off:
            result.off.append(outcome.text)
        if outcome.estimated is None:
            continue
        result.decoded += 1
        result.estimated += outcome.estimated
        result.true += outcome.true
        if outcome.true and not outcome.estimated:
            result.lost.append(outcome.text)
        if outcome.true and outcome.separated:
            result.separated += 1
            if not outcome.estimated:
                result.lost_separated.append(outcome.text)
        if outcome.true and outcome.apart:
            result.apart += 1
            if not outcome.estimated:
                result.lost_apart.append(outcome.text)
    return result


# Known misses of this release. Each set's test is marked as an expected
# failure, strictly, so that it fails once the pair is resolved, and
# test_known_miss_is_the_only_one fails if any other pair of the set
# fails the same way.
KNOWN_MISSES = {
    "clean A in watch": (439, "1 of 1,028 pairs with the missing level apart lost, pair 439 (A 65, B 187, "
                              "both on 131, levels 65 187 187). Both on shows in a single clear sample (o = 121), "
                              "which the estimator cannot tell from a lone noise sample, so the balance of -2 "
                              "gives LB"),
    "gaussian 3": (601, "1 of 422 measured levels more than A / 4 off, pair 601 (A 50, B 141, "
                        "both on 141, levels 48 56 141). The noise lifts A alone to 55 to 57 in four clear "
                        "samples, more than m (6) above LA, and those four agree"),
}


def with_known_misses(names):
    marked = []
    for name in names:
        if name in KNOWN_MISSES:
            reason = KNOWN_MISSES[name][1]
            name = pytest.param(name, marks=pytest.mark.xfail(strict=True, raises=AssertionError, reason=reason))
        marked.append(name)
    return marked


@pytest.mark.parametrize("name", SETS)
def test_detector_finds_the_set(name):
    # a set that the detector mostly misses says nothing about the levels
    result = study(name)
    assert result.found >= SETS[name].found * result.drawn, result.figures()


@pytest.mark.parametrize("name", NOISY_SETS)
def test_estimated_levels_recover_as_true_levels(name):
    result = study(name)
    assert result.estimated >= result.true - ALLOWED_LOSS * result.found, result.figures()


@pytest.mark.parametrize("name", with_known_misses(CLEAN_SETS))
def test_clean_pairs_recover_with_estimated_levels(name):
    """Every clean pair that the true levels recover, and whose both-on
    level lies more than A / 4 from B alone, is recovered with the
    estimator's levels too."""
    result = study(name)
    assert result.separated >= 0.75 * result.found, result.figures()
    assert not result.lost_separated, result.figures() + "\n" + "\n".join(result.lost_separated[:10])


@pytest.mark.parametrize("name", with_known_misses(WAITING_SETS))
def test_missing_level_apart_recovers_with_estimated_levels(name):
    """Every pair that waits for a level, that the true levels recover
    and whose missing level lies more than A / 4 from 0, A alone and the
    level seen, is recovered with the estimator's levels too. With a far
    A-alone sample the missing level must also show in four or more clear
    samples of the watch."""
    result = study(name)
    assert result.apart >= 0.7 * result.found, result.figures()
    assert not result.lost_apart, result.figures() + "\n" + "\n".join(result.lost_apart[:10])


@pytest.mark.parametrize("name", NEAR_A_SETS)
def test_both_on_near_a_recovers_with_estimated_levels(name):
    """Every pair with both on within A / 8 of A alone that the true
    levels recover is recovered with the estimator's levels too."""
    result = study(name)
    assert not result.lost, result.figures() + "\n" + "\n".join(result.lost[:10])


@pytest.mark.parametrize("name", with_known_misses(GAUSSIAN_SETS))
def test_missing_level_within_a_quarter_of_a_under_noise(name):
    """Every pair that waits for a level, whose missing level shows in four
    or more clear samples of the watch and which the rule measures within
    A / 8 without the noise, gets a level within A / 4 of the true one."""
    result = study(name)
    assert result.eligible >= 0.15 * result.drawn, result.figures()
    assert not result.off, result.figures() + "\n" + "\n".join(result.off[:10])


@pytest.mark.parametrize("name", KNOWN_MISSES)
def test_known_miss_is_the_only_one(name):
    result = study(name)
    if name in CLEAN_SETS:
        assert result.separated >= 0.75 * result.found, result.figures()
        misses = result.lost_separated
    elif name in WAITING_SETS:
        assert result.apart >= 0.7 * result.found, result.figures()
        misses = result.lost_apart
    else:
        assert result.eligible >= 0.15 * result.drawn, result.figures()
        misses = result.off
    pairs = [text.split(":")[0] for text in misses]
    assert pairs == [f"pair {KNOWN_MISSES[name][0]}"], result.figures() + "\n" + "\n".join(misses[:10])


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

"""Tests of the reference model and of the generated cases."""

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases  # noqa: E402
import msd_model as model  # noqa: E402

PUBLISHED_FRAME = "8D4840D6202CC371C32CE0576098"
CHECK_FOLDER = ROOT / "build" / "model" / "check"


@pytest.fixture(scope="session")
def built():
    return make_cases.build_all()


def all_passes(built):
    """(name, samples, pass result, levels) for every pass of every case."""
    chips, lanes = built
    for case, _, found, _, _ in chips:
        for index, item in enumerate(found):
            est = item.estimate
            for result in item.passes:
                yield f"{case.name} pair {index} d {result.d}", item.samples, result, (est.la, est.lb, est.lab)
    for index, case in enumerate(lanes):
        yield f"lane case{index:02d}", case.samples, case.result, case.levels


# CRC

def test_published_frame_has_zero_syndrome():
    assert model.syndrome(model.bits_from_hex(PUBLISHED_FRAME)) == 0


def test_single_bit_errors_give_nonzero_syndromes():
    bits = model.bits_from_hex(PUBLISHED_FRAME)
    for k in range(model.DATA_BITS):
        flipped = list(bits)
        flipped[k] ^= 1
        assert model.syndrome(flipped) != 0


def test_generated_messages_are_df17_with_parity():
    rng = random.Random(5)
    for _ in range(50):
        bits = model.df17_message(rng)
        assert bits[:5] == [1, 0, 0, 0, 1]
        assert model.syndrome(bits) == 0


# estimator

def pair_found(**fields):
    values = dict(beam=0, t_a=0, d0=300, on_sum_a=1400, score_a=1000,
                  level_b_sum=900, level_b_count=6, level_ab_sum=1200, level_ab_count=6,
                  score=2000, score_next=1000, found_at=0, level_a_sum=600)
    values.update(fields)
    return model.PairFound(**values)


def test_estimator_offsets():
    found = pair_found()
    aligned = model.estimate(found)
    assert (aligned.la, aligned.lb, aligned.lab) == (50, 150, 200)
    assert (aligned.frac, aligned.d_lo, aligned.d_hi) == (0, 299, 300)
    assert (aligned.released, aligned.waited) == (True, 0)

    found.score_next = 1500
    late = model.estimate(found)
    assert (late.frac, late.d_lo, late.d_hi) == (1, 300, 301)

    found.d0 = 1
    found.score_next = 0
    assert (model.estimate(found).d_lo, model.estimate(found).d_hi) == (1, 2)


def test_estimator_levels_are_rounded_means():
    found = pair_found(level_b_sum=301, level_b_count=2, level_ab_sum=302, level_ab_count=3)
    assert (model.estimate(found).lb, model.estimate(found).lab) == (151, 101)

    # LA is (sA + 6) / 12, whatever on_sum_A says
    for level_a_sum, la in ((605, 50), (606, 51), (0, 0), (3060, 255)):
        found.level_a_sum = level_a_sum
        found.on_sum_a = 5000
        assert model.estimate(found).la == la


# B's samples o = 80 to 279 as the estimator sees them, later[i] at
# o = 80 + i. With d0 = 300 a sample is clear when o mod 5 is 1 to 3, so
# index i is clear when i mod 5 is 1 to 3.
WINDOW = 200
WINDOW_D0 = 300
CLEAR_INDEXES = [i for i in range(WINDOW) if i % 5 in (1, 2, 3)]


def window_with(values, length=WINDOW, indexes=None, rest=0):
    """values on the first clear samples, rest on the other clear ones."""
    later = [0] * length
    for index in CLEAR_INDEXES:
        if index < length:
            later[index] = rest
    for index, value in zip(indexes or CLEAR_INDEXES, values):
        later[index] = value
    return later


# clear samples k of B's chips by d0 mod 5, as the specification lists them
CLEAR_PHASES = {0: (1, 2, 3), 1: (1, 2), 2: (1,), 3: (3,), 4: (2, 3)}


def test_is_clear_follows_the_table():
    for d0 in range(1, 1200):
        for o in range(1, 80 + WINDOW):
            assert model.is_clear(d0, o) == (o % 5 in CLEAR_PHASES[d0 % 5]), (d0, o)


def test_level_a_samples_are_the_clear_pulse_samples():
    window = [1000 * o for o in range(model.HISTORY + 1)]
    clear = [1, 2, 3, 11, 12, 13, 36, 37, 38, 46, 47, 48]
    assert model.level_a_samples(window) == 1000 * sum(clear)


@pytest.mark.parametrize("late", [0, 1], ids=["whole sample", "half a sample late"])
def test_level_a_sum_reads_a_alone(late):
    """A's level sum is twelve times A's amplitude, also when A starts
    half a sample late and its pulse edges read half levels."""
    rng = random.Random(8)
    replies = [model.Reply(2 * 400 + late, model.df17_message(rng), 57, 0.0),
               model.Reply(2 * 700, model.df17_message(rng), 170, 2.0)]
    samples = model.synthesize_beam(replies, ([0] * 2500, [0] * 2500))
    pairs, _ = model.detect(samples, 0)
    assert len(pairs) == 1 and pairs[0].t_a in (400, 400 + late)
    assert pairs[0].level_a_sum == 12 * 57
    assert model.estimate(pairs[0]).la == 57


# LA 64 and LK 160 give a margin m of 8 in the missing level tests
LA = 64
KNOWN = 160


def measure(later, d0=WINDOW_D0):
    return model.measure_missing_level(d0, LA, KNOWN, later)


def test_missing_level_far_edges_are_exclusive():
    """A far sample lies above 2m and more than m from LA and LK. Four
    samples exactly at an edge give no level, and four one count past it
    give theirs."""
    for edge in (16, LA - 8, LA + 8, KNOWN - 8, KNOWN + 8):
        assert measure(window_with([edge] * 4, rest=KNOWN)) == (KNOWN, WINDOW, True), edge
    for past in (17, LA - 9, LA + 9, KNOWN - 9, KNOWN + 9):
        assert measure(window_with([past] * 4, rest=KNOWN)) == (past, CLEAR_INDEXES[3] + 1, True), past


def test_missing_level_agreement_edge_is_exclusive():
    """A far sample agrees with the candidate within 2m (16) of it."""
    assert measure(window_with([100, 116, 84, 116])) == (104, CLEAR_INDEXES[3] + 1, True)

    # 17 away starts the second candidate, and the first takes the level
    for outside in (117, 83):
        later = window_with([100, outside, 100, 100, 100])
        assert measure(later) == (100, CLEAR_INDEXES[4] + 1, True), outside


def test_missing_level_balance_edge_is_exclusive():
    """A clear sample within 3m (24) of LK adds to the balance, one further
    away subtracts. Six far samples make two candidates of three, so the
    end of the window decides: a balance of +2 gives LK, and one of -10
    gives LA, since three samples are fewer than five."""
    assert measure(window_with_balance(-10, [KNOWN + 24, KNOWN - 24] * 3)) == (KNOWN, WINDOW, True)
    assert measure(window_with_balance(-10, [KNOWN + 25, KNOWN - 25] * 3)) == (LA, WINDOW, True)


def test_missing_level_balance_chooses_lk_or_la():
    """With no four agreeing far samples the level is LK when the balance
    ends at -4 or more, and LA below that. A full window holds an even
    number of clear samples (120 here), so its balance is even, and -5
    shows only in samples that end early."""
    assert len(CLEAR_INDEXES) == 120
    assert measure(window_with([KNOWN] * 58)) == (KNOWN, WINDOW, True)
    assert measure(window_with([KNOWN] * 57)) == (LA, WINDOW, True)

    # samples up to index 197 hold 119 clear ones, 57 near LK
    assert measure(window_with([KNOWN] * 57)[:198]) == (LA, WINDOW, False)
    assert measure(window_with([KNOWN] * 58)[:198]) == (KNOWN, WINDOW, False)

    # samples near LK that are also far still count as near, so the
    # balance is -2 and not -8
    assert measure(window_with([KNOWN + 20] * 3 + [KNOWN] * 56)) == (KNOWN, WINDOW, True)

    # at -4 a candidate of three that holds -balance / 2 samples comes first
    assert measure(window_with([KNOWN + 20] * 3 + [KNOWN] * 55)) == (KNOWN + 20, WINDOW, True)


# A window that ends near LA: a quarter of the clear samples at LK and the
# rest elsewhere give a balance of -60, which divides by 64.
def window_near_la(values):
    return window_with([KNOWN] * 30 + [0] * 30 + list(values), rest=LA)


def window_with_balance(balance, values, la=LA, known=KNOWN):
    """values first, then samples at LK for the balance and LA on the other
    clear samples. An odd balance needs an odd count of clear samples, so
    the window then ends before its last one."""
    clear = len(CLEAR_INDEXES) - balance % 2
    later = window_with(list(values) + [known] * ((clear + balance) // 2), rest=la)
    return later if clear == len(CLEAR_INDEXES) else later[:CLEAR_INDEXES[-1]]


def test_missing_level_candidate_holding_every_sample_off_lk():
    """From a balance of -4 down, a last candidate of two or more that
    holds at least -balance / 2 samples gives its rounded mean."""
    assert measure(window_with_balance(-6, [244, 244, 244])) == (244, WINDOW, True)
    assert measure(window_with_balance(-4, [200, 203])) == (202, WINDOW, True)
    assert measure(window_with_balance(-6, [200, 200, 201])) == (200, WINDOW, True)
    assert measure(window_with_balance(-6, [200, 201, 201])) == (201, WINDOW, True)

    # an odd balance ends the window one clear sample early
    assert measure(window_with_balance(-5, [200, 200, 200])) == (200, WINDOW, False)
    assert measure(window_with_balance(-5, [200, 203])) == (LA, WINDOW, False)

    # fewer than -balance / 2 samples: LA moved by the deviation
    assert measure(window_with_balance(-8, [200, 200, 200])) == (LA, WINDOW, True)
    assert measure(window_with_balance(-6, [200, 200])) == (LA, WINDOW, True)


def test_missing_level_candidate_needs_two_samples():
    """A lone far sample is never taken, with the balance at -4 (LK) or
    at -6 (LA)."""
    assert measure(window_with_balance(-4, [200])) == (KNOWN, WINDOW, True)
    assert measure(window_with_balance(-2, [200, 200])) == (KNOWN, WINDOW, True)
    assert measure(window_with_balance(-6, [200])) == (LA, WINDOW, True)


def test_missing_level_candidate_without_votes_keeps_its_samples():
    """Far samples that agree with neither candidate take the first one's
    two votes, but it still holds its two samples at the window's end."""
    assert measure(window_with_balance(-4, [200, 200, 240, 100, 30, 120])) == (200, WINDOW, True)

    # two candidates of two tie, and the first gives the level
    assert measure(window_with_balance(-4, [200, 200, 240, 240])) == (200, WINDOW, True)


def test_window_with_balance_holds_its_balance():
    for balance in (-24, -32, -33, -60):
        later = window_with_balance(balance, [])
        clear = [later[index] for index in CLEAR_INDEXES if index < len(later)]
        assert sum(1 if value == KNOWN else -1 for value in clear) == balance


def test_missing_level_near_la_of_the_specification_example():
    """LA 56 and LK 105 with twelve both-on samples at 50: the balance ends
    at -24, 2 x 72 / 32 = 4.5 rounds to 5, and LAB is 51."""
    later = window_with_balance(-24, [50] * 12, la=56, known=105)
    assert model.measure_missing_level(WINDOW_D0, 56, 105, later) == (51, WINDOW, True)


def test_missing_level_near_la_rounds_halves_up():
    """The step is 2 x |deviation| / 64 here, rounded to the nearest whole
    with halves up on either side of LA."""
    assert measure(window_near_la([72] * 10)) == (LA + 3, WINDOW, True)
    assert measure(window_near_la([72] * 9 + [71])) == (LA + 2, WINDOW, True)
    assert measure(window_near_la([56] * 10)) == (LA - 3, WINDOW, True)
    assert measure(window_near_la([56] * 9 + [57])) == (LA - 2, WINDOW, True)
    assert measure(window_near_la([58] * 29 + [59])) == (LA - 6, WINDOW, True)
    assert measure(window_near_la([])) == (LA, WINDOW, True)


def test_missing_level_near_la_divides_by_a_power_of_two():
    """A deviation of 40 moves the level by 2 x 40 / 32 = 2.5, so 3, at a
    balance of exactly -32, and by 80 / 64 = 1.25, so 1, at -33."""
    assert measure(window_with_balance(-32, [LA + 8] * 5)) == (LA + 3, WINDOW, True)
    assert measure(window_with_balance(-33, [LA + 8] * 5)) == (LA + 1, WINDOW, False)
    assert measure(window_with_balance(-32, [LA - 8] * 5)) == (LA - 3, WINDOW, True)
    assert measure(window_with_balance(-33, [LA - 8] * 5)) == (LA - 1, WINDOW, False)


def test_missing_level_near_la_moves_at_most_m():
    """At a balance of -32, a deviation of 120 rounds 7.5 up to m (8), and
    136 (8.5) and every larger one stop at m."""
    for sign in (1, -1):
        assert measure(window_with_balance(-32, [LA + sign * 8] * 15)) == (LA + sign * 8, WINDOW, True)
        assert measure(window_with_balance(-32, [LA + sign * 8] * 17)) == (LA + sign * 8, WINDOW, True)
        assert measure(window_with_balance(-32, [LA + sign * 8] * 40)) == (LA + sign * 8, WINDOW, True)


def test_missing_level_near_la_stops_at_255():
    """LA 250 (m 31) at a balance of -32: a deviation of 72 rounds 4.5 up
    to 5 and reaches 255, and 150 (9.4) would pass it."""
    def level(values):
        later = window_with_balance(-32, values, la=250, known=100)
        return model.measure_missing_level(WINDOW_D0, 250, 100, later)

    assert level([255] * 8 + [254] * 8) == (255, WINDOW, True)
    assert level([255] * 30) == (255, WINDOW, True)
    assert level([254] * 16) == (254, WINDOW, True)


def test_missing_level_deviation_edges():
    """A sample m from LA adds to the deviation and one m + 1 away does
    not. The far samples at 100, 120 and 200 keep every candidate at one
    sample, and four samples at LA + 8 move the level by 2 x 32 / 64."""
    assert measure(window_near_la([72] * 8)) == (LA + 2, WINDOW, True)
    assert measure(window_near_la([72, 100, 120, 200] * 4)) == (LA + 1, WINDOW, True)
    assert measure(window_near_la([73, 100, 120, 200] * 4)) == (LA, WINDOW, True)
    assert measure(window_near_la([56, 100, 120, 200] * 4)) == (LA - 1, WINDOW, True)
    assert measure(window_near_la([55, 100, 120, 200] * 4)) == (LA, WINDOW, True)

    # samples that are not clear add nothing
    later = window_near_la([])
    for index in range(WINDOW):
        if index not in CLEAR_INDEXES:
            later[index] = LA + 8
    assert measure(later) == (LA, WINDOW, True)


def test_missing_level_passes_over_a_lone_noise_sample():
    """A lone far sample takes the first candidate, before the level or
    inside it, and the level builds up in the other from its first
    sample."""
    assert measure(window_with([20, 100, 101, 102, 103, 104])) == (102, CLEAR_INDEXES[4] + 1, True)
    assert measure(window_with([100, 101, 20, 102, 103])) == (102, CLEAR_INDEXES[4] + 1, True)


def test_missing_level_far_a_alone_sample_costs_nothing():
    """An A-alone sample m + 1 below LA (55) is far and agrees with no
    level. Before or among four agreeing samples it starts a candidate
    of its own, and the fourth agreeing sample still ends the watch."""
    for values in ([55, 200, 200, 200, 200], [200, 55, 200, 200, 200], [200, 200, 55, 200, 200]):
        assert measure(window_with(values)) == (200, CLEAR_INDEXES[4] + 1, True), values


def test_missing_level_joins_the_first_candidate_that_agrees():
    """A sample within 2m of both candidates (112 against 100 and 125)
    joins the first. Either candidate ends the watch at its fourth
    sample."""
    assert measure(window_with([100, 125, 112, 100, 100])) == (103, CLEAR_INDEXES[4] + 1, True)
    assert measure(window_with([100, 200, 100, 100, 100])) == (100, CLEAR_INDEXES[4] + 1, True)
    assert measure(window_with([100, 200, 200, 200, 200])) == (200, CLEAR_INDEXES[4] + 1, True)


def test_missing_level_replaces_a_candidate_without_votes():
    """With both candidates held, a far sample that agrees with neither
    takes a vote from each. The first candidate's two votes go to the
    two samples at 30, and the next far sample starts a new first
    candidate without the old sum, at 108 and not (100 + 101 + 2 x 108) / 4."""
    later = window_with([100, 101, 200, 30, 250, 30, 108, 108, 108, 108])
    assert measure(later) == (108, CLEAR_INDEXES[9] + 1, True)


def test_missing_level_voteless_candidate_is_not_joined():
    """A candidate without votes is replaced and never joined, and the
    second candidate keeps its votes and samples meanwhile. Joining the
    first would give (100 + 3 x 108) / 4 = 106 at the third 108."""
    later = window_with([100, 200, 200, 30, 108, 108, 108, 200, 200])
    assert measure(later) == (200, CLEAR_INDEXES[8] + 1, True)

    # a sample near the old first candidate starts it again at one sample
    later = window_with([100, 200, 200, 30, 100, 100, 100, 200, 200])
    assert measure(later) == (200, CLEAR_INDEXES[8] + 1, True)


def test_missing_level_window_end_takes_the_larger_candidate():
    """At the window's end the candidate with more samples meets the
    balance test, and the first on a tie."""
    assert measure(window_with_balance(-6, [100, 200, 200, 200])) == (200, WINDOW, True)
    assert measure(window_with_balance(-6, [100, 100, 100, 200])) == (100, WINDOW, True)
    assert measure(window_with_balance(-4, [100, 200, 100, 200])) == (100, WINDOW, True)
    assert measure(window_with_balance(-4, [200, 100, 200, 100])) == (200, WINDOW, True)

    # the larger candidate of two fails at a balance of -8
    assert measure(window_with_balance(-8, [100, 200, 200, 200])) == (LA, WINDOW, True)


def test_missing_level_stops_at_the_fourth_agreeing_sample():
    later = window_with([100, 101, 20, 102, 103, 250, 250, 250, 250])
    assert measure(later) == (102, CLEAR_INDEXES[4] + 1, True)

    # released at that sample even if the samples end right after it
    assert measure(later[:CLEAR_INDEXES[4] + 1]) == (102, CLEAR_INDEXES[4] + 1, True)
    assert measure(later[:CLEAR_INDEXES[4]])[2] is False


def test_missing_level_skips_samples_that_are_not_clear():
    blurred = [i for i in range(WINDOW) if i % 5 in (0, 4)]
    later = window_with([120], rest=KNOWN)
    for index in blurred:
        later[index] = 120
    assert measure(later) == (KNOWN, WINDOW, True)

    # with d0 mod 5 of 3 only o mod 5 of 3 is clear: o = 81 has r mod 5
    # of 4, o = 82 of 0 and o = 84 has o mod 5 of 4
    later = [0] * WINDOW
    for chip in range(4):
        for phase, value in ((1, 110), (2, 115), (3, 120 + chip), (4, 130)):
            later[5 * chip + phase] = value
    assert measure(later, 303) == (122, 5 * 3 + 3 + 1, True)


def test_missing_level_ends_with_the_window():
    """Samples past o = 279 do not count, and three agreeing samples
    give no level."""
    later = [0] * (WINDOW + 50)
    for index in CLEAR_INDEXES[:3]:
        later[index] = 100 + index % 3
    for index in range(WINDOW, WINDOW + 50):
        later[index] = 101
    assert measure(later) == (LA, WINDOW, True)

    # the last clear sample of the window still counts
    later[CLEAR_INDEXES[-1]] = 103
    assert measure(later) == (102, CLEAR_INDEXES[-1] + 1, True)


def test_missing_level_not_released_when_the_samples_end_first():
    for values in ([100, 101, 102], [20, 100, 101, 102]):
        later = window_with(values)
        assert measure(later[:WINDOW - 1])[2] is False, values
        assert measure(later)[2] is True, values


def test_estimator_measures_the_missing_level():
    # no level sample with A on: LAB is measured, LB (150) is LK, LA 50
    # gives a margin of 6, and the 30 before the level is passed over
    later = window_with([30, 100, 102, 104, 106, 108])
    found = pair_found(level_b_sum=900, level_b_count=6, level_ab_sum=0, level_ab_count=0, later=later)
    est = model.estimate(found)
    assert (est.la, est.lb, est.lab, est.released) == (50, 150, 103, True)
    assert est.waited == CLEAR_INDEXES[4] + 1

    # no level sample with A off: LB is measured against LAB (100)
    found = pair_found(level_b_sum=0, level_b_count=0, level_ab_sum=600, level_ab_count=6,
                       later=window_with([100, 150, 152, 154, 156]))
    est = model.estimate(found)
    assert (est.lb, est.lab, est.waited, est.released) == (153, 100, CLEAR_INDEXES[4] + 1, True)

    # no far sample: LAB when about half the clear samples lie near it, else LA
    found.later = window_with([], rest=100)
    est = model.estimate(found)
    assert (est.lb, est.lab, est.waited, est.released) == (100, 100, WINDOW, True)
    found.later = window_with([100, 102, 104, 106])
    est = model.estimate(found)
    assert (est.lb, est.lab, est.waited, est.released) == (50, 100, WINDOW, True)

    # a pair with both kinds does not wait, whatever B's data holds
    found = pair_found(later=later[:10])
    assert (model.estimate(found).waited, model.estimate(found).released) == (0, True)

    # samples that end before the fourth agreeing one leave the pair unreleased
    found = pair_found(level_ab_sum=0, level_ab_count=0, later=later[:CLEAR_INDEXES[4]])
    assert model.estimate(found).released is False


def test_chip_drops_a_pair_whose_window_is_cut():
    """run_chip gives no pair whose stream ends before its missing level."""
    bits_a, bits_b = (model.bits_from_hex(text) for text in make_cases.B_ALONE_PAIR.messages)
    replies = [model.Reply(2 * 100, bits_a, 58, 0.0), model.Reply(2 * 325, bits_b, 163, 2.97)]
    samples = model.synthesize_beam(replies, ([0] * 2000, [0] * 2000))
    found, _ = model.run_chip(model.interleave([samples] + [[0] * 2000] * 3))
    assert len(found) == 1 and found[0].estimate.lab == 106
    waited = found[0].estimate.waited
    assert 4 <= waited < WINDOW

    # the fourth sample taken is at o = 79 + waited
    for length, pairs in ((325 + 79 + waited, 0), (325 + 80 + waited, 1)):
        found, _ = model.run_chip(model.interleave([samples[:length]] + [[0] * length] * 3))
        assert len(found) == pairs, length


FAR_A_ALONE_IDS = [f"both on {model.both_on_level(planned.amplitude_a, planned.amplitude_b, planned.phase)}"
                   for planned in make_cases.FAR_A_ALONE_PAIRS]


def both_records_right(item, planned):
    record_a, record_b = item.records
    messages = (bytes(record_a[1:15]).hex().upper(), bytes(record_b[1:15]).hex().upper())
    return messages == planned.messages and record_a[0] >> 5 & 3 == 3 and record_b[0] >> 5 & 3 == 3


@pytest.mark.parametrize("planned", make_cases.FAR_A_ALONE_PAIRS, ids=FAR_A_ALONE_IDS)
def test_far_a_alone_sample_keeps_both_on(planned):
    """Each pinned pair alone in its beam: both on shows in exactly four
    clear samples of the watch, and one clear A-alone sample reads m + 1
    or m + 2 below LA. LAB is the true both-on level and both records
    carry their messages with both CRC flags set."""
    replies = make_cases.draw_replies(planned, 0, 0, 0)
    length = make_cases.end_time(planned) + make_cases.TAIL_TIMES
    quiet = ([0] * length, [0] * length)
    make_cases.quieten(planned, quiet)
    samples = model.synthesize_beam(replies, quiet)
    beams = [[0] * length for _ in range(model.BEAMS)]
    beams[planned.beam] = samples
    found, _ = model.run_chip(model.interleave(beams))
    assert len(found) == 1
    item = found[0]
    d0 = item.found.d0
    t_b = planned.t_a + d0

    offset, value = planned.noise_sample
    margin = planned.amplitude_a // model.WINDOW_MARGIN
    assert model.is_clear(d0, offset) and samples[t_b + offset] == value
    assert planned.amplitude_a - value in (margin + 1, margin + 2)

    both_on = model.both_on_level(planned.amplitude_a, planned.amplitude_b, planned.phase)
    watch = range(model.WINDOW_START, model.WINDOW_START + model.WINDOW_SAMPLES)
    assert sum(1 for o in watch if model.is_clear(d0, o) and samples[t_b + o] == both_on) == model.WINDOW_TAKEN

    est = item.estimate
    assert (item.found.level_ab_count, est.la, est.lb, est.lab) == (0, planned.amplitude_a, planned.amplitude_b, both_on)
    assert make_cases.check_pair(planned, replies, found) == ""
    assert both_records_right(item, planned)


def test_far_a_alone_pairs_in_traffic(built):
    """The same four pairs in the traffic case get the true both-on level
    and both records right. The case's own records are not used, since a
    pinned pair that the model misses is written with its true levels."""
    chips, _ = built
    _, words, _, _, _ = next(entry for entry in chips if entry[0].name == "traffic")
    found, _ = model.run_chip(words)
    traffic = next(case for case in make_cases.chip_cases() if case.name == "traffic")
    pinned = [planned for planned in traffic.plan
              if any(planned.messages == far.messages for far in make_cases.FAR_A_ALONE_PAIRS)]
    assert len(pinned) == len(make_cases.FAR_A_ALONE_PAIRS)
    for planned in pinned:
        item = next(item for item in found if item.beam == planned.beam and item.found.t_a == planned.t_a)
        both_on = model.both_on_level(planned.amplitude_a, planned.amplitude_b, planned.phase)
        assert item.estimate.lab == both_on, planned.t_a
        assert both_records_right(item, planned), planned.t_a


def test_level_samples_of_the_specification_example():
    """A at 58, B at 166 with d0 = 151 and both on at 108, no noise."""
    rng = random.Random(3)
    data = [1, 0, 0, 0, 1] + [rng.getrandbits(1) for _ in range(83)]
    for bit, value in {7: 0, 8: 0, 10: 1, 11: 0}.items():
        data[bit] = value
    replies = [model.Reply(2 * 637, model.with_parity(data), 58, 0.0),
               model.Reply(2 * (637 + 151), model.df17_message(rng), 166, 3.0892)]
    samples = model.synthesize_beam(replies, ([0] * 3000, [0] * 3000))
    pairs, _ = model.detect(samples, 0)
    assert len(pairs) == 1
    found = pairs[0]
    assert (found.t_a, found.d0, found.on_sum_a, found.level_a_sum) == (637, 151, 1160, 696)
    assert (found.level_b_sum, found.level_b_count, found.level_ab_sum, found.level_ab_count) == (996, 6, 216, 2)
    est = model.estimate(found)
    assert (est.la, est.lb, est.lab) == (58, 166, 108)


@pytest.mark.parametrize("d0", range(1, 1200))
def test_level_samples_are_the_clear_ones(d0):
    """The level samples are the clear samples of B's on chips, less those
    in A's data whose partner lies outside o = 1 to 50."""
    expected = set()
    for chip in model.ON_CHIPS:
        for phase in CLEAR_PHASES[d0 % 5]:
            o = 5 * chip + phase
            r = d0 + o
            if model.DATA_START <= r < model.REPLY_SAMPLES:
                partner = o + 5 if (r - model.DATA_START) % 10 < 5 else o - 5
                if not 1 <= partner <= model.HISTORY:
                    continue
            expected.add(o)

    # every sample a distinct power of two, so the sums name the samples
    window = [1 << o for o in range(model.HISTORY + 1)]
    b_sum, b_count, ab_sum, ab_count = model.level_samples(d0, 1, window)
    assert b_sum + ab_sum == sum(1 << o for o in expected)
    assert b_count + ab_count == len(expected)
    assert 2 <= len(expected) <= 12
    assert {o for o in expected if 10 <= o < 40} == {5 * chip + phase for chip in (2, 7)
                                                      for phase in CLEAR_PHASES[d0 % 5]}


def test_half_level_bound_is_exact():
    """The detector compares a partner x with ceil(on_sum_A / 40), which it
    forms as ((on_sum_A + 39) / 8) * 205 / 1024, for every on_sum_A up to
    8,152 (twenty samples reach 5,100 at most)."""
    for on_sum in range(8153):
        bound = ((on_sum + 39) >> 3) * 205 >> 10
        assert bound == -(-on_sum // 40)
        assert all((x < bound) == (model.HALF_LEVEL_SCALE * x < on_sum) for x in (bound - 1, bound) if 0 <= x < 256)


def restoring_division(dividend, count):
    """The estimator's eight quotient steps, each on five bits of the remainder."""
    remainder = dividend
    quotient = 0
    for step in range(7, -1, -1):
        field = remainder >> step & 0x1F
        assert remainder >> step == field
        if field >= count:
            remainder -= count << step
            quotient |= 1 << step
    return quotient


def test_level_division_is_exact():
    """Every sum and count that the detector can give, with the rounding half count added."""
    for count in range(1, 13):
        for total in range(255 * count + 1):
            assert restoring_division(total + count // 2, count) == model.rounded_mean(total, count)


# step schedule

@pytest.mark.parametrize("d", range(1, 1201))
def test_step_schedule(d):
    steps = model.pass_steps(d)
    assert len(steps) <= model.MAX_STEPS
    if d % 5:
        assert len(steps) == model.MAX_STEPS
    a_bits = [step.bit for step in steps if step.kind == model.STEP_A]
    b_bits = [step.bit for step in steps if step.kind == model.STEP_B]
    assert a_bits == list(range(model.DATA_BITS))
    assert b_bits == list(range(model.DATA_BITS))
    split = sum(1 for step in steps if step.kind == model.STEP_A and not step.parts)
    assert split == (model.DATA_BITS - (d + 9) // 10 if d % 10 == 0 and d < 1120 else 0)


# decoding

CLASSES = {
    "not a multiple of 5": 2 * 437,
    "a multiple of 5": 2 * 615,
    "a multiple of 10": 2 * 300,
    "half a sample late": 2 * 851 + 1,
}


@pytest.mark.parametrize("offset_half", CLASSES.values(), ids=CLASSES.keys())
def test_clean_pairs_decode(offset_half):
    decoded = 0
    for seed in range(4):
        rng = random.Random(seed)
        bits_a = model.df17_message(rng)
        bits_b = model.df17_message(rng)
        replies = [model.Reply(200, bits_a, 55, 0.0), model.Reply(200 + offset_half, bits_b, 165, 0.6)]
        samples = model.synthesize_beam(replies, model.beam_noise(2700, rng))
        found, _ = model.run_chip(model.interleave([samples] + [[0] * len(samples)] * 3))
        if len(found) != 1 or found[0].found.t_a != 100:
            continue
        item = found[0]
        if offset_half // 2 not in (item.estimate.d_lo, item.estimate.d_hi):
            continue
        chosen = item.chosen_pass
        assert chosen.bits_a == bits_a
        assert chosen.bits_b == bits_b
        assert chosen.syndrome_a == 0 and chosen.syndrome_b == 0
        decoded += 1
    assert decoded >= 1


def test_modulo_metrics_match_unbounded(built):
    mismatches = []
    for name, samples, result, levels in all_passes(built):
        exact = model.decode_pass(samples, result.d, *levels, metric_bits=None)
        if exact.summary() != result.summary():
            mismatches.append(name)
    assert not mismatches


def test_fourteen_bit_metrics_fail_full_scale(built):
    chips, _ = built
    fullscale = next(found for case, _, found, _, _ in chips if case.name == "fullscale")
    failures = []
    for item in fullscale:
        est = item.estimate
        for result in item.passes:
            narrow = model.decode_pass(item.samples, result.d, est.la, est.lb, est.lab, metric_bits=14)
            exact = model.decode_pass(item.samples, result.d, est.la, est.lb, est.lab, metric_bits=None)
            spread = max(exact.metrics) - min(exact.metrics)
            if narrow.summary() != exact.summary():
                failures.append((result.d, spread, narrow.zero_syndromes, exact.zero_syndromes))
    assert failures
    assert all(spread >= 1 << 13 for _, spread, _, _ in failures)
    assert any(narrow < exact for _, _, narrow, exact in failures)


# chip cases

def test_bist_case_pairs_c_without_the_reset(built):
    chips, _ = built
    case, words, found, _, _ = next(entry for entry in chips if entry[0].name == "bist_mid")
    c_start = (case.bist_start + 2400) // model.BEAMS
    unreset, _ = model.run_chip(words)
    assert any(item.found.t_a + item.found.d0 > c_start - model.HISTORY
               and item.found.t_a < c_start for item in unreset)
    assert not any(item.found.t_a < c_start < item.found.t_a + model.REPLY_SAMPLES
                   and item.beam == 0 for item in found)


def test_records_match_chosen_pass(built):
    chips, _ = built
    for _, _, found, _, _ in chips:
        for item in found:
            record_a, record_b = item.records
            chosen = item.chosen_pass
            assert model.bits_from_int(int.from_bytes(bytes(record_a[1:15]), "big")) == chosen.bits_a
            assert model.bits_from_int(int.from_bytes(bytes(record_b[1:15]), "big")) == chosen.bits_b
            tick_a = int.from_bytes(bytes(record_a[16:19]), "big")
            tick_b = int.from_bytes(bytes(record_b[16:19]), "big")
            assert tick_a == item.found.t_a
            assert tick_b - tick_a == chosen.d
            assert record_a[0] >> 7 == 0 and record_b[0] >> 7 == 1


def test_pinned_pairs_are_resolved(built):
    """The estimator's levels decode every pinned pair of the chip cases."""
    chips, _ = built
    unresolved = [f"{case.name}: {line}" for case, *_ in chips for line in case.unresolved]
    assert not unresolved, "\n".join(unresolved)


def test_traffic_fails_crc_in_both_replies(built):
    chips, _ = built
    _, _, found, _, _ = next(entry for entry in chips if entry[0].name == "traffic")
    assert any(item.chosen_pass.syndrome_a for item in found)
    assert any(item.chosen_pass.syndrome_b for item in found)


def different_files(expected, actual):
    """Paths, below either folder, that are missing on one side or differ."""
    def contents(folder):
        return {path.relative_to(folder): path.read_bytes()
                for path in Path(folder).rglob("*") if path.is_file() and path.name != "README.rst"}

    left = contents(expected)
    right = contents(actual)
    return sorted(str(path) for path in left.keys() | right.keys() if left.get(path) != right.get(path))


def test_cases_are_current(built):
    chips, lanes = built
    make_cases.write_all(CHECK_FOLDER, chips, lanes)
    names = {path.name for path in (ROOT / "tests" / "cases").iterdir()}
    generated = {case.name for case, *_ in chips} | {"lane"}

    # front_ties, front_clean, front_levels and front_missing are written by
    # the front end's own case generator, and power holds the supply
    # checks' hand-written inputs
    assert generated | {"README.rst", "front_ties", "front_clean", "front_levels", "front_missing", "power"} == names
    changed = different_files(ROOT / "tests" / "cases", CHECK_FOLDER)
    assert not [path for path in changed if path.split("/")[0] in generated]


def test_file_compare_sees_a_change(tmp_path):
    first = tmp_path / "first"
    second = tmp_path / "second"
    for folder in (first, second):
        (folder / "lane").mkdir(parents=True)
        (folder / "lane" / "index.hex").write_text("18\n")
    (second / "lane" / "index.hex").write_text("19\n")
    assert different_files(first, second)

#!/usr/bin/env python3
"""Compares the front-end bench's estimates with the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import msd_model  # noqa: E402


def read_words(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.extend(int(token, 16) for token in line.split())
    return words


def main():
    log_path, case_dir = sys.argv[1], Path(sys.argv[2])
    lines = Path(log_path).read_text().splitlines()

    summary = [line for line in lines if line.startswith("front_tb:")]
    if not summary:
        print("front_check: the bench printed no summary")
        return 1
    bench_errors = int(summary[-1].split()[3])

    rtl = []
    rtl_found = []
    for line in lines:
        if line.startswith("EST "):
            beam, t_a, d_lo, la, lb, lab, tick, pad_tick = (int(field) for field in line.split()[1:])
            rtl.append((beam, t_a, d_lo, la, lb, lab, tick, pad_tick))
        if line.startswith("PAIR "):
            rtl_found.append(tuple(int(field) for field in line.split()[1:]))

    control = read_words(case_dir / "control.hex")
    words = read_words(case_dir / "samples.hex")[:control[0]]
    windows = []
    if control[3]:
        windows.append(msd_model.rst_window(control[3], control[4]))
    if control[5]:
        windows.append(msd_model.bist_window(control[5]))
    pairs, model_singles = msd_model.run_chip(words, windows)

    # Pairs that a reset may cut are matched when both sides have them.
    model = []
    model_found = {}
    optional = set()
    for pair in pairs:
        est = pair.estimate
        found = pair.found
        model.append((found.beam, found.t_a, est.d_lo, est.la, est.lb, est.lab))
        model_found[(found.beam, found.t_a)] = (
            found.beam, found.t_a, found.d0, found.on_sum_a, found.level_b_sum, found.level_b_count,
            found.level_ab_sum, found.level_ab_count, found.score, found.score_next)
        if pair.flag:
            optional.add((found.beam, found.t_a))

    def near_window(beam, t_a, d_lo):
        first = 4 * t_a + beam
        last = 4 * (t_a + d_lo + 1 + msd_model.REPLY_SAMPLES - 1) + beam
        return any(first < window.release and last + 1000 >= window.start for window in windows)

    # Pairs of different beams can leave the detector in either order
    # within a cycle, so both lists are matched by beam and start.
    by_key = {(entry[0], entry[1]): entry for entry in model}
    mismatches = 0
    stamp_errors = 0
    matched = 0
    passed_found = 0
    for entry in rtl:
        expected = by_key.pop((entry[0], entry[1]), None)
        if expected is None and near_window(entry[0], entry[1], entry[2]):
            print(f"front_check: RTL pair beam {entry[0]} tA {entry[1]} beside a reset, not checked")
        elif expected is None:
            print(f"front_check: RTL pair beam {entry[0]} tA {entry[1]} is not in the model")
            mismatches += 1
        elif entry[:6] != expected:
            print(f"front_check: beam {entry[0]} tA {entry[1]}: RTL d_lo LA LB LAB {entry[2:6]},"
                  f" model {expected[2:6]}")
            mismatches += 1
        else:
            matched += 1
        if abs(entry[6] - entry[7]) > 3:
            print(f"front_check: beam {entry[0]} tA {entry[1]}: stamp tick {entry[6]},"
                  f" A's first sample at the pads in tick {entry[7]}")
            stamp_errors += 1

    # the detector's figures of every pair that both sides found, level
    # sums and counts included
    for entry in rtl_found:
        expected = model_found.get((entry[0], entry[1]))
        if expected is None:
            continue
        if entry != expected:
            print(f"front_check: beam {entry[0]} tA {entry[1]}: RTL d0, on_sum_A, level sums and counts,"
                  f" scores {entry[2:]}, model {expected[2:]}")
            mismatches += 1
        else:
            passed_found += 1

    for key in by_key:
        if key in optional:
            print(f"front_check: model pair beam {key[0]} tA {key[1]} beside a reset, not in the RTL")
        else:
            print(f"front_check: model pair beam {key[0]} tA {key[1]} is missing from the RTL")
            mismatches += 1

    # Singles are compared only without resets, whose windows the model
    # estimates.
    summary_line = [line for line in lines if line.startswith("SUMMARY")]
    rtl_singles = int(summary_line[-1].split()[-1]) if summary_line else -1
    passed = matched + passed_found
    if not windows:
        print(f"front_check: {rtl_singles} singles in the RTL, {model_singles} in the model")
        if rtl_singles != model_singles:
            mismatches += 1
        else:
            passed += 1

    print(f"front_check: {len(model)} model pairs, {len(rtl)} RTL pairs, {matched} matched")
    print(f"front_check: {passed} passed, {mismatches + stamp_errors + bench_errors} failed")
    return 0 if mismatches == 0 and stamp_errors == 0 and bench_errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

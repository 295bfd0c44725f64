#!/usr/bin/env python3
"""Compares the front-end bench's pairs, watched samples and estimates with the reference model."""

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

    # Fed directly, the detector runs ahead of the time base.
    direct = "DIRECT" in lines
    if direct:
        print("front_check: the detector was fed from the case directly, time stamps not checked")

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
    model_level = {}
    optional = set()
    for pair in pairs:
        est = pair.estimate
        found = pair.found
        model.append((found.beam, found.t_a, est.d_lo, est.la, est.lb, est.lab))
        model_found[(found.beam, found.t_a)] = (
            found.beam, found.t_a, found.d0, found.level_a_sum, found.level_b_sum, found.level_b_count,
            found.level_ab_sum, found.level_ab_count, found.score, found.score_next)
        if found.level_b_count == 0 or found.level_ab_count == 0:
            is_ab = int(found.level_ab_count == 0)
            end = found.t_a + found.d0 + msd_model.WINDOW_START + est.waited - 1
            model_level[(found.beam, found.t_a)] = (end, is_ab, est.lab if is_ab else est.lb)
        if pair.flag:
            optional.add((found.beam, found.t_a))

    def near_window(beam, t_a, d_lo):
        first = 4 * t_a + beam
        last = 4 * (t_a + d_lo + 1 + msd_model.REPLY_SAMPLES - 1) + beam
        return any(first < window.release and last + 1000 >= window.start for window in windows)

    # A waiting estimate takes its missing level from the next level of its
    # beam in the log. A reset may cut a watch, and then no level follows.
    rtl = []
    rtl_found = []
    rtl_watch = {}
    level_owner = [None] * 4
    log_errors = 0
    for number, line in enumerate(lines):
        fields = line.split()
        try:
            values = [int(field) for field in fields[1:]]
        except ValueError:
            values = []
        if line.startswith("EST "):
            if len(values) != 9:
                print(f"front_check: unreadable line {number + 1}: {line}")
                return 1
            entry = {"key": tuple(values[:6]), "tick": values[6], "pad_tick": values[7], "wait": values[8],
                     "level": None}
            rtl.append(entry)
            if entry["wait"]:
                owner = level_owner[values[0]]
                if owner is not None and not near_window(*owner["key"][:3]):
                    print(f"front_check: beam {values[0]} tA {values[1]} waits while tA {owner['key'][1]}"
                          " of the beam still waits")
                    log_errors += 1
                level_owner[values[0]] = entry
        elif line.startswith("LEVEL "):
            if len(values) != 4:
                print(f"front_check: unreadable line {number + 1}: {line}")
                return 1
            beam, time, is_ab, value = values
            owner = level_owner[beam]
            if owner is None:
                print(f"front_check: level of beam {beam} after sample {time} belongs to no waiting pair")
                log_errors += 1
            else:
                owner["level"] = (time, is_ab, value)
                level_owner[beam] = None
        elif line.startswith("PAIR "):
            if len(values) != 10:
                print(f"front_check: unreadable line {number + 1}: {line}")
                return 1
            rtl_found.append(tuple(values))
        elif line.startswith("WATCH "):
            if len(values) != 5:
                print(f"front_check: unreadable line {number + 1}: {line}")
                return 1
            beam, time, phase, last, value = values
            if (beam, time) in rtl_watch:
                print(f"front_check: beam {beam} sample {time} watched twice")
                log_errors += 1
            rtl_watch[(beam, time)] = (phase, last, value)

    # Pairs of different beams can leave the detector in either order
    # within a cycle, so both lists are matched by beam and start.
    by_key = {(entry[0], entry[1]): entry for entry in model}
    mismatches = 0
    stamp_errors = 0
    matched = 0
    passed_found = 0
    passed_levels = 0
    for entry in rtl:
        key = entry["key"]
        beam, t_a = key[0], key[1]
        expected = by_key.pop((beam, t_a), None)
        if expected is None and near_window(beam, t_a, key[2]):
            print(f"front_check: RTL pair beam {beam} tA {t_a} beside a reset, not checked")
            continue
        if expected is None:
            print(f"front_check: RTL pair beam {beam} tA {t_a} is not in the model")
            mismatches += 1
            continue
        if not direct and abs(entry["tick"] - entry["pad_tick"]) > 3:
            print(f"front_check: beam {beam} tA {t_a}: stamp tick {entry['tick']},"
                  f" A's first sample at the pads in tick {entry['pad_tick']}")
            stamp_errors += 1

        # a waiting pair repeats its one level, and the missing one follows
        level = model_level.get((beam, t_a))
        levels = key[3:6]
        if entry["wait"] != int(level is not None):
            print(f"front_check: beam {beam} tA {t_a}: est_wait {entry['wait']}, model"
                  f" {'waits' if level else 'shows both levels'}")
            mismatches += 1
            continue
        if level is not None:
            if key[4] != key[5]:
                print(f"front_check: beam {beam} tA {t_a}: waiting pair with LB {key[4]} and LAB {key[5]}")
                mismatches += 1
            if entry["level"] is None:
                print(f"front_check: beam {beam} tA {t_a}: no missing level, model {level}")
                mismatches += 1
                continue
            if entry["level"] != level:
                print(f"front_check: beam {beam} tA {t_a}: missing level after sample, is_ab, value"
                      f" {entry['level']}, model {level}")
                mismatches += 1
                continue
            passed_levels += 1
            levels = (key[3], level[2], key[5]) if level[1] == 0 else (key[3], key[4], level[2])
        if key[:3] + tuple(levels) != expected:
            print(f"front_check: beam {beam} tA {t_a}: RTL d_lo LA LB LAB {key[2:3] + tuple(levels)},"
                  f" model {expected[2:6]}")
            mismatches += 1
        else:
            matched += 1

    # the detector's figures of every pair that both sides found, A's level
    # sum, B's level sums and counts included
    for entry in rtl_found:
        expected = model_found.get((entry[0], entry[1]))
        if expected is None:
            continue
        if entry != expected:
            print(f"front_check: beam {entry[0]} tA {entry[1]}: RTL d0, A's level sum, level sums and counts,"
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

    # Every open B passes its samples 80 to 279 on the watch bus, with o
    # modulo 5 and o = 279 marked, and no other sample goes there.
    beams = msd_model.deinterleave(words)
    watch_errors = 0
    passed_watches = 0
    for pair in pairs:
        found = pair.found
        t_b = found.t_a + found.d0
        window_ok = True
        for o in range(msd_model.WINDOW_START, msd_model.WINDOW_START + msd_model.WINDOW_SAMPLES):
            seen = rtl_watch.pop((found.beam, t_b + o), None)
            want = (o % msd_model.CHIP_SAMPLES, int(o == msd_model.WINDOW_START + msd_model.WINDOW_SAMPLES - 1),
                    beams[found.beam][t_b + o])
            if seen != want and not (seen is None and pair.flag):
                if window_ok:
                    print(f"front_check: beam {found.beam} tB {t_b} o {o}: watched phase, last, value {seen},"
                          f" model {want}")
                window_ok = False
        if window_ok:
            passed_watches += 1
        else:
            watch_errors += 1
    for (beam, time), seen in sorted(rtl_watch.items()):
        # a B that a reset cut before its samples ended
        if any(window.start - 1200 <= 4 * time + beam < window.release for window in windows):
            continue
        print(f"front_check: beam {beam} sample {time} watched {seen} outside every B of the model")
        watch_errors += 1
        break

    # Singles are compared only without resets, whose windows the model
    # estimates.
    summary_line = [line for line in lines if line.startswith("SUMMARY")]
    rtl_singles = int(summary_line[-1].split()[-1]) if summary_line else -1
    passed = matched + passed_found + passed_watches
    if not windows:
        print(f"front_check: {rtl_singles} singles in the RTL, {model_singles} in the model")
        if rtl_singles != model_singles:
            mismatches += 1
        else:
            passed += 1

    failed = mismatches + stamp_errors + bench_errors + watch_errors + log_errors
    print(f"front_check: {len(model)} model pairs, {len(rtl)} RTL pairs, {matched} matched,"
          f" {passed_levels} missing levels, {passed_watches} watch windows")
    print(f"front_check: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

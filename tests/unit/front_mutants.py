#!/usr/bin/env python3
"""Plants one bug at a time in a copy of the RTL and expects a bench to fail."""

import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "front" / "mutants"

# name, file, original text, planted text, make target, case
MUTANTS = [
    ("ring_byte_order", "msd_capture.sv",
     "ring_wr_data <= {popped_value, partial[popped_beam]};",
     "ring_wr_data <= {partial[popped_beam], popped_value};",
     "front-test", "traffic"),
    ("no_write_priority", "msd_sram_sp512x32.sv",
     "assign rd_accept = rd_en && !wr_en;",
     "assign rd_accept = rd_en;",
     "front-test", "traffic"),
    ("peak_strict", "msd_detector.sv",
     "assign peak = s2_score >= s2_score_next;",
     "assign peak = s2_score > s2_score_next;",
     "front-test", "front_ties"),
    ("clean_off_low_on_low", "msd_detector.sv",
     "assign clean_now = {s1_off_max_low, 1'b0} <= 12'(s1_on_min_low)",
     "assign clean_now = 1'b1",
     "front-test", "front_clean"),
    ("clean_off_low_on_high", "msd_detector.sv",
     "&& {s1_off_max_low, 1'b0} <= 12'(s1_on_min_high)",
     "&& 1'b1",
     "front-test", "front_clean"),
    ("clean_off_high_on_low", "msd_detector.sv",
     "&& {s1_off_max_high, 1'b0} <= 12'(s1_on_min_low)",
     "&& 1'b1",
     "front-test", "front_clean"),
    ("clean_off_high_on_high", "msd_detector.sv",
     "&& {s1_off_max_high, 1'b0} <= 12'(s1_on_min_high);",
     "&& 1'b1;",
     "front-test", "front_clean"),
    ("delta_weight", "msd_detector.sv",
     "+ 11'({edge_sample[3], 1'b0}) + 11'({edge_sample[8], 1'b0});",
     "+ 11'({edge_sample[3], 1'b0}) + 11'({edge_sample[7], 1'b0});",
     "front-test", "workload"),
    ("frame_ignored", "msd_capture.sv",
     "assign push_beam = frame_in ? 2'd0 : next_beam;",
     "assign push_beam = next_beam;",
     "front-test", "fullscale +slip_after=1000"),
    ("write_stage_core_reset", "msd_ring.sv",
     "    always_ff @(posedge clk or negedge dp_rst_n) begin\n      if (!dp_rst_n) begin",
     "    always_ff @(posedge clk or negedge rst_n) begin\n      if (!rst_n) begin",
     "front-test", "bist_mid"),
    ("partner_at_half_level", "msd_detector.sv",
     ": first_chip ? partner_window[45-OFFSET] < s3_half_level",
     ": first_chip ? partner_window[45-OFFSET] <= s3_half_level",
     "front-test", "front_levels"),
    ("half_level_constant", "msd_detector.sv",
     "product = 18'(eighths) * 18'd205;",
     "product = 18'(eighths) * 18'd204;",
     "front-test", "front_levels"),
    ("partner_other_chip", "msd_detector.sv",
     "assign first_chip = (int'(d0_mod_ten) + OFFSET % 10) % 10 < 5;",
     "assign first_chip = (int'(d0_mod_ten) + OFFSET % 10) % 10 >= 5;",
     "front-test", "traffic"),
    ("partner_one_late", "msd_detector.sv",
     ": partner_window[55-OFFSET] < s3_half_level;",
     ": partner_window[54-OFFSET] < s3_half_level;",
     "front-test", "front_levels"),
    ("edge_sample_used", "msd_detector.sv",
     "3'd0: slot_phase = {3'd3, 3'd2, 3'd1};",
     "3'd0: slot_phase = {3'd4, 3'd2, 3'd1};",
     "front-test", "front_levels"),
    ("d0_mod_five_top", "msd_detector.sv",
     "6'(s3_d0[10:8]);",
     "6'(s3_d0[9:8]);",
     "front-test", "front_levels"),
    ("preamble_pulse_moved", "msd_detector.sv",
     "|| (int'(s3_d0) >= 35 - OFFSET && int'(s3_d0) < 40 - OFFSET)",
     "|| (int'(s3_d0) >= 30 - OFFSET && int'(s3_d0) < 35 - OFFSET)",
     "front-test", "front_levels"),
    ("end_a_bit_late", "msd_detector.sv",
     "assign after_end = int'(s3_d0) >= 1200 - OFFSET;",
     "assign after_end = int'(s3_d0) >= 1210 - OFFSET;",
     "front-test", "front_levels"),
    ("chip_count_term", "msd_detector.sv",
     "assign chip_b_count[c] = 2'(s4_slot_b[c][0]) + 2'(s4_slot_b[c][1]) + 2'(s4_slot_b[c][2]);",
     "assign chip_b_count[c] = 2'(s4_slot_b[c][0]) + 2'(s4_slot_b[c][1]);",
     "front-test", "workload"),
    ("divider_constant", "msd_estimator.sv",
     "product = 23'(dividend) * 23'd1639;",
     "product = 23'(dividend) * 23'd1638;",
     "front-estimator", ""),
    ("level_not_rounded", "msd_estimator.sv",
     "s1_b_dividend <= pair_level_b_sum + 12'(pair_level_b_count[3:1]);",
     "s1_b_dividend <= pair_level_b_sum;",
     "front-estimator", ""),
    ("division_high_step", "msd_estimator.sv",
     "for (int step = 7; step >= 4; step--) begin",
     "for (int step = 7; step >= 5; step--) begin",
     "front-estimator", ""),
    ("division_low_remainder", "msd_estimator.sv",
     "assign lab_mean = {s2_ab_quotient, divide_low(s2_ab_remainder, s2_ab_count)};",
     "assign lab_mean = {s2_ab_quotient, divide_low(s2_ab_remainder, s2_b_count)};",
     "front-estimator", ""),
    ("empty_level_kept", "msd_estimator.sv",
     "est_lb <= lb_below[8] ? 8'd0 : lb_below[7:0];",
     "est_lb <= lb_mean;",
     "front-estimator", ""),
    ("empty_level_unclamped", "msd_estimator.sv",
     "est_lab <= lab_above[8] ? 8'd255 : lab_above[7:0];",
     "est_lab <= lab_above[7:0];",
     "front-estimator", ""),
    ("youngest_first", "msd_dispatch.sv",
     "if (j < i && eligible[j] && order[order_index(j, i)]) begin",
     "if (j < i && eligible[j] && !order[order_index(j, i)]) begin",
     "front-dispatch", ""),
    ("no_pending", "msd_dispatch.sv",
     "assign lane_ready = lane_free & ~pending;",
     "assign lane_ready = lane_free;",
     "front-dispatch", ""),
    ("age_limit_inclusive", "msd_dispatch.sv",
     "(ring_time - slot_ta[i] > 16'(AGE_LIMIT))",
     "(ring_time - slot_ta[i] >= 16'(AGE_LIMIT))",
     "front-dispatch", ""),
]


def main():
    chosen = [mutant for mutant in MUTANTS if len(sys.argv) == 1 or mutant[0] in sys.argv[1:]]
    survivors = 0
    for name, source, original, planted, target, case in chosen:
        folder = BUILD / name
        if folder.exists():
            shutil.rmtree(folder)
        (folder / "rtl").mkdir(parents=True)
        for path in (ROOT / "rtl").glob("*.sv"):
            shutil.copy(path, folder / "rtl" / path.name)
        text = (folder / "rtl" / source).read_text()
        if text.count(original) != 1:
            print(f"front_mutants: {name}: the original text is not in {source} exactly once")
            return 1
        (folder / "rtl" / source).write_text(text.replace(original, planted))
        command = ["make", "-s", "-f", "tests/unit/front.mk", target,
                   f"FRONT_RTL_DIR={folder / 'rtl'}", f"FRONT_BUILD={folder}"]
        if case:
            case_name, *plusargs = case.split()
            command.append(f"FRONT_CASE={case_name}")
            command.append(f"FRONT_PLUSARGS={' '.join(plusargs)}")
        run = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        (folder / "make.log").write_text(run.stdout + run.stderr)
        # A mutant counts as killed only when a bench ran and reported a failure.
        killed = run.returncode != 0 and re.search(r"\d+ passed, [1-9]\d* failed", run.stdout)
        survivors += 0 if killed else 1
        print(f"front_mutants: {name} {'killed' if killed else 'SURVIVED'}")
    print(f"front_mutants: {len(chosen) - survivors} passed, {survivors} failed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Mutant runs of the host and reply benches: each mutant must make its bench fail."""
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "host", "mutants")
SRAM = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")

BENCHES = {
    "host": ["msd_pkg.sv", "msd_sync.sv", "msd_reset_sync.sv", "msd_spi.sv", "msd_regs.sv", "msd_pps.sv"],
    "reply": ["msd_pkg.sv", "msd_sync.sv", "msd_reset_sync.sv", "msd_sram_sp256x64.sv",
              "msd_reply_queue.sv", "msd_reply_out.sv"],
    "host_xcheck": ["msd_pkg.sv", "msd_sync.sv", "msd_reset_sync.sv", "msd_spi.sv", "msd_regs.sv", "msd_pps.sv",
                    "msd_sram_sp256x64.sv", "msd_reply_queue.sv", "msd_reply_out.sv"],
}

MUTANTS = [
    ("host", "msd_spi.sv", "edge_count == FRAME_BITS && header[7]", "edge_count >= FRAME_BITS && header[7]"),
    ("host", "msd_spi.sv", "assign spi_miso_oe = miso_enable & ~spi_cs_n;", "assign spi_miso_oe = miso_enable;"),
    ("host", "msd_spi.sv", "if (edge_count >= HEADER_BITS && edge_count < FRAME_BITS) begin",
     "if (edge_count > HEADER_BITS && edge_count < FRAME_BITS) begin"),
    ("host", "msd_regs.sv", "end else if (clear) begin", "end else if (clear && increment[c] == 3'd0) begin"),
    ("host", "msd_regs.sv", "drop_count = drop_count + 3'(drop[i]);", "drop_count = drop_count | 3'(drop[i]);"),
    ("host", "msd_regs.sv", "end else if (sum[16]) begin", "end else if (1'b0) begin"),
    ("host", "msd_pps.sv", "PRESCALE_LAST = 4'(TICK_CYCLES - 1);", "PRESCALE_LAST = 4'(TICK_CYCLES);"),
    ("host", "msd_pps.sv", "end else if (pps_rise) begin", "end else if (1'b0) begin"),
    ("reply", "msd_reply_out.sv",
     "  always_ff @(posedge clk) begin\n    rpl_clk <= run_request && phase == PHASE_BEFORE_RISE;",
     "  always_ff @(posedge clk or negedge rst_n) begin\n    if (!rst_n) rpl_clk <= 1'b0;\n"
     "    else rpl_clk <= run_request && phase == PHASE_BEFORE_RISE;"),
    ("reply", "msd_reply_out.sv", "localparam logic [4:0] LAST_BYTE = 5'(RECORD_BYTES - 1);",
     "localparam logic [4:0] LAST_BYTE = 5'(RECORD_BYTES - 2);"),
    ("reply", "msd_reply_out.sv", "if (in_record) begin\n          rpl_data",
     "if (in_record && downlink_ready) begin\n          rpl_data"),
    ("reply", "msd_reply_out.sv", "&& head_valid && downlink_ready;", "&& head_valid;"),
    ("reply", "msd_reply_queue.sv", "assign read_now = reads_left != 2'd0 && !write_now;",
     "assign read_now = reads_left != 2'd0;"),
    ("reply", "msd_reply_queue.sv", "SPACE_LIMIT = COUNT_BITS'(QUEUE_SLOTS - 2);",
     "SPACE_LIMIT = COUNT_BITS'(QUEUE_SLOTS - 1);"),
    ("reply", "msd_reply_queue.sv", "end else if (rec_push && (spare_valid || !write_free)) begin",
     "end else if (rec_push && spare_valid) begin"),
    ("reply", "msd_sram_sp256x64.sv", "bist_op_q <= bist_op & ~bist_addr[8];", "bist_op_q <= bist_op;"),
    ("reply", "msd_sram_sp256x64.sv", "end else if (bist_clear_q) begin", "end else if (1'b0) begin"),
    ("host_xcheck", "msd_reply_out.sv", "      phase <= PHASE_BEFORE_RISE;\n    end else if", "      phase <= phase;\n    end else if"),
]


def run_mutant(index, bench, name, old, new):
    folder = os.path.join(BUILD, f"m{index:02d}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    sources = []
    for file in BENCHES[bench]:
        text = open(os.path.join(ROOT, "rtl", file)).read()
        if file == name:
            if text.count(old) != 1:
                return f"pattern found {text.count(old)} times"
            text = text.replace(old, new)
        path = os.path.join(folder, file)
        open(path, "w").write(text)
        sources.append(path)
    if bench != "host":
        sources += [os.path.join(SRAM, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
                    os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    sources.append(os.path.join(ROOT, "tests", "unit", f"{bench}_tb.sv"))
    if bench == "host_xcheck":
        build = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", os.path.join(folder, "sim.vvp")] + sources
        run = ["vvp", "-n", os.path.join(folder, "sim.vvp")]
    else:
        build = ["verilator", "--binary", "--timing", "-j", "2", "--timescale", "1ns/1ps", "-Wno-fatal",
                 "-Wno-lint", "-Wno-ZERODLY", "+define+FUNCTIONAL", "--top-module", f"{bench}_tb",
                 "-Mdir", os.path.join(folder, "obj")] + sources
        run = [os.path.join(folder, "obj", f"V{bench}_tb")]
    result = subprocess.run(build, capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        return "build failed"
    try:
        result = subprocess.run(run, capture_output=True, text=True, timeout=120)
        output = result.stdout
    except subprocess.TimeoutExpired:
        return "killed (time-out)"
    if "TB PASS" in output and result.returncode == 0:
        return "SURVIVED"
    failures = [line for line in output.splitlines() if line.startswith("FAIL") or "TB FAIL" in line]
    return "killed: " + (failures[0] if failures else "no pass line")


def main():
    survivors = 0
    for index, (bench, name, old, new) in enumerate(MUTANTS):
        verdict = run_mutant(index, bench, name, old, new)
        if not verdict.startswith("killed"):
            survivors += 1
        print(f"m{index:02d} {bench:5s} {name:22s} {verdict}", flush=True)
    print(f"{len(MUTANTS) - survivors} of {len(MUTANTS)} mutants killed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())

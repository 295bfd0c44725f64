#!/usr/bin/env python3
"""Hold a BSDL file to what the chip shows at its pads.

The TAP probe (tests/bsdl/tap_probe_tb.sv) finds the instruction codes,
the register behind each, the IDCODE and the boundary order from the RTL.
The jtag run of the chip testbench adds the spi_miso enable cell that it
found and the codes and IDCODE that it passed with."""

import argparse
import re
import sys
from pathlib import Path

STANDARD_REGISTERS = {"BYPASS": "BYPASS", "EXTEST": "BOUNDARY", "SAMPLE": "BOUNDARY", "PRELOAD": "BOUNDARY",
                      "IDCODE": "DEVICE_ID"}
OBSERVE_FUNCTIONS = {"input", "clock", "observe_only"}
OUTPUT_FUNCTIONS = {"output2", "output3"}


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
            print(f"PASS {message}")
        else:
            self.failed += 1
            print(f"FAIL {message}")
        return condition


def split_top(text, separator=","):
    """Split at separators outside parentheses."""
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def vhdl_string(value):
    """The text of a VHDL string or a concatenation of strings."""
    pieces = re.findall(r'"([^"]*)"', value)
    if not pieces:
        raise ValueError(f"not a string: {value.strip()[:60]}")
    return "".join(pieces)


def read_bsdl(path):
    text = "\n".join(line.split("--")[0] for line in path.read_text().splitlines())
    entity = re.search(r"\bentity\s+(\w+)\s+is\b", text, re.I)
    if not entity:
        raise ValueError("no entity")
    attributes = {}
    for name, value in re.findall(r"\battribute\s+(\w+)\s+of\s+\w+\s*:\s*\w+\s+is\s+(.*?);", text, re.I | re.S):
        attributes[name.upper()] = value.strip()

    # port declarations
    block = re.search(r"\bport\s*\((.*?)\)\s*;\s*\n\s*use\b", text, re.I | re.S)
    if not block:
        raise ValueError("no port list")
    ports = {}
    for declaration in block.group(1).split(";"):
        match = re.match(r"\s*([\w\s,]+?)\s*:\s*(\w+)\s+(bit_vector\s*\(\s*(\d+)\s+to\s+(\d+)\s*\)|bit)\s*$",
                         declaration, re.I | re.S)
        if not match:
            raise ValueError(f"unparsed port declaration: {declaration.strip()}")
        width = int(match.group(5)) - int(match.group(4)) + 1 if match.group(4) else 1
        for name in match.group(1).split(","):
            ports[name.strip()] = (match.group(2).lower(), width)

    bsdl = {"entity": entity.group(1), "ports": ports}
    bsdl["ir_length"] = int(attributes["INSTRUCTION_LENGTH"])
    bsdl["capture"] = vhdl_string(attributes["INSTRUCTION_CAPTURE"])
    bsdl["idcode"] = vhdl_string(attributes["IDCODE_REGISTER"])
    bsdl["boundary_length"] = int(attributes["BOUNDARY_LENGTH"])

    opcodes = {}
    for entry in split_top(vhdl_string(attributes["INSTRUCTION_OPCODE"])):
        match = re.fullmatch(r"(\w+)\s*\(([01\s,]+)\)", entry)
        if not match:
            raise ValueError(f"unparsed opcode entry: {entry}")
        opcodes[match.group(1).upper()] = [code.strip() for code in match.group(2).split(",")]
    bsdl["opcodes"] = opcodes

    access = {}
    if "REGISTER_ACCESS" in attributes:
        for entry in split_top(vhdl_string(attributes["REGISTER_ACCESS"])):
            match = re.fullmatch(r"(\w+)\s*(?:\[\s*(\d+)\s*\])?\s*\(([\w\s,]+)\)", entry)
            if not match:
                raise ValueError(f"unparsed register access entry: {entry}")
            for instruction in match.group(3).split(","):
                access[instruction.strip().upper()] = (match.group(1).upper(),
                                                       int(match.group(2)) if match.group(2) else None)
    bsdl["access"] = access

    cells = {}
    for entry in split_top(vhdl_string(attributes["BOUNDARY_REGISTER"])):
        match = re.fullmatch(r"(\d+)\s*\((.*)\)", entry, re.S)
        if not match:
            raise ValueError(f"unparsed boundary cell: {entry}")
        fields = [field.strip() for field in split_top(match.group(2))]
        if len(fields) not in (4, 7):
            raise ValueError(f"boundary cell {match.group(1)} has {len(fields)} fields")
        number = int(match.group(1))
        if number in cells:
            raise ValueError(f"boundary cell {number} given twice")
        port = re.sub(r"\((\d+)\)", r"[\1]", fields[1].replace(" ", ""))
        cell = {"cell": fields[0].upper(), "port": port, "function": fields[2].lower(), "safe": fields[3]}
        if len(fields) == 7:
            cell.update({"control": int(fields[4]), "disable": fields[5], "result": fields[6].upper()})
        cells[number] = cell
    bsdl["cells"] = cells
    return bsdl


def read_probe(path):
    probe = {"instructions": {}, "cells": {}, "unobserved": [], "undriven": [], "errors": [], "unparsed": [],
             "done": None}
    for line in path.read_text().splitlines():
        if line.startswith("tap_probe:"):
            match = re.match(r"tap_probe: done, (\d+) cells, (\d+) errors$", line)
            probe["done"] = (int(match.group(1)), int(match.group(2))) if match else line
            continue
        if not line.startswith("probe "):
            continue
        words = line.split()
        if words[1] == "error":
            probe["errors"].append(line[len("probe error "):])
        elif words[1] in ("idcode", "ir_length", "capture_ir", "boundary_length") and len(words) == 3:
            probe[words[1]] = words[2]
        elif words[1] == "instruction" and len(words) in (7, 9):
            entry = {"length": int(words[4]), "drives": words[6] == "1"}
            if len(words) == 9:
                entry["capture"] = words[8]
            probe["instructions"][words[2]] = entry
        elif words[1] == "cell" and len(words) >= 4:
            cell = {"kind": words[3]}
            if words[3] in ("input", "output") and len(words) == 5:
                cell["port"] = words[4]
            elif words[3] == "control" and len(words) == 7 and words[5] == "disable":
                cell.update({"port": words[4], "disable": words[6]})
            elif words[3] != "none" or len(words) != 4:
                probe["unparsed"].append(line)
                continue
            probe["cells"][int(words[2])] = cell
        elif words[1] in ("unobserved", "undriven") and len(words) == 3:
            probe[words[1]].append(words[2])
        else:
            probe["unparsed"].append(line)
    return probe


def read_rtl_ports(path, entity):
    text = path.read_text()
    header = re.search(rf"module\s+{entity}\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {entity} in {path}")
    ports = {}
    for direction, high, low, name in re.findall(r"\b(input|output|inout)\s+(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)",
                                                 header.group(1)):
        width = int(high) - int(low) + 1 if high else 1
        ports[name] = ({"input": "in", "output": "out", "inout": "inout"}[direction], width)
    return ports


def check_ports(report, bsdl, rtl_ports):
    signals = {name: entry for name, entry in bsdl["ports"].items() if entry[0] != "linkage"}
    report.expect(signals == rtl_ports,
                  f"BSDL signal ports equal the RTL top ports ({len(signals)} in the BSDL, {len(rtl_ports)} in the RTL)")
    for name in sorted(set(signals) | set(rtl_ports)):
        if signals.get(name) != rtl_ports.get(name):
            print(f"  port {name}: BSDL {signals.get(name)}, RTL {rtl_ports.get(name)}")


def check_tap(report, bsdl, probe):
    report.expect(str(bsdl["ir_length"]) == probe.get("ir_length"),
                  f"instruction length {bsdl['ir_length']} (probe {probe.get('ir_length')})")
    capture = probe.get("capture_ir", "")
    matches = len(capture) == len(bsdl["capture"]) and all(
        want in ("X", "x") or want == got for want, got in zip(bsdl["capture"], capture))
    report.expect(matches, f"Capture-IR {bsdl['capture']} (probe {capture})")
    idcode = f"{int(probe['idcode'], 16):032b}" if "idcode" in probe else None
    report.expect(bsdl["idcode"] == idcode, f"IDCODE after reset {int(bsdl['idcode'], 2):08X} (probe {probe.get('idcode')})")

    # every code, its register and whether the boundary register drives
    named = {}
    for name, codes in bsdl["opcodes"].items():
        for code in codes:
            named.setdefault(code, []).append(name)
    width = bsdl["ir_length"]
    for value in range(2 ** width):
        code = f"{value:0{width}b}"
        seen = probe["instructions"].get(code)
        names = named.get(code, [])
        expected = set()
        for name in names:
            register, length = bsdl["access"].get(name, (STANDARD_REGISTERS.get(name), None))
            if length is None:
                length = {"BYPASS": 1, "DEVICE_ID": 32, "BOUNDARY": bsdl["boundary_length"]}.get(register)
            drives = {"EXTEST": True, "SAMPLE": False, "PRELOAD": False}.get(name) if register == "BOUNDARY" else False
            expected.add((register, length, drives))
        problem = None
        if not names:
            problem = "not in the BSDL"
        elif seen is None:
            problem = "not probed"
        elif len(expected) != 1 or any(entry[0] is None or entry[1] is None for entry in expected):
            problem = f"no single known register ({sorted(map(str, expected))})"
        else:
            register, length, drives = expected.pop()
            if seen["length"] != length:
                problem = f"{register} of {length} bits, probe {seen['length']}"
            elif drives is not None and seen["drives"] != drives:
                problem = f"boundary register {'drives' if drives else 'observes'} the pads, probe the other"
            elif register == "BYPASS" and seen.get("capture") != "0":
                problem = f"BYPASS captures {seen.get('capture')}"
            elif register == "DEVICE_ID" and seen.get("capture") != bsdl["idcode"]:
                problem = f"IDCODE captures {seen.get('capture')}"
        shown = "/".join(names) or "none"
        report.expect(problem is None, f"code {code} ({shown})" + (f": {problem}" if problem else
                                       f": {seen['length']} bit{'s' if seen['length'] != 1 else ''}"
                                       + (", drives the pads" if seen["drives"] else "")))


def check_boundary(report, bsdl, probe):
    cells = bsdl["cells"]
    length = bsdl["boundary_length"]
    report.expect(sorted(cells) == list(range(length)),
                  f"BOUNDARY_REGISTER numbers cells 0 to {length - 1} ({len(cells)} entries)")
    report.expect(probe.get("boundary_length") == str(length),
                  f"boundary length {length} (probe {probe.get('boundary_length')})")

    # control cells take their port and disable value from the output3 cells
    controls = {}
    for number, cell in cells.items():
        if cell["function"] == "output3":
            controls[cell.get("control")] = (cell["port"], cell.get("disable"))

    mismatches = 0
    for number in range(max(length, len(probe["cells"]))):
        cell = cells.get(number)
        seen = probe["cells"].get(number, {"kind": "missing"})
        if cell is None:
            expected = ("missing",)
        elif cell["function"] in OBSERVE_FUNCTIONS:
            expected = ("input", cell["port"])
        elif cell["function"] in OUTPUT_FUNCTIONS:
            expected = ("output", cell["port"])
        elif cell["function"] == "control" and number in controls:
            expected = ("control", controls[number][0], controls[number][1])
        else:
            expected = ("not handled", cell["function"])
        found = (seen["kind"],) + tuple(seen[key] for key in ("port", "disable") if key in seen)
        if expected != found:
            mismatches += 1
            print(f"  cell {number}: BSDL {' '.join(map(str, expected))}, probe {' '.join(map(str, found))}")
    report.expect(mismatches == 0, f"boundary order against the probe: {mismatches} of {length} cells differ")

    ported = {cell["port"] for cell in cells.values()}
    for name in probe["unobserved"] + probe["undriven"]:
        report.expect(name not in ported and name.split("[")[0] in bsdl["ports"],
                      f"{name} has no boundary cell in the chip or in the BSDL")


def check_bench(report, bsdl, log_path, package_path):
    lines = log_path.read_text().splitlines()
    last = [line for line in lines if not line.startswith("- ")]
    report.expect(bool(last) and last[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines),
                  f"jtag bench run passed ({log_path})")
    note = [re.search(r"spi_miso enable in cell (\d+) \(active (\d)\)", line) for line in lines]
    note = [match for match in note if match]
    controls = {cell.get("control"): cell.get("disable") for cell in bsdl["cells"].values()
                if cell["port"] == "spi_miso" and cell["function"] == "output3"}
    if report.expect(len(note) == 1, "jtag bench run names the spi_miso enable cell"):
        cell, active = int(note[0].group(1)), note[0].group(2)
        report.expect(cell in controls and controls[cell] != active,
                      f"spi_miso enable in cell {cell}, active {active} (BSDL control {list(controls)}, "
                      f"disable {list(controls.values())})")

    # the bench passes only with the chip giving these values
    text = package_path.read_text()
    values = {}
    for name, expression in re.findall(r"localparam\s+(?:int|logic\s*\[\d+:0\])\s+(\w+)\s*=\s*([^;]+);", text):
        terms = []
        for term in expression.split("+"):
            term = term.strip()
            literal = re.fullmatch(r"(\d+)'([bh])([0-9A-Fa-f_]+)", term)
            if literal:
                terms.append(int(literal.group(3).replace("_", ""), 2 if literal.group(2) == "b" else 16))
            elif term.isdigit():
                terms.append(int(term))
            elif term in values:
                terms.append(values[term])
            else:
                terms = None
                break
        if terms is not None:
            values[name] = sum(terms)
    width = bsdl["ir_length"]
    wanted = {"IDCODE_VALUE": int(bsdl["idcode"], 2), "BSR_LENGTH": bsdl["boundary_length"],
              "IR_CAPTURE": int(bsdl["capture"].replace("X", "0").replace("x", "0"), 2)}
    for name in ("EXTEST", "IDCODE", "SAMPLE", "MBIST", "BYPASS"):
        wanted[f"IR_{name}"] = [int(code, 2) for code in bsdl["opcodes"].get(name, [])]
    for name, want in wanted.items():
        have = values.get(name)
        good = have in want if isinstance(want, list) else have == want
        shown = have
        if have is not None and name.startswith("IR_"):
            shown = f"{have:0{width}b}"
        elif have is not None and name == "IDCODE_VALUE":
            shown = f"{have:08X}"
        report.expect(good, f"bench {name} {shown} agrees with the BSDL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bsdl", type=Path)
    parser.add_argument("--probe", required=True, type=Path, help="log of the TAP probe")
    parser.add_argument("--rtl", default="rtl/nkongsamba.sv", type=Path)
    parser.add_argument("--bench-log", type=Path, help="log of the chip testbench's jtag run")
    parser.add_argument("--bench-package", default="tb/msd_tb_pkg.sv", type=Path)
    args = parser.parse_args()

    report = Report()
    for path in [args.bsdl, args.probe, args.rtl] + ([args.bench_log, args.bench_package] if args.bench_log else []):
        if not path.is_file():
            print(f"FAIL missing {path}")
            print("check_bsdl: 0 passed, 1 failed")
            return 1

    try:
        bsdl = read_bsdl(args.bsdl)
        rtl_ports = read_rtl_ports(args.rtl, bsdl["entity"])
    except (KeyError, ValueError) as error:
        print(f"FAIL {args.bsdl} not read: {error}")
        print("check_bsdl: 0 passed, 1 failed")
        return 1
    probe = read_probe(args.probe)

    finished = isinstance(probe["done"], tuple) and probe["done"][1] == 0
    report.expect(finished, f"TAP probe ran to its end without error ({probe['done']})")
    for line in probe["errors"]:
        print(f"  probe error: {line}")
    report.expect(not probe["unparsed"], f"every probe line read ({len(probe['unparsed'])} not)")
    for line in probe["unparsed"]:
        print(f"  unread: {line}")

    check_ports(report, bsdl, rtl_ports)
    check_tap(report, bsdl, probe)
    check_boundary(report, bsdl, probe)
    if args.bench_log:
        check_bench(report, bsdl, args.bench_log, args.bench_package)

    print(f"check_bsdl: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

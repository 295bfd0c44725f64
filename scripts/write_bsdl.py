#!/usr/bin/env python3
"""Write the BSDL file and the pad list of nkongsamba.

The ring order comes from flow/pads.tcl, the pad cells, ports and boundary
numbers from the RTL, and the instruction codes and IDCODE from the TAP."""

import argparse
import csv
import re
import sys
from pathlib import Path

ENTITY = "nkongsamba"
TAP_PADS = {"jtag_tck", "jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_trst_n"}
CLOCK_PADS = {"clk", "smp_clk"}
SIDES = ("north", "east", "south", "west")
SUPPLY_CELLS = {
    "sg13g2_IOPadVdd": "VDD",
    "sg13g2_IOPadVss": "VSS",
    "sg13g2_IOPadIOVdd": "IOVDD",
    "sg13g2_IOPadIOVss": "IOVSS",
}
DIRECTIONS = {"sg13g2_IOPadIn": "in", "sg13g2_IOPadOut16mA": "out", "sg13g2_IOPadTriOut16mA": "out"}

# BSDL names of the TAP's instructions; SAMPLE/PRELOAD is one code
INSTRUCTION_NAMES = {"EXTEST": ["EXTEST"], "IDCODE": ["IDCODE"], "SAMPLE": ["SAMPLE", "PRELOAD"], "MBIST": ["MBIST"]}
SOURCES = "flow/pads.tcl, rtl/nkongsamba.sv, rtl/msd_tap.sv and rtl/msd_pkg.sv"


def read_ring(path):
    """Rows of flow/pads.tcl as {side: [instance, ...]}, in placement order."""
    text = path.read_text()
    block = re.search(r"set pad_rows \{(.*?)\n\}", text, re.S)
    if not block:
        raise SystemExit(f"write_bsdl: no pad_rows in {path}")
    rows = {}
    for side, names in re.findall(r"IO_(\w+) \{([^}]*)\}", block.group(1)):
        rows[side.lower()] = names.split()
    return rows


def read_rtl_pads(path):
    """Pad instances of the RTL as {instance: (cell, port)}; supply pads have no port."""
    pads = {}
    for cell, instance, pins in re.findall(r"(sg13g2_IOPad\w+) (u_pad_\w+) \((.*?)\);", path.read_text()):
        port = re.search(r"\.pad \((?:pin_)?([\w\[\]]+)\)", pins)
        pads[instance] = (cell, port.group(1) if port else instance[len("u_pad_"):])
    return pads


def read_tap(tap_path, package_path):
    """Instruction codes, the Capture-IR value and the IDCODE of the RTL."""
    codes = {name: bits for _, name, bits in
             re.findall(r"localparam logic \[(\d+):0\] IR_(\w+) = \d+'b([01]+);", tap_path.read_text())}
    idcode = re.search(r"localparam logic \[31:0\] IDCODE = 32'h([0-9A-Fa-f_]+);", package_path.read_text())
    if not idcode:
        raise SystemExit(f"write_bsdl: no IDCODE in {package_path}")
    capture = codes.pop("CAPTURE", None)
    if capture is None or set(codes) != set(INSTRUCTION_NAMES):
        raise SystemExit(f"write_bsdl: {tap_path} gives IR codes {sorted(codes)}, expected {sorted(INSTRUCTION_NAMES)} and CAPTURE")
    lengths = {len(bits) for bits in codes.values()} | {len(capture)}
    if len(lengths) != 1:
        raise SystemExit(f"write_bsdl: IR codes of different lengths in {tap_path}")
    return {"length": lengths.pop(), "codes": codes, "capture": capture,
            "idcode": int(idcode.group(1).replace("_", ""), 16)}


def boundary_kind(cell, port):
    if cell in SUPPLY_CELLS or port in TAP_PADS or port == "test_mode":
        return "-"
    if cell == "sg13g2_IOPadIn":
        return "clock" if port in CLOCK_PADS else "input"
    if cell == "sg13g2_IOPadOut16mA":
        return "output2"
    if cell == "sg13g2_IOPadTriOut16mA":
        return "output3"
    raise SystemExit(f"write_bsdl: no boundary rule for {cell} on {port}")


def read_pads(ring_path, rtl_path):
    ring = read_ring(ring_path)
    rtl = read_rtl_pads(rtl_path)
    pads = []
    errors = []
    for side, names in ring.items():
        for position, instance in enumerate(names):
            if instance not in rtl:
                errors.append(f"{instance} of the {side} row is not in the RTL")
                continue
            cell, port = rtl[instance]
            pads.append({"side": side, "position": position, "instance": instance, "cell": cell,
                         "pad": port, "boundary": boundary_kind(cell, port)})
    placed = {pad["instance"] for pad in pads}
    for instance in sorted(set(rtl) - placed):
        errors.append(f"{instance} is in the RTL but not in the ring")
    return pads, errors


def check_ring(pads):
    errors = []
    for side in SIDES:
        positions = sorted(pad["position"] for pad in pads if pad["side"] == side)
        if positions != list(range(16)):
            errors.append(f"{side} side positions are {positions}, expected 0 to 15")
    names = [pad["pad"] for pad in pads]
    for name in set(names):
        if names.count(name) > 1:
            errors.append(f"pad {name} appears {names.count(name)} times")
    return errors


def clockwise(pads):
    """Pads in clockwise order, starting with north position 0."""
    order = []
    for side in SIDES:
        row = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["position"])
        # positions rise west to east and south to north, so east and south run backwards
        if side in ("east", "south"):
            row.reverse()
        order.extend(row)
    return order


def boundary_cells(pads):
    """Cells from TDI to TDO, as (rtl name, port, function) tuples.

    The chain leaves the TAP at the TDI pad and runs clockwise round the ring.
    An output3 pad gets its data cell and then its control cell."""
    ring = clockwise(pads)
    start = next(index for index, pad in enumerate(ring) if pad["pad"] == "jtag_tdi")
    chain = []
    for pad in ring[start + 1:] + ring[:start]:
        kind = pad["boundary"]
        if kind == "-":
            continue
        name = rtl_name(pad["pad"])
        chain.append((name, pad["pad"], kind))
        if kind == "output3":
            chain.append((name + "_EN", pad["pad"], "control"))
    return chain


def cell_numbers(chain):
    """Boundary cell numbers by RTL name; cell 0 is next to TDO."""
    return {name: len(chain) - 1 - index for index, (name, _, _) in enumerate(chain)}


def pad_cells(chain):
    """Boundary cell numbers by pad, data cell first."""
    numbers = {}
    for index, (_, port, _) in enumerate(chain):
        numbers.setdefault(port, []).append(len(chain) - 1 - index)
    return numbers


def rtl_name(pad):
    return re.sub(r"\[(\d+)\]", r"_\1", pad).upper()


def bsdl_port(pad):
    return re.sub(r"\[(\d+)\]", r"(\1)", pad)


def pin_id(pad):
    return f"{pad['side'][0].upper()}{pad['position']:02d}"


def check_rtl(rtl_path, numbers):
    """The RTL must number its boundary cells as the ring says."""
    text = rtl_path.read_text()
    errors = []
    rtl_numbers = {name: int(value) for name, value in re.findall(r"localparam int BSR_(\w+) = (\d+);", text)}
    length = rtl_numbers.pop("LENGTH", None)
    if length != len(numbers):
        errors.append(f"BSR_LENGTH is {length}, the ring gives {len(numbers)} cells")
    if rtl_numbers != numbers:
        for name in sorted(set(rtl_numbers) | set(numbers)):
            if rtl_numbers.get(name) != numbers.get(name):
                errors.append(f"cell {name}: RTL {rtl_numbers.get(name)}, ring {numbers.get(name)}")
    return errors


def read_design(ring_path, rtl_path):
    """Pads, boundary chain and any disagreement between the ring and the RTL."""
    pads, errors = read_pads(ring_path, rtl_path)
    errors += check_ring(pads)
    chain = boundary_cells(pads)
    errors += check_rtl(rtl_path, cell_numbers(chain))
    return pads, chain, errors


def write_bsdl(path, pads, chain, tap):
    signals = [pad for pad in pads if pad["cell"] in DIRECTIONS]
    ports = {}
    for pad in signals:
        base = re.sub(r"\[\d+\]", "", pad["pad"])
        ports.setdefault(base, []).append(pad)
    supplies = {}
    for pad in pads:
        if pad["cell"] in SUPPLY_CELLS:
            supplies.setdefault(SUPPLY_CELLS[pad["cell"]], []).append(pad)

    port_lines = []
    for base, members in ports.items():
        direction = DIRECTIONS[members[0]["cell"]]
        if len(members) > 1:
            port_lines.append(f"    {base} : {direction} bit_vector (0 to {len(members) - 1})")
        else:
            port_lines.append(f"    {base} : {direction} bit")
    for name, members in supplies.items():
        port_lines.append(f"    {name} : linkage bit_vector (0 to {len(members) - 1})")

    pin_lines = []
    for base, members in ports.items():
        members = sorted(members, key=lambda pad: int(re.search(r"\[(\d+)\]", pad["pad"]).group(1)) if "[" in pad["pad"] else 0)
        if len(members) > 1:
            pin_lines.append(f"{base} : ({', '.join(pin_id(pad) for pad in members)})")
        else:
            pin_lines.append(f"{base} : {pin_id(members[0])}")
    for name, members in supplies.items():
        pin_lines.append(f"{name} : ({', '.join(pin_id(pad) for pad in members)})")

    # every code that no instruction decodes selects BYPASS
    width = tap["length"]
    used = set(tap["codes"].values())
    opcodes = [f"{bsdl_name} ({tap['codes'][name]})"
               for name in INSTRUCTION_NAMES for bsdl_name in INSTRUCTION_NAMES[name]]
    bypass = [f"{code:0{width}b}" for code in range(2 ** width) if f"{code:0{width}b}" not in used]
    opcodes.append(f"BYPASS ({', '.join(bypass)})")
    idcode = f"{tap['idcode']:032b}"

    numbers = cell_numbers(chain)
    cells = []
    for name, port, kind in reversed(chain):
        number = numbers[name]
        if kind == "input":
            cells.append(f"{number} (BC_4, {bsdl_port(port)}, input, X)")
        elif kind == "clock":
            cells.append(f"{number} (BC_4, {bsdl_port(port)}, clock, X)")
        elif kind == "output2":
            cells.append(f"{number} (BC_1, {bsdl_port(port)}, output2, X)")
        elif kind == "output3":
            cells.append(f"{number} (BC_1, {bsdl_port(port)}, output3, X, {numbers[name + '_EN']}, 0, Z)")
        elif kind == "control":
            cells.append(f"{number} (BC_1, *, control, 0)")
        else:
            raise ValueError(f"unknown boundary kind {kind} for {port}")

    def joined(items, indent):
        return (" &\n" + indent).join(f'"{item}, "' if index < len(items) - 1 else f'"{item}"'
                                        for index, item in enumerate(items))

    text = f"""-- Generated by scripts/write_bsdl.py from {SOURCES}, do not edit.
entity {ENTITY} is

  generic (PHYSICAL_PIN_MAP : string := "PAD_RING");

  port (
{(";" + chr(10)).join(port_lines)}
  );

  use STD_1149_1_2001.all;

  attribute COMPONENT_CONFORMANCE of {ENTITY} : entity is "STD_1149_1_2001";
  attribute PIN_MAP of {ENTITY} : entity is PHYSICAL_PIN_MAP;

  -- pins are named by side and position in the pad ring, not by package pin
  constant PAD_RING : PIN_MAP_STRING :=
    {joined(pin_lines, "    ")};

  attribute TAP_SCAN_IN of jtag_tdi : signal is true;
  attribute TAP_SCAN_MODE of jtag_tms : signal is true;
  attribute TAP_SCAN_OUT of jtag_tdo : signal is true;
  attribute TAP_SCAN_CLOCK of jtag_tck : signal is (10.0e6, BOTH);
  attribute TAP_SCAN_RESET of jtag_trst_n : signal is true;

  attribute COMPLIANCE_PATTERNS of {ENTITY} : entity is "(test_mode) (0)";

  attribute INSTRUCTION_LENGTH of {ENTITY} : entity is {width};
  attribute INSTRUCTION_OPCODE of {ENTITY} : entity is
    {joined(opcodes, "    ")};
  attribute INSTRUCTION_CAPTURE of {ENTITY} : entity is "{tap['capture']}";

  attribute IDCODE_REGISTER of {ENTITY} : entity is
    "{idcode[0:4]}" &
    "{idcode[4:20]}" &
    "{idcode[20:31]}" &
    "{idcode[31]}";

  attribute REGISTER_ACCESS of {ENTITY} : entity is
    "MBIST_STATUS[2] (MBIST)";

  attribute BOUNDARY_LENGTH of {ENTITY} : entity is {len(chain)};
  attribute BOUNDARY_REGISTER of {ENTITY} : entity is
    {joined(cells, "    ")};

  attribute DESIGN_WARNING of {ENTITY} : entity is
    "The core keeps running under EXTEST. The clk and smp_clk cells only observe their pads. " &
    "With test_mode high, rpl_data(0) to rpl_data(3) carry the scan chains.";

end {ENTITY};
"""
    path.write_text(text)


def write_pad_list(path, pads, chain):
    numbers = pad_cells(chain)
    with path.open("w", newline="") as handle:
        handle.write("# Generated by scripts/write_bsdl.py from flow/pads.tcl and rtl/nkongsamba.sv, do not edit.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["pin", "side", "position", "instance", "pad", "cell", "direction", "boundary_cells"])
        for pad in clockwise(pads):
            direction = DIRECTIONS.get(pad["cell"], "supply")
            writer.writerow([pin_id(pad), pad["side"], pad["position"], pad["instance"], pad["pad"], pad["cell"],
                             direction, " ".join(str(number) for number in numbers.get(pad["pad"], []))])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ring", default="flow/pads.tcl", type=Path)
    parser.add_argument("--rtl", default="rtl/nkongsamba.sv", type=Path)
    parser.add_argument("--tap", default="rtl/msd_tap.sv", type=Path)
    parser.add_argument("--package", default="rtl/msd_pkg.sv", type=Path)
    parser.add_argument("--out", default="build/views", type=Path)
    args = parser.parse_args()

    pads, chain, errors = read_design(args.ring, args.rtl)
    tap = read_tap(args.tap, args.package)
    if errors:
        for error in errors:
            print(f"write_bsdl: {error}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    write_bsdl(args.out / f"{ENTITY}.bsd", pads, chain, tap)
    write_pad_list(args.out / "pads.csv", pads, chain)
    print(f"write_bsdl: {len(pads)} pads, {len(chain)} boundary cells, IDCODE {tap['idcode']:08X}, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

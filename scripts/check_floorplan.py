#!/usr/bin/env python3
"""Holds the placed chip and the flow's settings to the floorplan and scan targets."""
import argparse
import fnmatch
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# signal pads by side, from the interface page
SIGNAL_SIDES = {
    "west": ["smp_data_%d" % bit for bit in range(8)] + ["smp_clk", "smp_frame"],
    "east": ["rpl_data_%d" % bit for bit in range(8)] + ["rpl_valid", "rpl_clk"],
    "north": ["clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "pps", "downlink_ready"],
    "south": ["jtag_tck", "jtag_tms", "jtag_tdi", "jtag_tdo", "jtag_trst_n", "test_mode", "scan_en", "bist_done"],
}
# core supply pairs by side
CORE_PAIRS = {"north": 2, "south": 2, "west": 1, "east": 1}
PAD_ROWS = {"IO_WEST": "west", "IO_EAST": "east", "IO_NORTH": "north", "IO_SOUTH": "south"}

BANK = "RM_IHPSG13_1P_512x32_c2_bm_bist"
LANE = "RM_IHPSG13_2P_512x32_c2_bm_bist"
QUEUE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SLACK = 1.0
ROW_HEIGHT = 3.78


class Checker:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            self.failures += 1


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match and "\\" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def read_pad_rows(path):
    text = open(path).read()
    body = text[text.index("set pad_rows {"):]
    rows = {}
    for row, names in re.findall(r"(IO_\w+)\s*\{([^}]*)\}", body):
        rows[row] = names.split()
    return rows


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "rows": [], "pins": [], "wires": []}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(value) / units for value in die.groups())
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((float(x) / units, float(y) / units,
                               (float(x) + int(count_x) * float(step_x)) / units, float(y) / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        master = words[2]
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        location = None
        if place:
            location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4), place.group(1))
        design["components"][name] = (master, location)
    if "\nNETS" in text:
        nets = text[text.index("\nNETS"):text.index("END NETS")]
        design["wires"] = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", nets))
    return design


def box_of(component, sizes):
    master, (x, y, orient, _) = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--pads", default=os.path.join(ROOT, "flow", "pads.tcl"))
    arguments = parser.parse_args()

    check = Checker()
    settings = read_config(arguments.config)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
            os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef")]
    lefs += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in (BANK, LANE, QUEUE)]
    sizes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    components = design["components"]

    # core from the rows
    core = (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[1] for row in design["rows"]) + ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"core {core[0]:.2f} {core[1]:.2f} {core[2]:.2f} {core[3]:.2f}")

    unplaced = [name for name, (_, location) in components.items() if location is None]
    check.expect(not unplaced, f"every instance placed ({len(unplaced)} not)")

    macros = {name: entry for name, entry in components.items() if entry[0] in (BANK, LANE, QUEUE)}
    pads = {name: entry for name, entry in components.items() if entry[0].startswith("sg13g2_IOPad")}
    cells = {name: entry for name, entry in components.items()
             if name not in macros and not entry[0].startswith("sg13g2_IOPad")
             and not entry[0].startswith(("sg13g2_Filler", "sg13g2_Corner", "sg13g2_fill_", "sg13g2_decap_"))
             and entry[1]}

    # utilization
    cell_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in cells.values() if entry[0] in sizes)
    macro_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in macros.values())
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["TARGET_UTILIZATION"])
    tolerance = float(settings.get("UTILIZATION_TOLERANCE", "5"))
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {utilization:.1f}% within {tolerance:.0f} points of {target:.0f}%"
                 f" (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2)")

    # macros: count, grid, inside the core, no overlap
    banks = sorted((name for name, entry in macros.items() if entry[0] == BANK),
                   key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    lanes = sorted((name for name, entry in macros.items() if entry[0] == LANE),
                   key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))
    queues = [name for name, entry in macros.items() if entry[0] == QUEUE]
    check.expect(len(banks) == 8 and len(queues) == 1 and len(lanes) == 1,
                 f"macros: {len(banks)} ring banks, {len(lanes)} decision memories, {len(queues)} reply queue")
    boxes = {name: box_of(entry, sizes) for name, entry in macros.items()}
    grid = 0.005
    for name, box in boxes.items():
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
        on_grid = all(abs(value / grid - round(value / grid)) < 1e-6 for value in box[:2])
        fixed = macros[name][1][3] in ("FIXED", "FIRM", "PLACED")
        check.expect(inside and on_grid and fixed, f"{name} inside the core and on the {grid} um grid")
    names = list(boxes)
    clashes = [f"{first} and {second}" for index, first in enumerate(names) for second in names[index + 1:]
               if overlap(boxes[first], boxes[second])]
    clashes += [f"{name} and pad {pad}" for name, box in boxes.items() for pad, entry in pads.items()
                if overlap(box, box_of(entry, sizes))]
    for line in clashes[:5]:
        print(f"      overlap of {line}")
    check.expect(not clashes, f"macros clear of each other and of the pads ({len(clashes)} overlaps)")

    # ring field: beam b owns banks 2b (west) and 2b+1 (east), even beams R0 above their channel
    if len(banks) == 8:
        channel = float(settings["FIELD_CHANNEL"])
        column_gap = float(settings["FIELD_COLUMN_GAP"])
        for index, name in enumerate(banks):
            beam, column = divmod(index, 2)
            orient = macros[name][1][2]
            wanted = "N" if beam % 2 == 0 else "FS"
            check.expect(orient == wanted, f"bank {index} orientation {orient} (wanted {wanted})")
            if column == 0:
                west_channel = float(settings["FIELD_WEST_CHANNEL"])
                check.expect(abs(boxes[name][0] - core[0] - west_channel) <= SLACK,
                             f"bank {index} {west_channel:.0f} um from the west core edge")
            else:
                west = boxes[banks[index - 1]]
                gap = boxes[name][0] - west[2]
                check.expect(abs(boxes[name][1] - west[1]) <= SLACK and abs(gap - column_gap) <= SLACK,
                             f"bank {index} beside bank {index - 1}, {gap:.1f} um apart")
        for beam in (0, 2):
            upper = boxes[banks[2 * beam]]
            lower = boxes[banks[2 * beam + 2]]
            gap = upper[1] - lower[3]
            check.expect(abs(gap - channel) <= SLACK, f"channel of beams {beam} and {beam + 1} is {gap:.1f} um")
    field_east = max(boxes[name][2] for name in banks) if banks else core[0]

    # decision memory on the north edge over the east part, reply queue in the south-east corner
    for name in lanes:
        box = boxes[name]
        check.expect(abs(box[3] - core[3]) <= SLACK and macros[name][1][2] == "N" and box[0] > field_east,
                     f"{name} on the north edge east of the field, pins facing south")
    for name in queues:
        box = boxes[name]
        check.expect(abs(box[2] - core[2]) <= SLACK and abs(box[1] - core[1]) <= SLACK
                     and macros[name][1][2] == "FS",
                     f"{name} in the south-east corner, pins facing north")

    # keep-outs: no cell inside a macro's halo; edges facing a near macro are soft
    field_halo = float(settings["FIELD_HALO"])
    pin_halo = float(settings["FIELD_PIN_HALO"])
    macro_halo = float(settings["MACRO_HALO"])
    keepouts = []
    for name, box in boxes.items():
        if macros[name][0] == BANK:
            pins_south = macros[name][1][2] == "N"
            halo = [field_halo, pin_halo if pins_south else field_halo,
                    field_halo, field_halo if pins_south else pin_halo]
        else:
            halo = [macro_halo] * 4
        region = [box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3]]
        for other, other_box in boxes.items():
            if other == name:
                continue
            if overlap(region, other_box):
                if other_box[2] <= box[0]:
                    region[0] = box[0]
                if other_box[0] >= box[2]:
                    region[2] = box[2]
                if other_box[3] <= box[1]:
                    region[1] = box[1]
                if other_box[1] >= box[3]:
                    region[3] = box[3]
        keepouts.append((name, region))
    intruders = 0
    for cell, entry in cells.items():
        if entry[0] not in sizes:
            continue
        cell_box = box_of(entry, sizes)
        for name, region in keepouts:
            if overlap(cell_box, region):
                intruders += 1
                if intruders <= 5:
                    print(f"      {cell} inside the keep-out of {name}")
                break
    check.expect(intruders == 0, f"no cell inside a macro keep-out ({intruders} found)")

    # pads: side, order along the side, supplies
    rows = read_pad_rows(arguments.pads)
    die = design["die"]
    for row, expected in rows.items():
        side = PAD_ROWS[row]
        found = []
        for name, entry in pads.items():
            box = box_of(entry, sizes)
            middle_x = (box[0] + box[2]) / 2
            middle_y = (box[1] + box[3]) / 2
            distances = {"west": middle_x - die[0], "east": die[2] - middle_x,
                         "south": middle_y - die[1], "north": die[3] - middle_y}
            if min(distances, key=distances.get) == side:
                found.append((middle_y if side in ("west", "east") else middle_x, name))
        order = [name for _, name in sorted(found)]
        check.expect(order == expected, f"{side} pads in the order of the pad list ({len(order)} pads)")
        signals = sorted(name[len("u_pad_"):] for name in order if pads[name][0] not in
                         ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"))
        check.expect(signals == sorted(SIGNAL_SIDES[side]), f"{side} signal pads as the interface page lists them")
        kinds = [pads[name][0] for name in order]
        supplies_ok = (kinds.count("sg13g2_IOPadIOVdd") == 2 and kinds.count("sg13g2_IOPadIOVss") == 2
                       and kinds.count("sg13g2_IOPadVdd") == CORE_PAIRS[side]
                       and kinds.count("sg13g2_IOPadVss") == CORE_PAIRS[side])
        check.expect(supplies_ok, f"{side} supplies: two IOVDD, two IOVSS, {CORE_PAIRS[side]} core pair(s)")
        adjacent = sum(1 for first, second in zip(sorted(found), sorted(found)[1:])
                       if second[0] - first[0] <= sizes[pads[first[1]][0]][0] + 1e-6)
        check.expect(adjacent == 0, f"{side} pads never abut ({adjacent} abutting pairs)")

    # routing layers
    layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
    check.expect(settings["MIN_ROUTING_LAYER"] in layers and settings["MAX_ROUTING_LAYER"] in layers,
                 f"signal routing {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} within Metal1 to Metal5")
    above = sorted(layer for layer in design["wires"] if layer.startswith("TopMetal"))
    check.expect(not above, f"no signal wire above Metal5 ({', '.join(above) or 'none'})")

    # scan: every flop is a scan flop, except those of the TCK domain
    plain_patterns = settings["SCAN_KEEP_PLAIN"].split()
    wrong = []
    flops = 0
    for name, (master, _) in components.items():
        if not re.match(r"sg13g2_(s?dfr|sdfbbp|dfrbp)", master):
            continue
        flops += 1
        plain = any(fnmatch.fnmatchcase(name, pattern) for pattern in plain_patterns)
        if plain == master.startswith("sg13g2_sdf"):
            wrong.append(f"{name} {master}")
    for line in wrong[:5]:
        print(f"      {line}")
    check.expect(not wrong and flops > 0, f"scan flops everywhere but the TCK domain ({len(wrong)} of {flops} wrong)")

    print(f"check_floorplan: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Wide TopMetal2 spacing (the kit's TM2.bR) on the supply grid and any TopMetal2 signal wire of a DEF."""

import argparse
import re
import sys

LAYER = "TopMetal2"
WIDE_UM = 5.0
RUN_UM = 50.0
SPACE_UM = 5.0


class Unparsed(Exception):
    pass


def statements(text):
    """The DEF's sections as {name: [statement, ...]}, one statement per '- NAME ... ;'."""
    sections = {}
    for match in re.finditer(r"^\s*(SPECIALNETS|NETS)\s+\d+\s*;(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        body = match.group(2)
        sections[match.group(1)] = [part.strip() for part in re.split(r";\s*\n", body) if part.strip()]
    return sections


def points(tokens, start):
    """Points ( x y [ext] ) from tokens[start:], with * for a repeated coordinate; returns (points, next index)."""
    found = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        if len(values) not in (2, 3):
            raise Unparsed(f"point {' '.join(tokens[index:close + 1])}")
        x, y = values[:2]
        x = found[-1][0] if x == "*" else int(x)
        y = found[-1][1] if y == "*" else int(y)
        found.append((x, y))
        index = close + 1
    return found, index


def path_boxes(path, half_width, extension):
    boxes = []
    for (x1, y1), (x2, y2) in zip(path, path[1:]):
        if x1 != x2 and y1 != y2:
            raise Unparsed(f"diagonal segment ({x1} {y1}) ({x2} {y2})")
        boxes.append((min(x1, x2) - (extension if y1 == y2 else half_width),
                      min(y1, y2) - (extension if x1 == x2 else half_width),
                      max(x1, x2) + (extension if y1 == y2 else half_width),
                      max(y1, y2) + (extension if x1 == x2 else half_width)))
    return boxes


KEYWORDS = {"NEW", "+", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "RECT", "POLYGON", "VIRTUAL"}


def wiring(statement, special, signal_width, top_vias):
    """TopMetal2 boxes of one net statement, as (net, box) pairs."""
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    net = tokens[1]
    boxes = []
    index = 2
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD", "NEW") and index + 1 < len(tokens):
            layer = tokens[index + 1]
            index += 3 if word == "SHIELD" else 2
            width = None
            if special:
                width = int(tokens[index])
                index += 1
            while index + 1 < len(tokens) and tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            if index < len(tokens) and tokens[index] == "TAPER":
                index += 1
            elif index < len(tokens) and tokens[index] == "TAPERRULE":
                index += 2
            path, index = points(tokens, index)
            if index < len(tokens) and tokens[index] not in KEYWORDS:
                via = tokens[index]
                index += 1
                if via in top_vias and not special:
                    raise Unparsed(f"{net}: signal via {via} reaches {LAYER}, which this check does not follow")
                if index < len(tokens) and tokens[index] == "(":
                    raise Unparsed(f"{net}: a path goes on after the via {via}")
            # A router's patch (RECT) or a virtual jump (VIRTUAL) stays on the
            # path's layer. Below TopMetal2 it is skipped; on it, it is not read.
            if index < len(tokens) and tokens[index] in ("RECT", "VIRTUAL") and not special:
                if layer == LAYER:
                    raise Unparsed(f"{net}: {tokens[index]} in a routed path on {LAYER}")
                index += 1
                continue
            if layer != LAYER or len(path) < 2:
                continue
            if special:
                boxes += [(net, box) for box in path_boxes(path, width // 2, 0)]
            else:
                boxes += [(net, box) for box in path_boxes(path, signal_width // 2, signal_width // 2)]
            continue
        if word == "RECT" and index + 1 < len(tokens) and tokens[index + 1] != "(":
            layer = tokens[index + 1]
            corners, index = points(tokens, index + 2)
            if layer == LAYER:
                if len(corners) != 2:
                    raise Unparsed(f"{net}: RECT on {LAYER}")
                (x1, y1), (x2, y2) = corners
                boxes.append((net, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            continue
        if word == "POLYGON" and index + 1 < len(tokens) and tokens[index + 1] == LAYER:
            raise Unparsed(f"{net}: POLYGON on {LAYER}")
        index += 1
    return boxes


def top_via_names(text, lef_text):
    """Vias of the DEF and the LEF with a TopMetal2 layer."""
    names = set()
    vias = re.search(r"^\s*VIAS\s+\d+\s*;(.*?)^\s*END\s+VIAS\b", text, re.S | re.M)
    for part in re.split(r";\s*\n", vias.group(1)) if vias else []:
        name = re.match(r"\s*-\s+(\S+)", part)
        if name and LAYER in part:
            names.add(name.group(1))
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*\n(.*?)^END\s+\1\b", lef_text, re.S | re.M | re.I):
        if re.search(rf"LAYER\s+{LAYER}\b", body):
            names.add(name)
    return names


def lef_width(path):
    """The default width of the layer in the technology LEF, in microns."""
    text = open(path).read()
    block = re.search(rf"^LAYER\s+{LAYER}\b(.*?)^END\s+{LAYER}\b", text, re.S | re.M)
    width = block and re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", block.group(1), re.M)
    if not width:
        raise Unparsed(f"{path} gives no WIDTH for {LAYER}")
    return float(width.group(1))


def violations(shapes, units):
    """Pairs of shapes closer than the wide spacing, where one is wide and they run side by side."""
    wide = WIDE_UM * units
    run = RUN_UM * units
    space = SPACE_UM * units
    ordered = sorted(shapes, key=lambda shape: shape[1][0])
    found = []
    for i, (net_a, a) in enumerate(ordered):
        width_a = min(a[2] - a[0], a[3] - a[1])
        for net_b, b in ordered[i + 1:]:
            if b[0] >= a[2] + space:
                break
            width_b = min(b[2] - b[0], b[3] - b[1])
            if width_a <= wide and width_b <= wide:
                continue
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x <= 0 and gap_y <= 0:
                if net_a != net_b:
                    found.append((net_a, a, net_b, b, 0, 0, "overlap"))
                continue
            # Facing edges only: shapes apart in both axes meet corner to corner.
            if gap_x > 0 and gap_y > 0:
                continue
            gap = max(gap_x, gap_y)
            if gap_x > 0:
                parallel = min(a[3], b[3]) - max(a[1], b[1])
            else:
                parallel = min(a[2], b[2]) - max(a[0], b[0])
            if parallel > run and gap < space:
                found.append((net_a, a, net_b, b, gap, parallel, "spacing"))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="technology LEF, for the width and vias of TopMetal2 signal wires")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        if not units:
            raise Unparsed("no UNITS DISTANCE MICRONS line")
        units = int(units.group(1))
        sections = statements(text)
        if "SPECIALNETS" not in sections:
            raise Unparsed("no SPECIALNETS section")
        signal_width = round(lef_width(args.lef) * units)
        top_vias = top_via_names(text, open(args.lef).read())
        shapes = []
        for statement in sections["SPECIALNETS"]:
            shapes += wiring(statement, True, signal_width, top_vias)
        signals = []
        for statement in sections.get("NETS", []):
            signals += wiring(statement, False, signal_width, top_vias)
        shapes += signals
    except (OSError, Unparsed, ValueError) as error:
        print(f"FAIL tm2_spacing: cannot read {args.def_file}: {error}")
        return 1
    if not shapes:
        print(f"FAIL tm2_spacing: no {LAYER} wiring in {args.def_file}")
        return 1

    def where(box):
        return "({:g} {:g}) ({:g} {:g})".format(*(value / units for value in box))

    found = violations(shapes, units)
    for net_a, a, net_b, b, gap, parallel, kind in found:
        if kind == "overlap":
            print(f"FAIL {LAYER} short: {net_a} {where(a)} overlaps {net_b} {where(b)}")
        else:
            print(f"FAIL {LAYER} spacing: {net_a} {where(a)} and {net_b} {where(b)}"
                  f" are {gap / units:g} um apart over {parallel / units:g} um")
    wide = sum(1 for _, box in shapes if min(box[2] - box[0], box[3] - box[1]) > WIDE_UM * units)
    verdict = "FAIL" if found else "PASS"
    print(f"{verdict} tm2_spacing: {len(found)} pairs under {SPACE_UM:g} um over {RUN_UM:g} um;"
          f" {len(shapes)} {LAYER} shapes ({len(signals)} signal), {wide} wider than {WIDE_UM:g} um;"
          f" vias not included")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())

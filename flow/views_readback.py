#!/usr/bin/env python3
"""Read the chip's GDS or LEF view back with KLayout and hold it to the die and the netlist's ports."""
import argparse
import re
import sys

import klayout.db as db

PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;")


def netlist_ports(path):
    ports = set()
    with open(path) as netlist:
        for line in netlist:
            if re.match(r"^\s*wire\s", line):
                break
            match = PORT_LINE.match(line)
            if not match:
                continue
            _, msb, lsb, name = match.groups()
            if msb is None:
                ports.add(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    return ports


def die_box(size):
    return db.DBox(0, 0, size, size)


def check_gds(args):
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        return [f"top cells {tops}, expected [{args.top}]"]
    box = layout.top_cell().dbbox()
    print(f"views readback: GDS top cell {args.top}, bounding box {box} um, {layout.layers()} layers")
    if box.empty() or box != die_box(args.die):
        return [f"bounding box {box} is not the die {die_box(args.die)}"]
    return []


def check_lef(args):
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_pins = True
    config.produce_labels = True
    config.produce_obstructions = True
    layout.read(args.lef, options)

    failures = []
    macro = layout.cell(args.top)
    if macro is None:
        return [f"no macro {args.top}"]
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    boxes = [shape.dbbox() for shape in macro.shapes(outline).each()] if outline is not None else []
    if boxes != [die_box(args.die)]:
        failures.append(f"SIZE gives {boxes}, expected {die_box(args.die)}")

    pins = {}
    obstructed = []
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name.endswith(".LABEL"):
            for shape in macro.shapes(index).each():
                if shape.is_text():
                    pins.setdefault(shape.text.string, []).append(name[:-len(".LABEL")])
        elif name.endswith(".OBS") and not macro.shapes(index).is_empty():
            obstructed.append(name[:-len(".OBS")])

    ports = netlist_ports(args.netlist)
    for port in sorted(ports - pins.keys()):
        failures.append(f"port {port} has no pin")
    for pin in sorted(pins.keys() - ports):
        failures.append(f"pin {pin} is no port of the netlist")
    if not obstructed:
        failures.append("no obstruction")
    shapes = sum(len(layers) for layers in pins.values())
    layers = sorted({layer for names in pins.values() for layer in names})
    print(f"views readback: LEF macro {args.top}, {boxes[0] if boxes else 'no'} outline, "
          f"{len(pins)} pins with {shapes} shapes on {', '.join(layers)} "
          f"for the netlist's {len(ports)} ports, obstructions on {len(obstructed)} layers")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", choices=["gds", "lef"])
    parser.add_argument("--gds")
    parser.add_argument("--lef")
    parser.add_argument("--netlist", help="netlist with supply pins, for the LEF's ports")
    parser.add_argument("--top", default="nkongsamba")
    parser.add_argument("--die", type=float, required=True, help="die edge in um")
    args = parser.parse_args()

    try:
        failures = check_gds(args) if args.view == "gds" else check_lef(args)
    except (RuntimeError, OSError) as error:
        failures = [f"KLayout cannot read the view: {error}"]
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("views readback passed")


if __name__ == "__main__":
    main()

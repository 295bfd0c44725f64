#!/usr/bin/env python3
"""Per-unit cell table from Yosys 'stat -json' of the synthesized chip."""
import json
import sys


def is_buffer(cell):
    return cell.startswith("sg13g2_buf_") or cell.startswith("sg13g2_dlygate")


def is_tie(cell):
    return cell in ("sg13g2_tiehi", "sg13g2_tielo")


def is_flop(cell):
    return cell.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dl"))


def main():
    stat = json.load(open(sys.argv[1]))
    modules = {name.lstrip("\\"): body for name, body in stat["modules"].items()}

    # own figures of each module, then instance counts down from the top
    own = {}
    for name, body in modules.items():
        logic = buffers = ties = flops = 0
        for cell, count in body["num_cells_by_type"].items():
            cell = cell.lstrip("\\")
            if cell in modules or not cell.startswith("sg13g2_") or cell.startswith("sg13g2_IOPad"):
                continue
            if is_buffer(cell):
                buffers += count
            elif is_tie(cell):
                ties += count
            else:
                logic += count
                flops += count if is_flop(cell) else 0
        own[name] = (logic, flops, buffers, ties)

    children = set()
    for body in modules.values():
        for cell in body["num_cells_by_type"]:
            if cell.lstrip("\\") in modules:
                children.add(cell.lstrip("\\"))
    tops = [name for name in modules if name not in children]

    copies = {name: 0 for name in modules}

    def count(name, times):
        copies[name] += times
        for cell, number in modules[name]["num_cells_by_type"].items():
            if cell.lstrip("\\") in modules:
                count(cell.lstrip("\\"), times * number)

    for top in tops:
        count(top, 1)

    # The reader names each instance's module msd_lane$PATH: group by unit.
    units = {}
    for name in modules:
        unit = name.split("$")[0]
        entry = units.setdefault(unit, [0, 0, 0, 0, 0])
        entry[0] += copies[name]
        for index, value in enumerate(own[name][:4]):
            entry[index + 1] += value * copies[name]

    total = [0, 0, 0, 0]
    print(f"{'unit':<20}{'copies':>7}{'logic':>9}{'flops':>8}{'buffers':>9}{'ties':>6}")
    for unit in sorted(units, key=lambda name: -units[name][1]):
        times, logic, flops, buffers, ties = units[unit]
        print(f"{unit:<20}{times:>7}{logic:>9}{flops:>8}{buffers:>9}{ties:>6}")
        for index, value in enumerate((logic, flops, buffers, ties)):
            total[index] += value
    print(f"{'chip':<20}{'':>7}{total[0]:>9}{total[1]:>8}{total[2]:>9}{total[3]:>6}")
    print(f"logic_cells {total[0]}")


if __name__ == "__main__":
    main()

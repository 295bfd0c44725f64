#!/usr/bin/env python3
"""Scan chains of the placed chip, traced in its DEF."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 4
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LEFS = [
    KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
    KIT / "sg13g2_io" / "lef" / "sg13g2_io.lef",
    *sorted((KIT / "sg13g2_sram" / "lef").glob("RM_IHPSG13_*_bm_bist.lef")),
]

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_MUX = re.compile(r"sg13g2_mux2")
LATCH = re.compile(r"sg13g2_dl[lh]")
PAD = re.compile(r"sg13g2_IOPad")
TIE = re.compile(r"sg13g2_tie")


def read_directions(paths):
    """Pin directions of every macro, from the LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def sections(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    body = text[text.index("\n", start + 1):end]
    return [item.strip() for item in body.split(";") if item.strip()]


class Design:
    def __init__(self, def_path, directions):
        text = Path(def_path).read_text()
        self.master = {}
        self.place = {}
        for item in sections(text, "COMPONENTS"):
            words = item.split()
            self.master[words[1]] = words[2]
            match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if match:
                self.place[words[1]] = (int(match.group(1)), int(match.group(2)))
        self.port_net = {}
        self.net_of = {}
        self.pins = defaultdict(list)
        # The pads' bond nets are special nets.
        for item in sections(text, "SPECIALNETS") + sections(text, "NETS"):
            header = item.split("+")[0]
            name = header.split()[1]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header):
                if instance == "*":
                    continue
                if instance == "PIN":
                    self.port_net[pin] = name
                else:
                    self.net_of[(instance, pin)] = name
                    self.pins[name].append((instance, pin))
        self.directions = directions
        self.driver = {}
        for net, pins in self.pins.items():
            for instance, pin in pins:
                if self.direction(instance, pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def direction(self, instance, pin):
        return self.directions.get(self.master[instance], {}).get(pin, "INPUT")

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.pins.get(net, [])
                if self.direction(instance, pin) != "OUTPUT"]

    def pin_net(self, instance, pin):
        return self.net_of.get((instance, pin))

    def pad_net(self, port, pin):
        """Core-side net of the pad on a port."""
        for instance, pad_pin in self.pins.get(self.port_net.get(port, ""), []):
            if pad_pin == "pad" and PAD.match(self.master[instance]):
                return self.pin_net(instance, pin)
        return None

    def is_register(self, instance):
        pins = self.directions.get(self.master[instance], {})
        return "CLK" in pins and not CLOCK_GATE.match(self.master[instance]) \
            and not self.master[instance].startswith("RM_")

    def clock(self, instance, pin="CLK", shift=True):
        """Root of a clock pin (a port, or the register that divides) and its inversions."""
        net = self.pin_net(instance, pin)
        inversions = 0
        while net is not None:
            driver = self.driver.get(net)
            if driver is None:
                ports = [port for port, port_net in self.port_net.items() if port_net == net]
                return (ports[0] if ports else "undriven", inversions % 2)
            source, _ = driver
            master = self.master[source]
            if PAD.match(master):
                return (self.pin_net(source, "pad"), inversions % 2)
            if BUFFER.match(master):
                net = self.pin_net(source, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.pin_net(source, "A")
            elif CLOCK_GATE.match(master):
                net = self.pin_net(source, "CLK")
            elif CLOCK_MUX.match(master):
                net = self.pin_net(source, "A1" if shift else "A0")
            else:
                return (source, inversions % 2)
        return ("unconnected", 0)

    def tree(self, instance, pin="CLK"):
        root, inverted = self.clock(instance, pin, shift=False)
        return f"{root}/{inverted}"

    def through_buffers(self, net):
        """Loads of a net, with buffers and delay cells looked through."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for instance, pin in self.loads(current):
                if BUFFER.match(self.master[instance]):
                    pending.append(self.pin_net(instance, "X"))
                else:
                    found.append((instance, pin))
        return found

    def source_through_buffers(self, net):
        while net is not None:
            driver = self.driver.get(net)
            if driver is None or not BUFFER.match(self.master[driver[0]]):
                return net, driver
            net = self.pin_net(driver[0], "A")
        return None, None

    def first_stage(self, instance, trees):
        """A D input from a pad, a tie or a register of another clock tree."""
        net = self.pin_net(instance, "D")
        while net is not None:
            if net in self.port_net.values():
                return True
            driver = self.driver.get(net)
            if driver is None:
                return True
            source = driver[0]
            master = self.master[source]
            if PAD.match(master) or TIE.match(master):
                return True
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(source, "A")
                continue
            if self.is_register(source):
                return trees.get(source, self.tree(source)) != trees[instance]
            return False
        return True

    def feeds_mux(self, net, select, target):
        """Whether a net enters a gate that the select net also enters, and
        that gate reaches the target net."""
        for instance, pin in self.through_buffers(net):
            pins = self.directions.get(self.master[instance], {})
            selected = any(self.source_through_buffers(self.pin_net(instance, other))[0] == select
                           for other, direction in pins.items() if direction == "INPUT" and other != pin)
            outputs = [self.pin_net(instance, other) for other, direction in pins.items()
                       if direction == "OUTPUT"]
            if selected and any(self.reaches(output, target) for output in outputs if output):
                return True
        return False

    def reaches(self, net, target, depth=6):
        """Whether a net reaches the target net through at most depth gates."""
        frontier = {net}
        seen = set()
        for _ in range(depth + 1):
            if target in frontier:
                return True
            following = set()
            for current in frontier - seen:
                seen.add(current)
                for instance, _ in self.loads(current):
                    if self.is_register(instance) or PAD.match(self.master[instance]):
                        continue
                    for pin, direction in self.directions.get(self.master[instance], {}).items():
                        if direction == "OUTPUT" and self.pin_net(instance, pin):
                            following.add(self.pin_net(instance, pin))
            frontier = following
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", default="build/flow/results/3_place.def")
    parser.add_argument("--chains", help="chain order written by the flow, compared if given")
    parser.add_argument("--lef", action="append", help="LEF with pin directions (default: the kit's)")
    arguments = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    try:
        design = Design(arguments.def_path, read_directions(arguments.lef or LEFS))
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the design: {error}")
        return 1

    scan_flops = {name for name, master in design.master.items() if master.startswith("sg13g2_sdf")}
    registers = {name for name in design.master if design.is_register(name)}
    tck = {name for name in registers if design.clock(name)[0] == "jtag_tck"}
    trees = {name: design.tree(name) for name in registers}
    scan_enable = design.pad_net("scan_en", "p2c")
    test_mode = design.pad_net("test_mode", "p2c")
    counts = defaultdict(int)
    for name in scan_flops:
        counts[trees[name]] += 1
    print(f"check_scan: {len(scan_flops)} scan flops, {len(registers)} registers, "
          f"{len(tck)} in the TCK domain")
    print("check_scan: scan flops by clock tree and edge, "
          + ", ".join(f"{tree} {count}" for tree, count in sorted(counts.items())))
    print("check_scan: checking four chains from smp_data[i] to the test-mode mux of rpl_data[i], "
          "lengths within one, every scan flop on one chain, no TCK register on a chain, "
          "a lockup at every change of clock tree or edge, no chain end or lockup fed by a "
          "synchronizer first stage, every scan enable from the scan_en pad")

    on_chain = {}
    lengths = []
    walked = []
    for chain in range(CHAINS):
        scan_in = design.pad_net(f"smp_data[{chain}]", "p2c")
        scan_out = design.pad_net(f"rpl_data[{chain}]", "c2p")
        if scan_in is None or scan_out is None:
            fail(f"chain {chain}: no pad net for smp_data[{chain}] or rpl_data[{chain}]")
            lengths.append(0)
            walked.append([])
            continue
        elements = []
        net = scan_in
        while True:
            steps = [(instance, pin) for instance, pin in design.through_buffers(net)
                     if (pin == "SCD" and instance in scan_flops)
                     or (pin == "D" and LATCH.match(design.master[instance]))]
            if not steps:
                break
            if len(steps) > 1:
                fail(f"chain {chain}: net {net} feeds {len(steps)} scan inputs "
                     f"({', '.join(instance for instance, _ in steps[:3])})")
            instance = steps[0][0]
            if instance in on_chain:
                fail(f"chain {chain}: {instance} is already on chain {on_chain[instance]}")
                break
            on_chain[instance] = chain
            elements.append(instance)
            net = design.pin_net(instance, "Q")
        walked.append(elements)
        flops = [name for name in elements if name in scan_flops]
        lengths.append(len(flops))
        lockups = [name for name in elements if name not in scan_flops]
        print(f"chain {chain}: {len(flops)} flops, {len(lockups)} lockups, "
              f"from smp_data[{chain}] to {elements[-1] if elements else 'nothing'}")
        if not elements:
            fail(f"chain {chain}: smp_data[{chain}] feeds no scan input")
            continue

        # the end of the chain and its output
        if not design.feeds_mux(net, test_mode, scan_out):
            fail(f"chain {chain}: the last element {elements[-1]} does not enter the test-mode mux "
                 f"of rpl_data[{chain}]")

        # clocks along the chain, first stages and lockups
        previous = None
        previous_index = -1
        for index, name in enumerate(elements):
            if name in tck:
                fail(f"chain {chain}: {name} is in the TCK domain")
            if name not in scan_flops:
                if previous is None:
                    fail(f"chain {chain}: lockup {name} before the first flop")
                elif design.tree(name, "GATE_N") != trees[previous]:
                    fail(f"chain {chain}: lockup {name} is not clocked like {previous}")
                _, reset = design.source_through_buffers(design.pin_net(name, "RESET_B"))
                if reset is None or not design.master[reset[0]].startswith("sg13g2_tiehi"):
                    fail(f"chain {chain}: lockup {name} has no tie-high reset")
                continue
            if previous is not None:
                if trees[name] != trees[previous] and index == previous_index + 1:
                    fail(f"chain {chain}: clock changes from {trees[previous]} to {trees[name]} "
                         f"at {name} without a lockup")
            following = elements[index + 1] if index + 1 < len(elements) else None
            feeds_latch_or_end = following is None or following not in scan_flops
            if feeds_latch_or_end and design.first_stage(name, trees):
                where = "ends the chain" if following is None else f"feeds lockup {following}"
                fail(f"chain {chain}: synchronizer first stage {name} {where}")
            enable_net, _ = design.source_through_buffers(design.pin_net(name, "SCE"))
            if enable_net != scan_enable:
                fail(f"chain {chain}: {name} takes its scan enable from {enable_net}")
            previous = name
            previous_index = index

    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {lengths} differ by more than one")
    missing = sorted(scan_flops - set(on_chain))
    if missing:
        fail(f"{len(missing)} scan flops on no chain, {', '.join(missing[:5])}")
    plain = sorted(registers - scan_flops - tck)
    if plain:
        fail(f"{len(plain)} registers outside the TCK domain are not scan flops, {', '.join(plain[:5])}")
    print(f"check_scan: lengths {lengths}, every scan flop on a chain: {not missing}")

    if arguments.chains:
        listed = defaultdict(list)
        for line in Path(arguments.chains).read_text().splitlines():
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            listed[int(words[0])].append(words[2])
        for chain in range(CHAINS):
            if listed[chain] != walked[chain]:
                fail(f"chain {chain}: the order in {arguments.chains} differs from the DEF")
        print(f"check_scan: compared with {arguments.chains}")

    if failures:
        print(f"check_scan: {len(failures)} violations")
        return 1
    print("check_scan: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Broken copies of a stitched chip, for the scan check and the flush run."""

import argparse
import re
import sys
from pathlib import Path


def chain_elements(report, chain):
    elements = []
    for line in Path(report).read_text().splitlines():
        words = line.split()
        if line.startswith("#") or len(words) < 5 or int(words[0]) != chain:
            continue
        elements.append((words[2], words[4]))
    return elements


def net_items(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body_start = text.index("\n", start + 1) + 1
    return text[:body_start], text[body_start:end].split(";"), text[end:]


def find_net(items, instance, pin):
    key = f"( {instance} {pin} )"
    for index, item in enumerate(items):
        if key in item:
            return index
    sys.exit(f"break_scan: no net holds {instance} {pin}")


def move_pin(items, instance, pin, target):
    """Take a pin off its net and add it to the net at index target."""
    key = f"( {instance} {pin} )"
    source = find_net(items, instance, pin)
    items[source] = items[source].replace(key, "", 1)
    head, plus, tail = items[target].partition("+")
    items[target] = f"{head}{key} {plus}{tail}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("mode", choices=["def-scd", "def-lockup", "def-sync-end", "verilog-scd"],
                        help="def-scd moves the SCD of the flop halfway along chain 1 to its own Q, "
                        "def-lockup takes the first lockup out of its chain, def-sync-end moves a "
                        "synchronizer first stage to just before that lockup, and verilog-scd "
                        "ties that SCD low in a netlist")
    parser.add_argument("--input", required=True, help="DEF or netlist of the stitched chip")
    parser.add_argument("--chains", required=True, help="chain report of the same run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    elements = chain_elements(arguments.chains, 1)
    flops = [name for name, kind in elements if kind == "flop"]
    if not flops:
        sys.exit("break_scan: chain 1 is empty in the report")
    victim = flops[len(flops) // 2]
    text = Path(arguments.input).read_text()

    if arguments.mode == "verilog-scd":
        plain = victim.replace("\\", "")
        pattern = re.compile(r"(\\?" + re.escape(plain).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]")
                             + r"\s*\([^;]*?\.SCD\()([^)]*)(\))", re.S)
        text, count = pattern.subn(r"\g<1>1'b0\g<3>", text, count=1)
        if count != 1:
            sys.exit(f"break_scan: no SCD of {victim} in {arguments.input}")
        print(f"break_scan: SCD of {victim} tied low")
    else:
        head, items, tail = net_items(text)
        if arguments.mode == "def-scd":
            move_pin(items, victim, "SCD", find_net(items, victim, "Q"))
            print(f"break_scan: SCD of {victim} moved to its own Q")
        elif arguments.mode == "def-sync-end":
            for chain in range(4):
                elements = chain_elements(arguments.chains, chain)
                kinds = [kind for _, kind in elements]
                if "lockup" not in kinds:
                    continue
                lockup = kinds.index("lockup")
                stages = [index for index, (name, _) in enumerate(elements[:lockup - 1])
                          if index > 0 and ".stage1" in name]
                if stages:
                    break
            else:
                sys.exit("break_scan: no synchronizer first stage ahead of a lockup")
            index = stages[0]
            before, stage, after = (elements[index + step][0] for step in (-1, 0, 1))
            last = elements[lockup - 1][0]
            latch = elements[lockup][0]
            move_pin(items, after, "SCD", find_net(items, before, "Q"))
            move_pin(items, stage, "SCD", find_net(items, last, "Q"))
            move_pin(items, latch, "D", find_net(items, stage, "Q"))
            print(f"break_scan: {stage} moved ahead of {latch}")
        else:
            lockups = []
            for chain in range(4):
                elements = chain_elements(arguments.chains, chain)
                lockups = [index for index, (_, kind) in enumerate(elements)
                           if kind == "lockup" and index + 1 < len(elements)]
                if lockups:
                    break
            if not lockups:
                sys.exit("break_scan: no chain has a lockup with a flop after it")
            lockup = elements[lockups[0]][0]
            following = elements[lockups[0] + 1][0]
            data = find_net(items, lockup, "D")
            move_pin(items, following, "SCD", data)
            items[data] = items[data].replace(f"( {lockup} D )", "", 1)
            print(f"break_scan: {following} bypasses {lockup}, whose D is left open")
        text = head + ";".join(items) + tail
    Path(arguments.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

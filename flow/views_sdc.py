#!/usr/bin/env python3
"""Write a mode's SDC with each file that it sources put in its place."""
import argparse
import pathlib
import re
import sys

SOURCE_LINE = re.compile(r"^\s*source\s+(\S+)\s*$")


def flatten(path, root, seen):
    if path in seen:
        sys.exit(f"views_sdc: {path} sources itself")
    if not (root / path).is_file():
        sys.exit(f"views_sdc: {path} does not exist")
    lines = []
    for line in (root / path).read_text().splitlines():
        match = SOURCE_LINE.match(line)
        if not match:
            lines.append(line)
            continue
        # SDC paths are relative to the project root, where every tool reads them.
        sourced = match.group(1)
        lines.append(f"# {sourced}, as sourced by {path}")
        lines.extend(flatten(sourced, root, seen | {path}))
        lines.append(f"# end of {sourced}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", help="the mode's SDC, relative to the project root")
    parser.add_argument("--root", default=".", type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    lines = flatten(args.sdc, args.root, frozenset())
    header = f"# {args.sdc} with its sourced files in place, written by flow/views_sdc.py"
    temporary = args.out.with_suffix(".tmp")
    temporary.write_text("\n".join([header, ""] + lines) + "\n")
    temporary.replace(args.out)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cut a VCD file to a window of time, given in the file's own unit.

The output starts at FROM with every signal's value then, and ends with a
time stamp at TO, so that a reader which takes the file's span as the
window of the activity sees exactly FROM to TO. Real variables are left
out (see below).
"""
import sys

# The dump may stop at most this long before TO (in ps), one clock edge.
END_SLACK = 10000


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: vcd_window.py INPUT OUTPUT FROM TO")
    source, target = sys.argv[1:3]
    start, stop = int(sys.argv[3]), int(sys.argv[4])
    if stop <= start:
        sys.exit(f"vcd_window: empty window {start} to {stop}")

    values = {}
    first_time = None
    last_time = None
    opened = False
    closed = False
    changes = 0

    with open(source) as raw, open(target, "w") as out:
        # header
        # OpenSTA's read_vcd takes the code of a real value line for a time
        # stamp when the code begins with '#' ("r8.333 #5!"), so that the rest
        # of the $dumpvars block is stamped at 5 ps and a net that stays high
        # reads a duty of 8. Real variables are the testbench's own, so they
        # are dropped.
        reals = set()
        for line in raw:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "$var" and fields[1] == "real":
                reals.add(fields[3])
                continue
            out.write(line)
            if line.startswith("$enddefinitions"):
                break
        else:
            sys.exit(f"vcd_window: {source} has no $enddefinitions")

        def open_window():
            out.write(f"#{start}\n$dumpvars\n")
            for code, value in values.items():
                out.write(f"{value} {code}\n" if value[0] in "br" else f"{value}{code}\n")
            out.write("$end\n")

        for line in raw:
            if line[0] == "#":
                time = int(line[1:])
                if first_time is None:
                    first_time = time
                    if time > start:
                        sys.exit(f"vcd_window: the dump starts at {time}, after the window's start {start}")
                last_time = time
                if not opened and time > start:
                    open_window()
                    opened = True
                if time > stop:
                    closed = True
                    break
                if opened:
                    out.write(line)
                continue
            if line.startswith("$dumpoff"):
                if first_time is not None and last_time is not None and last_time < stop:
                    sys.exit(f"vcd_window: the dump is off at {last_time}, inside the window")
                closed = True
                break
            if line[0] == "$":
                continue
            text = line.rstrip("\n")
            if not text:
                continue
            if text[0] in "br":
                value, code = text.split(" ", 1)
            else:
                value, code = text[0], text[1:]
            if code in reals:
                continue
            if opened:
                out.write(line)
                changes += 1
            else:
                values[code] = value

        if first_time is None:
            sys.exit(f"vcd_window: {source} has no time stamp")
        if not closed and last_time < stop - END_SLACK:
            sys.exit(f"vcd_window: the dump ends at {last_time}, before the window's end {stop}")
        if not opened:
            open_window()
        out.write(f"#{stop}\n")

    print(f"vcd_window: {target} from {start} to {stop}, {len(values)} signals, {changes} changes,"
          f" {len(reals)} real variables left out")


if __name__ == "__main__":
    main()

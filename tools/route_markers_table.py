#!/usr/bin/env python3
"""Tables a detailed router's marker report by kind and layer, and its Metal5 markers by bank.

Usage: route_markers_table.py DB_BANKS.txt REPORT [REPORT ...]

DB_BANKS.txt lists one macro a line as "NAME ORIENT XMIN YMIN XMAX YMAX" (um), as
flow/report_banks.tcl writes it. A report is the router's -output_drc file. The script
stops with an error when a report holds a marker that it cannot read.
"""
import collections
import re
import sys

MARKER = re.compile(
    r"violation type: (?P<kind>.+)\n\s*srcs: (?P<srcs>.*)\n\s*bbox = "
    r"\((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) "
    r"on Layer (?P<layer>\S+)\n")


def read_banks(path):
    banks = []
    with open(path) as f:
        for line in f:
            if not line.strip():
                continue
            name, orient, *box = line.split()
            banks.append((name, orient, *map(float, box)))
    if not banks:
        sys.exit(f"{path}: no macros")
    return banks


def read_markers(path):
    text = open(path).read()
    markers = [m.groupdict() for m in MARKER.finditer(text)]
    count = text.count("violation type:")
    if count != len(markers):
        sys.exit(f"{path}: {count} markers, {len(markers)} read")
    return markers


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    banks = [b for b in read_banks(sys.argv[1]) if b[1] in ("R90", "R270")]
    for path in sys.argv[2:]:
        markers = read_markers(path)
        print(f"{path}: {len(markers)} markers")
        kinds = collections.Counter((m["kind"], m["layer"]) for m in markers)
        for (kind, layer), n in kinds.most_common():
            print(f"  {kind:<16} {layer:<10} {n:>7}")
        over = collections.Counter()
        for m in markers:
            if m["layer"] != "Metal5":
                continue
            x = (float(m["x0"]) + float(m["x1"])) / 2
            y = (float(m["y0"]) + float(m["y1"])) / 2
            where = "outside the upright banks"
            for name, _, x0, y0, x1, y1 in banks:
                if x0 <= x <= x1 and y0 <= y <= y1:
                    where = name
                    break
            over[where] += 1
        print("  Metal5 markers by upright bank:")
        for where, n in sorted(over.items(), key=lambda kv: -kv[1]):
            print(f"    {where:<60} {n:>6}")


if __name__ == "__main__":
    main()

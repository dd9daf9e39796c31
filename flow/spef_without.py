#!/usr/bin/env python3
"""Copies a SPEF file without the parasitics of the nets that a list names.

Usage: spef_without.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name a line, as the database names it. Names are compared with
the SPEF's escapes (backslashes) taken out. The copy keeps the header and the name map
whole and drops each *D_NET section of a listed net; listed nets that the SPEF does not
hold (nets made after it was written) are counted. It fails on a section header that
does not parse or a dropped section that does not end.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, listing, target = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    indexes = set()
    found = set()
    dropped = 0
    in_map = False
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            elif in_map and line.startswith("*"):
                fields = line.split(None, 1)
                if len(fields) == 2 and plain(fields[1].strip()) in wanted:
                    indexes.add(fields[0])
                    found.add(plain(fields[1].strip()))
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_without: unparsed section header: {line.strip()}")
                if fields[1] in indexes or plain(fields[1]) in wanted:
                    skipping = True
                    dropped += 1
                    continue
            out.write(line)
    if skipping:
        sys.exit("spef_without: the last dropped section has no *END")
    missing = wanted - found
    print(f"spef_without: {dropped} sections dropped, {len(missing)} listed nets not in the name map")


if __name__ == "__main__":
    main()

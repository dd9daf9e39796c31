"""Nets that cross each upright bank column on Metal5 in a global route, by source.

Run inside OpenROAD's Python:
    openroad -python -no_init -exit tools/route_crossings.py DATABASE SEGMENTS
DATABASE is a global-routed database and SEGMENTS the route written by
grt::write_segments (build/flow/5_1_all.segments).
"""

import collections
import re
import sys

import odb

CATEGORIES = ["reconstruction bus", "port crossbars", "fill write data", "bank address and control",
              "BIST", "scan stitching", "reset", "clock", "tie", "other"]
ANONYMOUS = re.compile(r"^(_|(rebuffer|split|wire|max_cap|max_length|input|output|fanout|place|hold|clkbuf|"
                       r"clkload|delay|load_slew|antenna)\d)")


def columns_of(block):
    spans = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getOrient() in ("R90", "R270"):
            box = inst.getBBox()
            key = (box.xMin(), box.xMax())
            low, high = spans.get(key, (box.yMin(), box.yMax()))
            spans[key] = (min(low, box.yMin()), max(high, box.yMax()))
    return sorted((x_min, x_max, y_min, y_max) for (x_min, x_max), (y_min, y_max) in spans.items())


def free_tracks(block, columns, pitch=420, keep_out=310):
    """Metal5 tracks that run clear of the supply shapes across each column's whole width."""
    shapes = []
    for name in ("VDD", "VSS"):
        for swire in block.findNet(name).getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                else:
                    layers = {box.getTechLayer().getName()}
                if "Metal5" in layers:
                    shapes.append((box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    free = []
    for x_min, x_max, y_min, y_max in columns:
        blocked = set()
        for low_x, high_x, low_y, high_y in shapes:
            if high_x <= x_min or low_x >= x_max or high_y < y_min or low_y > y_max:
                continue
            first = -(-(low_y - keep_out) // pitch)
            last = (high_y + keep_out) // pitch
            blocked.update(range(first, last + 1))
        tracks = range(-(-y_min // pitch), y_max // pitch + 1)
        free.append((len(tracks), sum(1 for track in tracks if track not in blocked)))
    return free


def read_segments(path):
    routes = {}
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] == "(":
                continue
            if fields[0] == ")":
                net = None
            elif len(fields) == 6:
                routes.setdefault(net, []).append(fields)
            else:
                net = line.strip()
    if not routes:
        raise SystemExit(f"no routes in {path}")
    return routes


def named(inst):
    return inst.getMaster().isBlock() or not ANONYMOUS.match(inst.getName())


def reach(net, depth, backward, found):
    """Named cells and ports within depth gates of the net, against or along the signal."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal() if backward else iterm.isInputSignal():
            inst = iterm.getInst()
            if named(inst):
                found.add(inst.getName() + "/" + iterm.getMTerm().getName())
            elif depth > 0:
                for other in inst.getITerms():
                    step = other.isInputSignal() if backward else other.isOutputSignal()
                    if step and other.getNet() is not None and other.getNet().getSigType() == "SIGNAL":
                        reach(other.getNet(), depth - 1, backward, found)
    for bterm in net.getBTerms():
        if bterm.getIoType() == ("INPUT" if backward else "OUTPUT"):
            found.add("port/" + bterm.getName())


def category(net):
    if net.getSigType() == "CLOCK":
        return "clock"
    sources, sinks = set(), set()
    reach(net, 12, True, sources)
    reach(net, 12, False, sinks)
    if sinks and all(re.search(r"/(CLK|GATE|A_CLK)$", sink) for sink in sinks):
        return "clock"
    if any(source.endswith(("/L_HI", "/L_LO")) for source in sources):
        return "tie"
    text = " ".join(sorted(sources | sinks))
    if "u_recon_pipe" in text:
        return "reconstruction bus"
    if (sinks and all(sink.endswith("/SCD") for sink in sinks)) or "port/scan_" in text:
        return "scan stitching"
    if re.search(r"rst|reset", text):
        return "reset"
    if re.search(r"u_mbist|bist_", text):
        return "BIST"
    if re.search(r"wdata_q|u_fill|decimat|A_DIN|A_BIST_DIN", text):
        return "fill write data"
    if re.search(r"u_full[01]_port|u_half_port|u_quarter_port|port/rd_|A_DOUT|read_data", text):
        return "port crossbars"
    if re.search(r"address_q|A_ADDR|A_MEN|A_WEN|A_REN|A_BIST", text):
        return "bank address and control"
    return "other"


def main(database, segments):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    columns = columns_of(block)
    routes = read_segments(segments)
    counts = [collections.Counter() for _ in columns]
    for name, segments_of_net in routes.items():
        crossed = set()
        for x1, y1, layer1, x2, y2, layer2 in segments_of_net:
            if layer1 != "Metal5" or layer2 != "Metal5" or y1 != y2:
                continue
            low, high = sorted((int(x1), int(x2)))
            for index, (x_min, x_max, y_min, y_max) in enumerate(columns):
                if low < x_max and high > x_min and y_min < int(y1) < y_max:
                    crossed.add(index)
        if not crossed:
            continue
        net = block.findNet(name) or block.findNet(name.replace("\\", ""))
        kind = category(net) if net is not None else "other"
        for index in crossed:
            counts[index][kind] += 1
    header = ["column (um)"] + CATEGORIES + ["total", "tracks", "free of supply"]
    print(" | ".join(header))
    for (x_min, x_max, _, _), count, (tracks, free) in zip(columns, counts, free_tracks(block, columns)):
        cells = [f"{x_min / dbu:.0f}-{x_max / dbu:.0f}"] + [str(count[kind]) for kind in CATEGORIES]
        print(" | ".join(cells + [str(sum(count.values())), str(tracks), str(free)]))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])

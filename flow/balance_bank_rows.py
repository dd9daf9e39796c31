"""Moves Metal5 crossings of the upright banks out of global-route rows that hold more
crossings than the detailed router has tracks, into nearby rows with free tracks.

Run inside OpenROAD's Python:
    openroad -python -no_init -exit flow/balance_bank_rows.py IN.odb OUT.odb REPORT

Over an upright bank the detailed router has Metal5 only (the bank blocks Metal1 to Metal4,
and the global route closes TopMetal1 over it), so a net whose Metal5 guide crosses the
bank keeps the row of global-route cells that the guide gives it, across the whole bank.
The global route's incremental routes (in the repair and antenna steps) leave rows with
more crossings than Metal5 tracks; the track assignment then overlaps them, and the
detailed router cannot move a crossing to another row inside a bank without a jog on
Metal5 against its direction, so the shorts stay (run R80: 5,105 Metal5 shorts over the
banks after pass 5; 66 rows over capacity on its global route G80).

Each row with fewer than RESERVE free tracks gives up crossings, one net at a time, to the
nearest row (at most MAX_SHIFT rows away) that keeps RESERVE tracks free over every bank that
the crossing spans. Only a crossing (a net's Metal5 guides that touch in one row) that meets
the net's other guides and pins at its two end cells and nowhere else is moved: its Metal5
guides move to the new row, and each end cell keeps its Metal5 in the old row and gets a
Metal4 guide from the old row to the new one, so the guide stays connected. Tracks are
counted as flow/report_bank_rows.tcl counts them with a keep-out of 0: the Metal5 pitch
over each bank's middle, less the Metal5 obstructions (the closed pad rows) and the supply
wires with their spacing. REPORT gets one line a moved net. The totals are printed; the
script stops when the database has no upright bank or no Metal5 guide.
"""

import sys

import odb

MAX_SHIFT = 4
RESERVE = 2
PITCH = 420


def main(path_in, path_out, path_report):
    db = odb.dbDatabase.create()
    odb.read_db(db, path_in)
    block = db.getChip().getBlock()
    tech = db.getTech()
    metal4 = tech.findLayer("Metal4")
    metal5 = tech.findLayer("Metal5")
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit(f"balance_bank_rows: {path_in} holds no global route")
    grid_y = grid.getGridY()
    grid_x = grid.getGridX()
    gcell = grid_y[1] - grid_y[0]
    if grid_x[1] - grid_x[0] != gcell or grid_y[0] != 0 or grid_x[0] != 0:
        sys.exit("balance_bank_rows: the global-route grid is not square from the origin")

    banks = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and inst.getOrient() in ("R90", "R270"):
            box = inst.getBBox()
            banks.append((inst.getName(), (box.xMin() + box.xMax()) // 2,
                          box.xMin(), box.xMax(), box.yMin(), box.yMax()))
    if not banks:
        sys.exit("balance_bank_rows: no upright bank")

    # Blocked spans across each bank's middle
    spans = {bank[0]: [] for bank in banks}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() != metal5:
            continue
        for name, middle, *_ in banks:
            if box.xMin() <= middle <= box.xMax():
                spans[name].append((box.yMin(), box.yMax()))
    wire_keep = metal5.getSpacing() + metal5.getWidth() // 2
    for net_name in ("VDD", "VSS"):
        for swire in block.findNet(net_name).getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() != metal5:
                    continue
                for name, middle, *_ in banks:
                    if box.xMin() <= middle <= box.xMax():
                        spans[name].append((box.yMin() - wire_keep, box.yMax() + wire_keep))

    # Usable tracks in each whole row of cells over each bank
    tracks = {}
    for name, middle, x_min, x_max, y_min, y_max in banks:
        row = y_min // gcell + 1
        while (row + 1) * gcell <= y_max:
            free = 0
            t = (row * gcell + PITCH - 1) // PITCH
            while t * PITCH < (row + 1) * gcell:
                y = t * PITCH
                if not any(low < y < high for low, high in spans[name]):
                    free += 1
                t += 1
            tracks[name, row] = free
            row += 1

    def crossed(box):
        return [name for name, middle, x_min, x_max, y_min, y_max in banks
                if box.xMin() <= middle <= box.xMax() and box.yMax() > y_min and box.yMin() < y_max]

    # Crossings of each row, and the movable ones. A net's Metal5 guides in one row that
    # touch or overlap make one run; a run that crosses a bank can move when no other
    # guide of the net and no pin of it lies in the run's row strictly between its end cells.
    used = {key: 0 for key in tracks}
    movable = {}
    guides = 0
    for net in block.getNets():
        net_guides = list(net.getGuides())
        runs = {}
        multirow = set()
        for guide in net_guides:
            if guide.getLayer() != metal5:
                continue
            guides += 1
            box = guide.getBox()
            rows = range(box.yMin() // gcell, (box.yMax() - 1) // gcell + 1)
            for name in crossed(box):
                for row in rows:
                    if (name, row) in used:
                        used[name, row] += 1
            if len(rows) != 1:
                multirow.update(rows)
                continue
            runs.setdefault(rows[0], []).append((box.xMin() // gcell, (box.xMax() - 1) // gcell, guide))
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for row, pieces in runs.items():
            if row in multirow:
                continue
            pieces.sort(key=lambda piece: piece[:2])
            merged = []
            for first, last, guide in pieces:
                if merged and first <= merged[-1][1] + 1:
                    merged[-1][1] = max(merged[-1][1], last)
                    merged[-1][2].append(guide)
                else:
                    merged.append([first, last, [guide]])
            for first, last, members in merged:
                span = odb.Rect(first * gcell, row * gcell, (last + 1) * gcell, (row + 1) * gcell)
                names = crossed(span)
                if not names:
                    continue
                alone = True
                for other in net_guides:
                    if other.getLayer() == metal5:
                        continue
                    obox = other.getBox()
                    if not obox.yMin() // gcell <= row <= (obox.yMax() - 1) // gcell:
                        continue
                    o_first, o_last = obox.xMin() // gcell, (obox.xMax() - 1) // gcell
                    if o_last < first or o_first > last or o_last == first or o_first == last:
                        continue
                    alone = False
                    break
                if alone:
                    for iterm in net.getITerms():
                        bbox = iterm.getBBox()
                        column = ((bbox.xMin() + bbox.xMax()) // 2) // gcell
                        if (first < column < last
                                and bbox.yMin() // gcell <= row <= (bbox.yMax() - 1) // gcell):
                            alone = False
                            break
                if alone:
                    movable.setdefault(row, []).append((net, members, names, first, last))
    if guides == 0:
        sys.exit(f"balance_bank_rows: no Metal5 guide in {path_in}")

    def excess(reserve=0):
        over = [(key, used[key] - tracks[key] + reserve) for key in tracks if used[key] > tracks[key] - reserve]
        return len(over), sum(amount for _, amount in over)

    before = excess()
    moved = []
    for (name, row), limit in sorted(tracks.items(), key=lambda item: item[0]):
        candidates = movable.get(row, [])
        while used[name, row] > tracks[name, row] - RESERVE:
            choice = None
            for index, (net, members, names, first, last) in enumerate(candidates):
                if name not in names:
                    continue
                for shift in sorted(range(-MAX_SHIFT, MAX_SHIFT + 1), key=abs):
                    target = row + shift
                    if shift == 0:
                        continue
                    if all((other, target) in tracks and used[other, target] < tracks[other, target] - RESERVE
                           for other in names):
                        choice = (index, target)
                        break
                if choice:
                    break
            if choice is None:
                break
            index, target = choice
            net, members, names, first, last = candidates.pop(index)
            for other in names:
                used[other, row] -= 1
                used[other, target] += 1
            for guide in members:
                box = guide.getBox()
                via_layer = guide.getViaLayer()
                odb.dbGuide.destroy(guide)
                odb.dbGuide.create(net, metal5, via_layer,
                                   odb.Rect(box.xMin(), target * gcell, box.xMax(), (target + 1) * gcell), False)
            # The end cells keep their Metal5 in the old row (for a connection from above)
            # and get Metal4 from the old row to the new one.
            low, high = min(row, target), max(row, target)
            for column in (first, last):
                odb.dbGuide.create(net, metal5, metal5,
                                   odb.Rect(column * gcell, row * gcell, (column + 1) * gcell, (row + 1) * gcell),
                                   False)
                odb.dbGuide.create(net, metal4, metal4,
                                   odb.Rect(column * gcell, low * gcell, (column + 1) * gcell, (high + 1) * gcell),
                                   False)
            moved.append((net.getName(), row, target, first, last, " ".join(names)))

    after = excess()
    with open(path_report, "w") as report:
        report.write("NET FROM_ROW TO_ROW FIRST_COLUMN LAST_COLUMN BANKS\n")
        for line in moved:
            report.write(" ".join(str(field) for field in line) + "\n")
    print(f"Bank rows before: {before[0]} rows with {before[1]} crossings in excess")
    print(f"Crossings moved: {len(moved)}")
    print(f"Bank rows after: {after[0]} rows with {after[1]} crossings in excess")
    print(f"Bank rows after, with {RESERVE} track(s) kept free: {excess(RESERVE)[0]} rows over")
    odb.write_db(db, path_out)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: balance_bank_rows.py IN.odb OUT.odb REPORT")
    main(*sys.argv[1:])

#!/usr/bin/env python3
"""Picture of a placed or routed database, cells coloured by unit.

Run as: python3 flow/layout_image.py build/flow/3_5_place_dp.odb build/flow/placed.png
or, with the detailed router's markers drawn over it in white,
        python3 flow/layout_image.py build/flow/final.odb routed.png build/flow/reports/5_2_route_drc.rpt
Fill cells are left out.
"""

import os
import re
import subprocess
import sys
import tempfile

# Unit of an instance by name, first match wins, and its colour
UNITS = [
    ("u_full0_port", 0x4f9dff), ("u_full1_port", 0x2bd4d4), ("u_half_port", 0x9b7bff),
    ("u_quarter_port", 0xd77bff), ("u_window", 0xffd23f), ("g_full_bank", 0xff8a3d),
    ("g_half_bank", 0xff5f7e), ("g_quarter_bank", 0xff3da8), ("g_full_set", 0xc9a227),
    ("u_half_arbiter", 0xc9a227), ("u_quarter_arbiter", 0xc9a227), ("u_fill", 0x5fd35f),
    ("u_half_decimate", 0x2e9e48), ("u_quarter_decimate", 0x2e9e48), ("u_mbist", 0xb0b0b0),
    ("u_ring_node", 0xff4040), ("u_regs", 0xff4040), ("u_recon_pipe", 0x7fffd4),
    ("u_clocking", 0xffffff),
]
OTHER = 0x606060
MACRO = 0x303848


def dump(database, listing):
    """Write one line per shape: kind, colour, x1 y1 x2 y2 in microns."""
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(listing, "w") as out:
        die = block.getDieArea()
        out.write(f"die 0 {die.xMin() / dbu} {die.yMin() / dbu} {die.xMax() / dbu} {die.yMax() / dbu}\n")
        for inst in block.getInsts():
            box = inst.getBBox()
            if inst.getMaster().getName().startswith("sg13g2_fill"):
                continue
            if inst.getMaster().isBlock():
                kind, colour = "macro", MACRO
            else:
                name = inst.getName()
                colour = next((colour for prefix, colour in UNITS if name.startswith(prefix)), OTHER)
                kind = "cell"
            out.write(f"{kind} {colour} {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            out.write(f"blockage 0 {box.xMin() / dbu} {box.yMin() / dbu} {box.xMax() / dbu} {box.yMax() / dbu}\n")
        for bterm in block.getBTerms():
            kind = "supply" if bterm.getSigType() in ("POWER", "GROUND") else "pin"
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    grow = 0 if kind == "supply" else 3 * dbu
                    out.write(f"{kind} 0 {(box.xMin() - grow) / dbu} {(box.yMin() - grow) / dbu} {(box.xMax() + grow) / dbu} {(box.yMax() + grow) / dbu}\n")


def markers(report, listing):
    """Append the router's markers, each grown to 3 um so that it shows at this scale."""
    text = open(report).read()
    found = re.findall(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", text)
    if text.count("violation type:") != len(found):
        raise SystemExit(f"{report}: {text.count('violation type:')} markers but {len(found)} boxes read")
    with open(listing, "a") as out:
        for x1, y1, x2, y2 in found:
            x, y = (float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2
            out.write(f"marker 0 {x - 1.5} {y - 1.5} {x + 1.5} {y + 1.5}\n")
    return len(found)


def render(listing, picture):
    import pya
    view = pya.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    top = layout.create_cell("placed")
    numbers = {}
    for line in open(listing):
        kind, colour, *corners = line.split()
        key = (kind, int(colour))
        if key not in numbers:
            numbers[key] = len(numbers) + 1
        x1, y1, x2, y2 = (float(value) for value in corners)
        top.shapes(layout.layer(numbers[key], 0)).insert(pya.DBox(x1, y1, x2, y2))
    view.cellview(index).cell = top
    styles = {"die": (0x808080, 0x000000, 1), "macro": (0x8090a0, MACRO, 0), "blockage": (0xffa040, 0xffa040, 9),
              "pin": (0xff2020, 0xff2020, 0), "supply": (0xffffff, 0xffffff, 0),
              "marker": (0xffffff, 0xffffff, 0)}
    rank = {"die": 0, "macro": 1, "blockage": 2, "cell": 3, "pin": 4, "supply": 5, "marker": 6}
    view.clear_layers()
    for kind, colour in sorted(numbers, key=lambda key: rank[key[0]]):
        frame, fill, dither = styles.get(kind, (colour, colour, 0))
        props = pya.LayerPropertiesNode()
        props.source = f"{numbers[(kind, colour)]}/0@{index + 1}"
        props.frame_color = frame
        props.fill_color = fill
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, 1200, 680)


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: layout_image.py DATABASE.odb PICTURE.png [ROUTER_MARKERS.rpt]")
        return 2
    database, picture = (os.path.abspath(path) for path in sys.argv[1:3])
    report = os.path.abspath(sys.argv[3]) if len(sys.argv) == 4 else None
    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "shapes.txt")
        this = os.path.abspath(__file__)
        subprocess.run(["openroad", "-no_init", "-python", "-exit", this, "--dump", database, listing],
                       check=True, capture_output=True, timeout=600)
        if report:
            print(f"{markers(report, listing)} markers drawn")
        subprocess.run(["klayout", "-zz", "-r", this, "-rd", f"listing={listing}", "-rd", f"picture={picture}"],
                       check=True, timeout=600)
    if not os.path.exists(picture):
        print(f"no picture written to {picture}")
        return 1
    return 0


if __name__ == "__main__":
    if "listing" in globals():
        render(globals()["listing"], globals()["picture"])
    elif len(sys.argv) > 1 and sys.argv[1] == "--dump":
        dump(sys.argv[2], sys.argv[3])
    else:
        sys.exit(main())

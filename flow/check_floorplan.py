#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan targets.

Run as: python3 flow/check_floorplan.py build/flow/3_5_place_dp.odb  (or a DEF of it)
"""

import os
import re
import subprocess
import sys
from collections import defaultdict

VERDICT = "floorplan check:"
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = "/opt/orfs/flow/platforms/ihp-sg13g2"
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
SRAM_MASTERS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# Targets
UTILIZATION = 0.52
ASPECT = 1.8
HALO_UM = 20.0
BACK_UM = 10.0
CHAINS = 16
CHAIN_BALANCE = 0.05
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal2"
NORTH = ["rd_*"]
SOUTH = ["fill_*", "cfg_*", "scan_*", "test_mode", "core_clk", "ring_clk", "test_clk", "core_rst_n", "ring_rst_n"]
WEST = ["recon_in_*"]
EAST = ["recon_out_*"]
NEVER_SCANNED = r"^u_clocking\.(phase_q|quiet_q|scan_shift|scan_frame|u_core_reset_sync|u_ring_reset_sync|u_core_reset_ring_sync)"
GROUP_GATES = {
    "u_clocking.u_core_group_gate_0.u_cell": 0,
    "u_clocking.u_core_group_gate_1.u_cell": 1,
    "u_clocking.u_core_group_gate_2.u_cell": 2,
    "u_clocking.u_core_group_gate_3.u_cell": 3,
    "u_clocking.u_ring_group_gate.u_cell": 3,
}


def main():
    if len(sys.argv) < 2:
        print("usage: check_floorplan.py PLACED.odb|PLACED.def [FLOORPLAN.odb]")
        return 2
    command = ["openroad", "-no_init", "-python", "-exit", os.path.abspath(__file__), "--inner"] + sys.argv[1:]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"{VERDICT} FAIL, could not run openroad: {error}")
        return 1
    verdicts = [line for line in result.stdout.splitlines() if line.startswith(VERDICT)]
    for line in result.stdout.splitlines():
        if line.startswith(("PASS", "FAIL", "note", VERDICT)):
            print(line)
    if not verdicts or not verdicts[-1].endswith("PASS"):
        if not verdicts:
            print(result.stdout[-3000:])
            print(result.stderr[-3000:])
            print(f"{VERDICT} FAIL, the check did not finish")
        return 1
    return 0


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def bare(name):
    return name.replace("\\", "")


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


LOADED = []


def load(path):
    from openroad import Design, Tech
    tech = Tech()
    if path.endswith(".def"):
        tech.readLef(os.path.join(PLATFORM, "lef/sg13g2_tech.lef"))
        tech.readLef(os.path.join(PLATFORM, "lef/sg13g2_stdcell.lef"))
        for master in SRAM_MASTERS:
            tech.readLef(os.path.join(SRAM_LEF, master + ".lef"))
    design = Design(tech)
    if path.endswith(".def"):
        design.readDef(path)
    else:
        design.readDb(path)
    # The block lives only as long as its design and technology.
    LOADED.append((tech, design))
    return design.getBlock()


def tcl_setting(script, name):
    text = open(os.path.join(PROJECT, "flow", script)).read()
    found = re.search(rf"^set {name} ([0-9.]+)$", text, re.M)
    return float(found.group(1)) if found else None


def check_settings(check, block, from_def):
    utilization = tcl_setting("floorplan.tcl", "utilization")
    aspect = tcl_setting("floorplan.tcl", "aspect")
    halo = tcl_setting("macro_place.tcl", "halo")
    check.result("settings", utilization == UTILIZATION and aspect == ASPECT and halo == HALO_UM,
                 f"utilization {utilization}, aspect {aspect}, halo {halo} um in the flow")

    layers = set()
    for script in os.listdir(os.path.join(PROJECT, "flow")):
        if script.endswith(".tcl"):
            for found in re.finditer(r"set_routing_layers -signal (\S+)-(\S+)", open(os.path.join(PROJECT, "flow", script)).read()):
                layers.update(found.groups())
    tech = block.getTech()
    top = tech.findRoutingLayer(block.getMaxRoutingLayer()) if block.getMaxRoutingLayer() > 0 else None
    # A DEF carries no routing layer range, so only the flow's setting is judged then.
    top_name = top.getName() if top else ("not in a DEF" if from_def else "unset")
    ok = bool(layers) and layers <= set(SIGNAL_LAYERS) and (top_name in SIGNAL_LAYERS or from_def)
    check.result("routing layers", ok, f"signal layers {sorted(layers)} in the flow, top routing layer {top_name} in the database")


def check_utilization(check, floorplan):
    block = floorplan
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
        else:
            cells += area
    utilization = (cells + macros) / core_area
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    check.result("utilization", abs(utilization - UTILIZATION) <= 0.005,
                 f"{100 * utilization:.1f}% of {core_area / 1e6:.3f} mm2 from {cells / 1e6:.3f} mm2 of cells and {macros / 1e6:.3f} mm2 of macros at the floorplan")
    check.result("aspect", die.dx() > die.dy() and abs(aspect - ASPECT) <= 0.001 * ASPECT,
                 f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {aspect:.4f}:1, long side east to west (core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um)")


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def check_keepouts(check, block):
    dbu = block.getDbUnitsPerMicron()
    halo = int(HALO_UM * dbu)
    boxes = []
    for macro in macros_of(block):
        box = macro.getBBox()
        boxes.append((macro.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in boxes:
            if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                intruders.append((bare(inst.getName()), bare(name)))
                break
    check.result("keep-outs", not intruders,
                 f"{len(intruders)} cells within {HALO_UM:.0f} um of a macro" + (f", such as {intruders[0][0]} at {intruders[0][1]}" if intruders else ""))


def pin_side(macro):
    """The edge that a macro's signal pins face: west, east, south or north."""
    box = macro.getBBox()
    counts = defaultdict(int)
    for iterm in macro.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        distances = {"west": pin_box.xMin() - box.xMin(), "east": box.xMax() - pin_box.xMax(),
                     "south": pin_box.yMin() - box.yMin(), "north": box.yMax() - pin_box.yMax()}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


OPPOSITE = {"west": "east", "east": "west", "south": "north", "north": "south"}


def clearance(block, macro, side, macros):
    """Distance from a macro's edge on one side to the next macro or the core's edge."""
    box = macro.getBBox()
    core = block.getCoreArea()
    if side == "west":
        gap = box.xMin() - core.xMin()
    elif side == "east":
        gap = core.xMax() - box.xMax()
    elif side == "south":
        gap = box.yMin() - core.yMin()
    else:
        gap = core.yMax() - box.yMax()
    for other in macros:
        if other is macro:
            continue
        other_box = other.getBBox()
        if side in ("west", "east"):
            if other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
                continue
            distance = box.xMin() - other_box.xMax() if side == "west" else other_box.xMin() - box.xMax()
        else:
            if other_box.xMax() <= box.xMin() or other_box.xMin() >= box.xMax():
                continue
            distance = box.yMin() - other_box.yMax() if side == "south" else other_box.yMin() - box.yMax()
        if distance >= 0:
            gap = min(gap, distance)
    return gap


def check_orientation(check, block):
    dbu = block.getDbUnitsPerMicron()
    macros = macros_of(block)
    wrong = []
    for macro in macros:
        side = pin_side(macro)
        # Pins face a channel, at least two halos from the next macro or the core's edge, and
        # the back stands against another macro's back or the core's edge.
        facing = clearance(block, macro, side, macros)
        back = clearance(block, macro, OPPOSITE[side], macros)
        if facing < 2 * HALO_UM * dbu or back > BACK_UM * dbu:
            wrong.append(f"{bare(macro.getName())} ({macro.getOrient()}, pins {side}, {facing / dbu:.1f} um in front, {back / dbu:.1f} um behind)")
    check.result("macro orientation", not wrong and len(macros) == 14,
                 f"{len(macros)} macros, pins facing their channels, backs against a macro or the core edge" if not wrong else f"{len(wrong)} wrong: {', '.join(wrong[:3])}")


def pin_boxes(bterm):
    boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            boxes.append(box)
    return boxes


def check_pins(check, block):
    die = block.getDieArea()
    sides = {"north": NORTH, "south": SOUTH, "west": WEST, "east": EAST}
    misplaced = []
    layers_seen = defaultdict(int)
    recon = {"west": [], "east": []}
    for bterm in block.getBTerms():
        name = bare(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = pin_boxes(bterm)
        if not boxes:
            misplaced.append(f"{name} unplaced")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        layers_seen[layer] += 1
        touches = {"north": box.yMax() == die.yMax(), "south": box.yMin() == die.yMin(),
                   "west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax()}
        wanted = [side for side, patterns in sides.items() if matches(name, patterns)]
        if len(wanted) != 1 or not touches[wanted[0]]:
            misplaced.append(f"{name} not on the {wanted[0] if wanted else 'expected'} edge")
        if wanted and wanted[0] in recon:
            recon[wanted[0]].append(((box.yMin() + box.yMax()) / 2, layer, name))
    check.result("pin sides", not misplaced,
                 "every signal pin on its edge" if not misplaced else f"{len(misplaced)} wrong, such as {misplaced[0]}")
    check.result("signal pin layers", set(layers_seen) <= set(SIGNAL_LAYERS),
                 ", ".join(f"{layer} {count}" for layer, count in sorted(layers_seen.items())))

    # Reconstruction pins alternate between Metal3 and Metal5 within the height of the upright banks.
    upright = [m.getBBox() for m in macros_of(block) if m.getOrient() in ("R90", "R270")]
    zone = (min(box.yMin() for box in upright), max(box.yMax() for box in upright)) if upright else (0, 0)
    problems = []
    for side, pins in recon.items():
        pins.sort(key=lambda pin: (pin[0], pin[1]))
        layers = [layer for _, layer, _ in pins]
        if sorted(set(layers)) != ["Metal3", "Metal5"] or abs(layers.count("Metal3") - layers.count("Metal5")) > 1:
            problems.append(f"{side} layers {dict((layer, layers.count(layer)) for layer in set(layers))}")
        by_layer = defaultdict(list)
        for y, layer, name in pins:
            by_layer[layer].append(y)
        for layer, ys in by_layer.items():
            if len(set(ys)) != len(ys):
                problems.append(f"{side} {layer} pins share a track")
        outside = [name for y, _, name in pins if not zone[0] < y < zone[1]]
        if outside:
            problems.append(f"{len(outside)} {side} pins outside the macro zone, such as {outside[0]}")
    check.result("reconstruction pins", not problems and recon["west"] and recon["east"],
                 f"{len(recon['west'])} west and {len(recon['east'])} east on Metal3 and Metal5 across the macro zone" if not problems else "; ".join(problems))


def check_supply(check, block):
    die = block.getDieArea()
    problems = []
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        if bterm is None:
            problems.append(f"{net_name} has no pin")
            continue
        edges = defaultdict(int)
        for box in pin_boxes(bterm):
            if box.getTechLayer().getName() != SUPPLY_LAYER:
                problems.append(f"{net_name} pin on {box.getTechLayer().getName()}")
            elif box.yMax() == die.yMax():
                edges["north"] += 1
            elif box.yMin() == die.yMin():
                edges["south"] += 1
            else:
                problems.append(f"{net_name} pin off the long edges")
        if edges["north"] != 3 or edges["south"] != 3:
            problems.append(f"{net_name} has {edges['north']} north and {edges['south']} south")
    # TopMetal2 carries power alone.
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            if any(not box.isVia() and box.getTechLayer().getName() == SUPPLY_LAYER for box in swire.getWires()):
                problems.append(f"signal {bare(net.getName())} on {SUPPLY_LAYER}")
    check.result("supply pins", not problems, "three TopMetal2 pins per net on each long edge" if not problems else "; ".join(problems))


def clock_group(net, memo):
    if net is None:
        return None
    key = net.getName()
    if key in memo:
        return memo[key]
    group = None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            name = bare(inst.getName())
            master = inst.getMaster().getName()
            if name in GROUP_GATES:
                group = GROUP_GATES[name]
            elif re.match(r"sg13g2_(s?lgcp|buf|inv|clkbuf|clkinv)", master):
                for source in inst.getITerms():
                    if source.isInputSignal() and source.getMTerm().getName() in ("CLK", "A"):
                        group = clock_group(source.getNet(), memo)
    memo[key] = group
    return group


def is_buffer(inst):
    """Buffers and the hold repair's delay cells, which pass a chain on unchanged."""
    return re.match(r"sg13g2_(buf|dlygate4sd[123])_", inst.getMaster().getName()) is not None


def next_flop(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SCD":
            return inst
        if is_buffer(inst):
            found = next_flop(inst.findITerm("X").getNet())
            if found is not None:
                return found
    return None


def driving_flop(net):
    """Name of the instance that drives a net, through any buffers."""
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not is_buffer(inst):
            return inst.getName()
        net = inst.findITerm("A").getNet()
    return None


def check_scan(check, block):
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?dfrbpq?_[12]$", inst.getMaster().getName())]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith("sg13g2_sdf")]
    if not scan:
        print("note  scan: no scan flop in the design, so the chain targets are not judged")
        return
    plain = [bare(inst.getName()) for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    stray = [name for name in plain if not re.match(NEVER_SCANNED, name)]
    check.result("scan flops", not stray,
                 f"{len(scan)} scan flops, {len(plain)} left out by design" + (f", {len(stray)} others such as {stray[0]}" if stray else ""))

    sources = defaultdict(int)
    for inst in scan:
        source = driving_flop(inst.findITerm("SCE").getNet())
        sources[bare(source) if source else "nothing"] += 1
    ok = len(sources) == 1 and re.match(r"^u_clocking\.scan_shift", next(iter(sources)))
    check.result("scan enable", bool(ok), "every SE driven from " + ", ".join(f"{name} ({count})" for name, count in sources.items()))

    memo = {}
    lengths = []
    problems = []
    seen = set()
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        end = block.findBTerm(f"scan_out[{chain}]")
        if start is None or end is None:
            problems.append(f"chain {chain} has no scan pins")
            lengths.append(0)
            continue
        members = []
        inst = next_flop(start.getNet())
        while inst is not None and len(members) <= len(scan):
            members.append(inst)
            inst = next_flop(inst.findITerm("Q").getNet())
        lengths.append(len(members))
        if not members:
            problems.append(f"chain {chain} is empty")
            continue
        if driving_flop(end.getNet()) != members[-1].getName():
            problems.append(f"scan_out[{chain}] is not driven by its chain's last flop")
        groups = {clock_group(member.findITerm("CLK").getNet(), memo) for member in members}
        if groups != {chain // 4}:
            problems.append(f"chain {chain} holds groups {sorted(str(group) for group in groups)}")
        if re.search(r"_sync\.stage1_q", bare(members[-1].getName())):
            problems.append(f"chain {chain} ends on {bare(members[-1].getName())}")
        seen.update(member.getName() for member in members)
    if len(seen) != len(scan):
        problems.append(f"{len(scan) - len(seen)} scan flops on no chain")
    check.result("scan chains", not problems, f"{CHAINS} chains" if not problems else "; ".join(problems[:4]))
    spread = (max(lengths) - min(lengths)) / max(min(lengths), 1)
    check.result("chain balance", spread <= CHAIN_BALANCE,
                 f"lengths {' '.join(map(str, lengths))}, longest {100 * spread:.1f}% over shortest")


def inner(arguments):
    placed_path = arguments[0]
    floorplan_path = arguments[1] if len(arguments) > 1 else os.path.join(os.path.dirname(placed_path), "2_1_floorplan.odb")
    check = Check()
    block = load(placed_path)
    check_settings(check, block, placed_path.endswith(".def"))
    if os.path.exists(floorplan_path):
        check_utilization(check, load(floorplan_path))
    else:
        check.result("utilization", False, f"no floorplan database at {floorplan_path}")
    check_keepouts(check, block)
    check_orientation(check, block)
    check_pins(check, block)
    check_supply(check, block)
    check_scan(check, block)
    print(f"{VERDICT} {'PASS' if check.failures == 0 else f'FAIL, {check.failures} failed'}")


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--inner":
        inner(sys.argv[2:])
    else:
        sys.exit(main())

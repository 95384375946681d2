#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================
"""Run as: openroad -python -exit scripts/check_floorplan.py [options]"""

import argparse
import os
import re
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
MACRO_SPACING_UM = 14.0
STACK_GAP_UM = 1.08
SCAN_CHAINS = 16
SIGNAL_LAYERS = ("M1", "M7")
SUPPLY_LAYERS = ("M8", "M9")
SUPPLY_PIN_LAYER = "M9"

# Macro row, west to east: master, instance pattern and the side its pins
# must face
MACRO_ROW = [
    ("matrix", "fakeram7_256x32", r"u_solver.*u_matrix", "east"),
    ("coefficients", "fakeregfile_64x64", r"u_solver.*u_coef", "west"),
    ("statistics 0", "fakeram7_128x64", r"u_engine.*u_stats0", "east"),
    ("statistics 1", "fakeram7_128x64", r"u_engine.*u_stats1", "east"),
    ("capture buffer 0", "fakeram_256x64", r"u_capture.*u_buffer0", "east"),
    ("capture buffer 1", "fakeram_256x64", r"u_capture.*u_buffer1", "west"),
]

# Pin edges: the first pattern that matches a port gives its edge.
PIN_EDGES = [
    (r"sample_in_", "west"),
    (r"sample_out_", "east"),
    (r".*", "south"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(f"{'PASS' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1
        return passed

    def note(self, text):
        print(f"      {text}")


def flow_settings(work, names):
    """Values of the flow's variables, as the flow itself reads them."""
    command = [
        "make", "-s", "--no-print-directory", "-f", f"{FLOW_HOME}/Makefile",
        f"DESIGN_CONFIG={ROOT}/flow/config.mk", f"WORK_HOME={work}",
    ] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, _, value = line.partition(": ")
        if name in names:
            settings[name] = value.strip()
    return settings


def outline_values(path):
    values = {}
    with open(path) as source:
        for line in source:
            match = re.match(r"set (\w+)\s+(?:\{(.*)\}|(\S+))", line)
            if match:
                values[match.group(1)] = match.group(2) if match.group(2) is not None else match.group(3)
    return values


def load(path, settings):
    db = odb.dbDatabase.create()
    if path.endswith(".def"):
        lefs = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()
        for lef in lefs:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_filler(master):
    return master.getName().startswith(("TAPCELL", "TIEHI", "TIELO", "FILLER", "DECAP"))


def layer_index(tech, name):
    return tech.findLayer(name).getRoutingLevel()


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_outline(report, floorplan_block, outline):
    dbu = floorplan_block.getDbUnitsPerMicron()
    core = floorplan_block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu

    cells = sum(area_um2(inst.getMaster(), dbu) for inst in floorplan_block.getInsts()
                if not inst.getMaster().isBlock() and not is_filler(inst.getMaster()))
    macros = sum(area_um2(inst.getMaster(), dbu) for inst in floorplan_block.getInsts()
                 if inst.getMaster().isBlock())
    utilization = (cells + macros) / core_area
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"utilization at the floorplan {utilization:.2%} (cells {cells:.1f} um2, "
                 f"macros {macros:.1f} um2, core {core_area:.1f} um2), target {UTILIZATION:.0%} +/- 1 point")

    aspect = core.dx() / core.dy()
    report.check(abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE,
                 f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, width over height {aspect:.3f}")

    expected = [round(float(value) * dbu) for value in outline["core_area"].split()]
    actual = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
    report.check(expected == actual, f"core box equals outline.tcl ({outline['core_area']})")


def find_macro(block, master_name, pattern):
    return [inst for inst in block.getInsts()
            if inst.getMaster().getName() == master_name and re.search(pattern, inst.getName())]


def pin_side(inst):
    """The side of the instance's box where its signal pins lie."""
    box = inst.getBBox()
    sides = set()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if pin.xMin() == box.xMin():
            sides.add("west")
        elif pin.xMax() == box.xMax():
            sides.add("east")
        else:
            sides.add("inside")
    return sides.pop() if len(sides) == 1 else "/".join(sorted(sides))


def check_macros(report, block, halo_um):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    spacing = round(MACRO_SPACING_UM * dbu)
    site = block.getRows()[0].getSite().getWidth() if block.getRows() else 1

    macros = []
    for label, master_name, pattern, side in MACRO_ROW:
        found = find_macro(block, master_name, pattern)
        if not report.check(len(found) == 1, f"{label}: one {master_name} matching {pattern} ({len(found)})"):
            continue
        macros.append((label, found[0], side))
    count = sum(1 for inst in block.getInsts() if inst.getMaster().isBlock())
    report.check(count == len(MACRO_ROW), f"{count} macros in the design, {len(MACRO_ROW)} expected")

    boxes = {}
    for label, inst, side in macros:
        box = inst.getBBox()
        boxes[label] = box
        orient = inst.getOrient()
        report.check(orient in ("R0", "MY", "MX", "R180"),
                     f"{label}: {inst.getName()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) {orient}, not turned by 90 degrees")
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED"),
                     f"{label}: placement status {inst.getPlacementStatus()}")
        facing = pin_side(inst)
        report.check(facing == side, f"{label}: pins face {facing}, {side} expected")

        halo = inst.getHalo()
        report.check(halo is not None and min(halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax()) >= round(halo_um * dbu),
                     f"{label}: halo of at least {halo_um} um on every side")
        keep_out = odb.Rect(box.xMin() - round(halo_um * dbu), box.yMin() - round(halo_um * dbu),
                            box.xMax() + round(halo_um * dbu), box.yMax() + round(halo_um * dbu))
        crossing = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), keep_out)]
        report.check(not crossing, f"{label}: no row inside the halo ({len(crossing)})")
        band_x = box.xMax() if side == "east" else box.xMin() - 1
        band = [blockage for blockage in block.getBlockages() if blockage.isSoft()
                and blockage.getBBox().xMin() <= band_x <= blockage.getBBox().xMax()
                and blockage.getBBox().yMin() <= box.yMin() and blockage.getBBox().yMax() >= box.yMax()]
        report.check(bool(band), f"{label}: soft blockage along the pin edge")

        on_grid = box.xMin() % 1 == 0 and (box.xMin() - core.xMin()) % site == 0
        report.check(on_grid or box.xMax() >= core.xMax() - site,
                     f"{label}: on the site grid, or against the east edge")

    # North row: flush with the core's top, or stacked one halo under a
    # macro that is. A macro may stand less than one M4 track pitch lower,
    # where that puts its M4 pins on the tracks; no row fits there.
    m4_pitch = round(0.048 * dbu)
    stack_gap = round(STACK_GAP_UM * dbu)

    def stacked_under(upper, lower):
        gap = upper.yMin() - lower.yMax()
        return upper.xMin() == lower.xMin() and stack_gap <= gap < stack_gap + m4_pitch

    for label, inst, side in macros:
        box = boxes[label]
        flush = 0 <= core.yMax() - box.yMax() < m4_pitch
        stacked = any(other != label and stacked_under(boxes[other], box)
                      and 0 <= core.yMax() - boxes[other].yMax() < m4_pitch
                      for other in boxes)
        report.check(flush or stacked, f"{label}: top {box.yMax() / dbu:.3f} um, "
                     f"{'flush with the north edge' if flush else 'stacked under a flush macro' if stacked else 'off the north edge'}")

    # Order and spacing, west to east
    labels = [label for label, _, _ in macros]
    for west, east in zip(labels, labels[1:]):
        a, b = boxes[west], boxes[east]
        if stacked_under(a, b) or stacked_under(b, a):
            report.check(True, f"{west} and {east} stacked, {STACK_GAP_UM} um apart")
            continue
        gap = b.xMin() - a.xMax()
        report.check(gap >= spacing, f"{west} to {east}: {gap / dbu:.3f} um apart, west to east")
    for label, box in boxes.items():
        for edge, gap in (("west", box.xMin() - core.xMin()), ("east", core.xMax() - box.xMax())):
            report.check(gap < site or gap >= spacing,
                         f"{label}: {gap / dbu:.3f} um from the {edge} core edge, flush or at least {MACRO_SPACING_UM} um")


def overlaps(a, b):
    """True where two boxes share area, not just an edge."""
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def port_edge(name):
    for pattern, edge in PIN_EDGES:
        if re.match(pattern, name):
            return edge
    return None


def check_pins(report, block):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    layers = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins or not pins[0].getBoxes():
            unplaced.append(bterm.getName())
            continue
        box = pins[0].getBBox()
        layer = pins[0].getBoxes()[0].getTechLayer()
        edges = []
        if box.xMin() == die.xMin():
            edges.append("west")
        if box.xMax() == die.xMax():
            edges.append("east")
        if box.yMin() == die.yMin():
            edges.append("south")
        if box.yMax() == die.yMax():
            edges.append("north")
        expected = port_edge(bterm.getName())
        direction = "HORIZONTAL" if expected in ("west", "east") else "VERTICAL"
        if edges != [expected]:
            wrong.append(f"{bterm.getName()} on {'/'.join(edges) or 'no edge'}, {expected} expected")
        elif layer.getDirection() != direction:
            wrong.append(f"{bterm.getName()} on {layer.getName()}, a {layer.getDirection().lower()} layer")
        layers.setdefault(expected, set()).add(layer.getName())
    report.check(not unplaced, f"every signal port placed ({len(unplaced)} not)")
    report.check(not wrong, "every signal port on its edge: sample_in_* west, sample_out_* east, "
                 f"the rest south ({len(wrong)} not)")
    for line in wrong[:10]:
        report.note(line)
    for edge, names in sorted(layers.items()):
        report.note(f"{edge} pins on {', '.join(sorted(names))}")


def check_layers(report, block, settings):
    tech = block.getDataBase().getTech()
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.check(layer_index(tech, SIGNAL_LAYERS[0]) <= layer_index(tech, low) <= layer_index(tech, high)
                 and high == SIGNAL_LAYERS[1],
                 f"signal routing on {low} to {high}, within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]} and up to {SIGNAL_LAYERS[1]}")

    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        if not report.check(bterm is not None, f"supply port {net_name} present"):
            continue
        pin_layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        report.check(pin_layers == {SUPPLY_PIN_LAYER}, f"{net_name} pins on {', '.join(sorted(pin_layers)) or 'nothing'}")
        net = block.findNet(net_name)
        strap_layers = set()
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia():
                    strap_layers.add(shape.getTechLayer().getName())
        report.check(set(SUPPLY_LAYERS) <= strap_layers,
                     f"{net_name} straps on {', '.join(sorted(strap_layers))}, mesh on {' and '.join(SUPPLY_LAYERS)}")


def check_scan(report, block, before_stitch):
    scan_enable = block.findBTerm("scan_en")
    if not report.check(scan_enable is not None and scan_enable.getNet() is not None, "port scan_en drives a net"):
        return
    scan_net = scan_enable.getNet()

    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    report.check(not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain DFFHQN flops left")
    # SE pins hang on scan_en directly or through its buffer tree.
    driven = {(iterm.getInst().getName(), iterm.getMTerm().getName())
              for iterm, inverted in reach(scan_net) if not inverted}
    loose = [inst.getName() for inst in scan + gates if (inst.getName(), "SE") not in driven]
    report.check(not loose, f"SE of every scan flop and of the {len(gates)} clock gates driven by scan_en ({len(loose)} not)")

    # A chain is stitched when its scan_in bit reaches an SI pin.
    flops = {inst.getName() for inst in scan}
    stitched = 0
    for bterm in block.getBTerms():
        if not bterm.getName().startswith("scan_in") or bterm.getNet() is None:
            continue
        if any(iterm.getMTerm().getName() == "SI" and iterm.getInst().getName() in flops
               for iterm, _ in reach(bterm.getNet())):
            stitched += 1
    if stitched == 0:
        if before_stitch:
            report.note("scan chains not stitched yet; accepted by --before-stitch")
        else:
            report.check(False, "scan chains not stitched (pass --before-stitch before the stitch)")
    else:
        report.check(stitched == SCAN_CHAINS, f"{stitched} scan chains stitched, {SCAN_CHAINS} expected")


def reach(net, inverted=False, depth=0):
    """The input pins that a net reaches through buffers and inverters, with
    the inversion at each."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        match = re.match(r"(BUF|HB|INV)", iterm.getInst().getMaster().getName())
        if match and depth < 64:
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += reach(output.getNet(), inverted ^ (match.group(1) == "INV"), depth + 1)
        else:
            found.append((iterm, inverted))
    return found


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds the placed design to the floorplan and scan targets.")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "flow"), help="flow build folder")
    parser.add_argument("--placed", help="placed database or DEF (default: the flow's 3_place.odb)")
    parser.add_argument("--floorplan", help="floorplan database (default: the flow's 2_floorplan.odb)")
    parser.add_argument("--outline", default=os.path.join(ROOT, "flow", "outline.tcl"), help="outline include")
    parser.add_argument("--before-stitch", action="store_true", help="accept scan chains not yet stitched")
    args = parser.parse_args()

    results = os.path.join(args.work, "results", "asap7", "santolina", "base")
    placed_path = args.placed or os.path.join(results, "3_place.odb")
    floorplan_path = args.floorplan or os.path.join(results, "2_floorplan.odb")
    outline_path = args.outline

    report = Report()
    if args.before_stitch:
        print("check_floorplan: --before-stitch given, unstitched scan chains are accepted")
    missing = [path for path in (placed_path, floorplan_path, outline_path) if not os.path.isfile(path)]
    for path in missing:
        report.check(False, f"input {path} present")
    if missing:
        return 1

    names = ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
             "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS"]
    try:
        settings = flow_settings(args.work, names)
    except subprocess.CalledProcessError as error:
        report.check(False, f"flow settings read from flow/config.mk ({error.stderr.strip()[:200]})")
        return 1
    absent = [name for name in names if not settings.get(name)]
    if not report.check(not absent, f"flow settings read ({', '.join(absent)} missing)" if absent else "flow settings read"):
        return 1

    outline = outline_values(outline_path)
    print(f"check_floorplan: {placed_path}")
    _, floorplan_block = load(floorplan_path, settings)
    _, block = load(placed_path, settings)

    check_outline(report, floorplan_block, outline)
    halo = min(float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"]))
    check_macros(report, block, halo)
    check_pins(report, block)
    check_layers(report, block, settings)
    check_scan(report, block, args.before_stitch)

    print(f"check_floorplan: {'FAIL, ' + str(report.failures) + ' failed' if report.failures else 'PASS'}")
    return 1 if report.failures else 0


sys.exit(main())

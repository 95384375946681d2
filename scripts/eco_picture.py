# ============================================================================
# eco_picture.py : PNG of the signal-integrity ECO over the layout
# ============================================================================
#
# Run as: klayout -zz -r scripts/eco_picture.py -rd odb=ODB -rd png=PNG
#         [-rd rule=SI_CLK] [-rd cells=si_hold_] [-rd width=1000]
#
# Draws the die, the SRAM macros, every standard cell in a faint grey, the
# wires of the nets that carry the rule (red), the wires of the clock tree's
# own double-spacing rules (CTS_NDR_*, light blue) and the cells whose names
# begin with the ECO's prefix (dark blue, each with a ring 1.5 um wide so
# that a single buffer shows), with a legend, and prints what it drew. The
# database goes through a DEF written by openroad in a scratch folder.
# Fails when the DEF has no net with the rule.
#
# The reading and drawing code shared with the other pictures is in
# scripts/picture_common.py.

import os
import re
import shutil
import sys
import tempfile

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_common import (add_style, lef_files, placed_component, read_def_sections, read_masters, save_picture,
                            text_view, write_def)

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")


def fail(text):
    print(f"eco_picture: FAIL {text}", flush=True)
    sys.exit(1)


odb_path = globals().get("odb")
png_path = globals().get("png")
rule_name = globals().get("rule", "SI_CLK")
cell_prefix = globals().get("cells", "si_hold_")
width = int(globals().get("width", "1000"))
if not odb_path or not png_path:
    fail("cannot run, odb and png must be given")
if not os.path.isfile(odb_path):
    fail(f"cannot run, no file {odb_path}")

scratch = tempfile.mkdtemp(prefix="eco_picture_")
try:
    def_path = os.path.join(scratch, "eco.def")
    result = write_def(odb_path, def_path)
    if result.returncode != 0 or not os.path.isfile(def_path):
        fail(f"cannot run, openroad wrote no DEF: {result.stderr.strip()[-300:]}")

    # Cell sizes from the LEFs
    masters = read_masters(lef_files(lef_dir))

    # DEF: die, components, and the wire segments of the ruled nets
    components = []
    wires = {"eco": [], "tree": []}
    nets = {"eco": 0, "tree": 0}
    segment = re.compile(r"(?:NEW\s+|ROUTED\s+)(M\d)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)")
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)")

    def statement(section, text, units):
        if section == "COMPONENTS":
            component = placed_component(text, units)
            if component:
                name, master, x, y, orient = component
                components.append((name.replace("\\", ""), master, x, y, orient))
            return
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", text)
        if not rule:
            return
        kind = "eco" if rule.group(1) == rule_name else ("tree" if rule.group(1).startswith("CTS_NDR") else None)
        if kind is None:
            return
        nets[kind] += 1
        for layer, points in segment.findall(text):
            coords = point.findall(points)
            last = None
            for x, y in coords:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    wires[kind].append((layer, last[0] / units, last[1] / units, x / units, y / units))
                last = (x, y)

    die = read_def_sections(def_path, statement)
    if die is None or not components:
        fail("cannot run, the DEF has no die or no placed component")
    if nets["eco"] == 0:
        fail(f"no net has the rule {rule_name}")

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("santolina_eco")
    layers = {name: layout.layer(index + 1, 0) for index, name in
              enumerate(["cells", "macros", "tree", "eco", "added", "ring", "outline", "labels"])}
    added = []
    for name, master, x, y, orient in components:
        if master not in masters:
            fail(f"cannot run, no LEF view of {master}")
        w, h, kind = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = pya.DBox(x, y, x + w, y + h)
        if kind == "BLOCK":
            top.shapes(layers["macros"]).insert(box)
        elif name.startswith(cell_prefix):
            added.append(name)
            top.shapes(layers["added"]).insert(box)
            top.shapes(layers["ring"]).insert(box.enlarged(1.5, 1.5))
        else:
            top.shapes(layers["cells"]).insert(box)
    half = 0.05
    for kind in ("tree", "eco"):
        for layer, x1, y1, x2, y2 in wires[kind]:
            top.shapes(layers[kind]).insert(pya.DBox(min(x1, x2) - half, min(y1, y2) - half,
                                                     max(x1, x2) + half, max(y1, y2) + half))
    top.shapes(layers["outline"]).insert(pya.DBox(*die))

    # Legend below the die
    legend = [("eco", f"clock nets given {rule_name} ({nets['eco']})"),
              ("tree", f"clock nets with the tree's own rule ({nets['tree']})"),
              ("ring", f"cells added by the ECO ({len(added)})"),
              ("macros", "SRAM macros"), ("cells", "standard cells")]
    size = 2.4
    for index, (kind, title) in enumerate(legend):
        x = die[0] + (index % 2) * (die[2] - die[0]) / 2
        y = die[1] - 4.0 - (index // 2 + 1) * 4.4
        top.shapes(layers[kind]).insert(pya.DBox(x, y, x + 3.0, y + 2.6))
        text = pya.DText(title, pya.DTrans(pya.DVector(x + 4.4, y + 1.3)))
        text.size = size
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(layers["labels"]).insert(text)
    bottom = die[1] - 4.0 - 4 * 4.4

    view = text_view(layout)
    styles = [("cells", 0xdddddd, 0xdddddd, 0), ("macros", 0xf4f4f4, 0x000000, 0),
              ("tree", 0x7fb3e6, 0x7fb3e6, 0), ("eco", 0xd62728, 0xd62728, 0),
              ("ring", 0x1f3f9f, 0x1f3f9f, 1), ("added", 0x1f3f9f, 0x1f3f9f, 0),
              ("outline", 0x000000, 0x000000, 1), ("labels", 0x000000, 0x000000, 1)]
    for kind, fill, frame, dither in styles:
        add_style(view, layout, layers[kind], fill, frame, dither,
                  2 if kind == "ring" else (0 if kind == "labels" else 1))
    height = save_picture(view, die, bottom, png_path, width)
finally:
    shutil.rmtree(scratch, ignore_errors=True)

if not os.path.isfile(png_path):
    fail(f"no picture written to {png_path}")
print(f"eco_picture: {nets['eco']} nets with {rule_name} ({len(wires['eco'])} wire segments), "
      f"{nets['tree']} with the tree's rules, {len(added)} cells named {cell_prefix}*")
print(f"wrote {png_path} ({width} x {height})")

# ============================================================================
# layout_picture.py : PNG of a placed or routed database
# ============================================================================
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG
#         [-rd odb=ODB] [-rd view=units] [-rd width=800] [-rd fill=faint]
#         [-rd connect=1] [-rd hide=M8,M9]
#
# view=units (default) colours the cells by unit, with the macros outlined
# and a legend below the die, and prints the cell count of every class.
# view=layers draws the layout layer by layer as before, with hide naming
# the layers left out. odb= takes a database instead of a DEF and writes a
# DEF from it with openroad first. fill=hide leaves fillers and taps out.
#
# Only flops, tie cells, macros and a few gates keep their RTL names. The
# combinational cells that synthesis named _NNNNN_ and the repair buffers
# take the unit of the named cells they connect to, drawn in a light tint
# of its colour. connect=0 turns this off and leaves them grey.
#
# The reading and drawing code shared with the other pictures is in
# scripts/picture_common.py.

import collections
import os
import re
import shutil
import sys
import tempfile

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from picture_common import (add_style, add_text, lef_files, macro_label, placed_component, read_def_sections,
                            read_masters, save_picture, text_view, write_def)

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")


def fail(text):
    print(f"layout_picture: FAIL {text}", flush=True)
    sys.exit(1)


# ============================================================================
# Classes
# ============================================================================

# Name, fill colour and whether connected logic may join it
CLASSES = [
    ("fir",       "FIR array",          "#1f5fbf", True),
    ("taps",      "taps",               "#00a8b5", True),
    ("capture",   "capture",            "#2ca02c", True),
    ("engine",    "engine",             "#ff7f0e", True),
    ("solver",    "solver",             "#8e44ad", True),
    ("registers", "register block",     "#8c564b", True),
    ("clocking",  "clocking and reset", "#e0308a", True),
    ("clock",     "clock tree",         "#d62728", False),
    ("scan",      "scan buffers",       "#c9b400", False),
    ("hold",      "hold buffers",       "#3a3a3a", False),
    ("decap",     "decap",              "#b8860b", False),
    ("physical",  "fillers and taps",   "#ececec", False),
    ("unmatched", "unmatched",          "#a0a0a0", False),
]
CLASS_NAMES = [entry[0] for entry in CLASSES]
UNITS = [entry[0] for entry in CLASSES if entry[3]]

# Rules by master come first, so that the clock gates named in the RTL go
# with the tree.
MASTER_RULES = [
    (r"ICG", "clock"),
    (r"DECAP", "decap"),
    (r"(FILLER|TAPCELL)", "physical"),
]

# Rules by instance name, with escapes removed, first match wins. Flops on
# a signal between units are named after that signal, at the top level,
# and belong to the unit that drives it.
NAME_RULES = [
    (r"u_fir\.u_taps\.", "taps"),
    (r"active_taps\[", "taps"),
    (r"u_fir\.", "fir"),
    (r"sample_out_", "fir"),
    (r"u_capture\.", "capture"),
    (r"block_(buffer|done)", "capture"),
    (r"u_engine\.", "engine"),
    (r"(buffer_(address|read|select)|capture_start|solve_start)", "engine"),
    (r"u_solver\.", "solver"),
    (r"(solver_tap_|set_count|stats_(address|read)|solve_active|coef_write_request)", "solver"),
    (r"u_regs\.", "registers"),
    (r"(memory_|start_reg|s_axi_)", "registers"),
    (r"u_clocking\.", "clocking"),
    (r"(clkbuf_|clkload|delaybuf_)", "clock"),
    (r"scan_(in_buffer|out_buffer|lockup)_", "scan"),
    (r"hold[0-9]", "hold"),
]


def classify(name, master):
    for pattern, kind in MASTER_RULES:
        if re.match(pattern, master):
            return kind
    plain = name.replace("\\", "")
    for pattern, kind in NAME_RULES:
        if re.match(pattern, plain):
            return kind
    return None


# ============================================================================
# Inputs
# ============================================================================

def_path = globals().get("def")
odb_path = globals().get("odb")
png_path = globals().get("png")
view_kind = globals().get("view", "units")
width = int(globals().get("width", "800"))

if not png_path or not (def_path or odb_path):
    fail("cannot run, png and def or odb must be given")
if view_kind not in ("units", "layers"):
    fail(f"cannot run, unknown view '{view_kind}' (units or layers)")
for path in (def_path, odb_path):
    if path and not os.path.isfile(path):
        fail(f"cannot run, no file {path}")
if not os.path.isdir(lef_dir):
    fail(f"cannot run, no LEF folder {lef_dir}")

# A database goes through a DEF of its own, in a folder removed at the end.
scratch = None
if odb_path and not def_path:
    scratch = tempfile.mkdtemp(prefix="layout_picture_")
    def_path = os.path.join(scratch, "picture.def")
    result = write_def(odb_path, def_path)
    if result.returncode != 0 or not os.path.isfile(def_path):
        shutil.rmtree(scratch, ignore_errors=True)
        fail(f"cannot run, openroad wrote no DEF from {odb_path}: {result.stderr.strip()[-300:]}")

# LEF views: technology first, then cells and macros
lefs = lef_files(lef_dir)


# ============================================================================
# Layer view
# ============================================================================

def layer_picture():
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (235/0)"
    config.macro_resolution_mode = 1

    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(def_path, options, os.path.join(platform, "KLayout", "asap7.lyt"), True)
    view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
    view.max_hier()

    # Supply mesh hidden, so that cells and signal wires show
    hidden = [name.strip() for name in globals().get("hide", "M8,M9,V7,V8").split(",") if name.strip()]
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        if any(props.name.startswith(name) or props.source.startswith(name) for name in hidden):
            props.visible = False
            view.set_layer_properties(layer, props)
        layer.next()

    box = view.active_cellview().cell.dbbox()
    view.zoom_box(box)
    height = max(1, int(width * box.height() / box.width()))
    view.save_image_with_options(png_path, width, height, 0, 0, 0, box, False)
    return height


# ============================================================================
# Unit view: readers
# ============================================================================

def read_def(path):
    """Die, placed components, the pins of each net and the net of each port."""
    components = []
    nets = []
    port_nets = {}

    def statement(section, text, units):
        if section == "COMPONENTS":
            component = placed_component(text, units, "PLACED|FIXED|COVER")
            if component:
                components.append(component)
        else:
            head = text.split(" + ", 1)[0].split("\n+", 1)[0]
            pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for inst, pin in pins:
                if inst == "PIN":
                    port_nets[pin] = len(nets)
            nets.append([(inst, pin) for inst, pin in pins if inst != "PIN"])

    die = read_def_sections(path, statement)
    if die is None:
        fail(f"cannot run, {path} has no DIEAREA")
    if not components:
        fail(f"cannot run, {path} has no placed component")
    return die, components, nets, port_nets


# ============================================================================
# Unit view: classes by name and by connection
# ============================================================================

def connect_logic(kinds, masters_of, nets):
    """Unit of each unnamed cell, by vote of its neighbours, nearest first."""
    # Clock, reset and scan-enable nets reach every unit and carry no vote.
    neighbours = collections.defaultdict(set)
    for pins in nets:
        if len(pins) < 2 or len(pins) > 24:
            continue
        cells = {inst for inst, _ in pins}
        for cell in cells:
            neighbours[cell] |= cells - {cell}

    joined = {}
    frontier = [name for name, kind in kinds.items() if kind in UNITS]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for cell in frontier:
            unit = kinds.get(cell) or joined.get(cell)
            for other in neighbours.get(cell, ()):
                if other in masters_of and kinds.get(other) is None and other not in joined:
                    votes[other][unit] += 1
        frontier = []
        for cell, counter in votes.items():
            best = max(counter.values())
            joined[cell] = next(unit for unit in UNITS if counter[unit] == best)
            frontier.append(cell)
    return joined


def trace_scan_enable(kinds, masters_of, nets, port_nets):
    """Buffers of the scan_en tree, from the port through BUF and INV cells."""
    net_of_pin = {}
    for index, pins in enumerate(nets):
        for inst, pin in pins:
            net_of_pin[(inst, pin)] = index
    start = [port_nets["scan_en"]] if "scan_en" in port_nets else []
    found = set()
    while start:
        index = start.pop()
        for inst, pin in nets[index]:
            master = masters_of.get(inst, "")
            if pin == "A" and re.match(r"(BUF|INV)", master) and kinds.get(inst) is None and inst not in found:
                found.add(inst)
                if (inst, "Y") in net_of_pin:
                    start.append(net_of_pin[(inst, "Y")])
    return found


# ============================================================================
# Unit view: drawing
# ============================================================================

def blend(colour, share):
    """Colour moved towards white by share."""
    value = int(colour[1:], 16)
    parts = [(value >> shift) & 0xff for shift in (16, 8, 0)]
    parts = [int(part + (255 - part) * share) for part in parts]
    return (parts[0] << 16) | (parts[1] << 8) | parts[2]


def unit_picture():
    connect = globals().get("connect", "1") != "0"
    fillers = globals().get("fill", "faint")
    if fillers not in ("faint", "hide"):
        fail(f"cannot run, unknown fill '{fillers}' (faint or hide)")

    masters = read_masters(lefs)
    die, components, nets, port_nets = read_def(def_path)
    missing = sorted({master for _, master, *_ in components if master not in masters})
    if missing:
        fail(f"cannot run, no LEF view of {', '.join(missing[:5])}")

    # Classes
    masters_of = {name: master for name, master, *_ in components}
    kinds = {}
    macros = []
    for name, master, x, y, orient in components:
        if masters[master][2] == "BLOCK":
            macros.append(name)
        else:
            kinds[name] = classify(name, master)
    for name in trace_scan_enable(kinds, masters_of, nets, port_nets):
        kinds[name] = "scan"
    joined = connect_logic(kinds, masters_of, nets) if connect else {}

    # Layers: one for each class, one for each unit's connected logic, then
    # outlines and labels
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("santolina_units")
    solid = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(CLASS_NAMES)}
    tint = {kind: layout.layer(CLASS_NAMES.index(kind) + 1, 1) for kind in UNITS}
    outline = layout.layer(100, 0)
    labels = layout.layer(101, 0)

    # Cells
    counts = {kind: collections.Counter() for kind in CLASS_NAMES}
    for name, master, x, y, orient in components:
        cell_width, cell_height, _ = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = pya.DBox(x, y, x + cell_width, y + cell_height)
        if name in macros:
            top.shapes(outline).insert(box)
            macro_label(top.shapes(labels), name, box, 2.2)
            continue
        kind = kinds[name]
        if kind is None and name in joined:
            counts[joined[name]]["connected"] += 1
            top.shapes(tint[joined[name]]).insert(box)
            continue
        kind = kind or "unmatched"
        counts[kind]["named"] += 1
        if kind == "physical" and fillers == "hide":
            continue
        top.shapes(solid[kind]).insert(box)
    top.shapes(outline).insert(pya.DBox(*die))

    # Legend below the die, four columns
    size = 2.4
    row_pitch = 4.4
    column_pitch = (die[2] - die[0]) / 4
    entries = [kind for kind in CLASS_NAMES if not (kind == "physical" and fillers == "hide")] + ["macro"]
    rows = (len(entries) + 3) // 4
    legend_top = die[1] - 3.0
    for index, kind in enumerate(entries):
        x = die[0] + (index % 4) * column_pitch
        y = legend_top - (index // 4 + 1) * row_pitch
        swatch = pya.DBox(x, y, x + 3.0, y + 2.6)
        if kind == "macro":
            top.shapes(outline).insert(swatch)
            title = "SRAM macro"
        else:
            top.shapes(solid[kind]).insert(swatch)
            if kind in UNITS and connect:
                top.shapes(tint[kind]).insert(swatch.moved(3.4, 0))
            title = CLASSES[CLASS_NAMES.index(kind)][1]
        add_text(top.shapes(labels), title, x + 7.4, y + 1.3, size, centre=False)
    note = "Unit colours: solid for cells named by the RTL, light for logic joined by connection"
    if not connect:
        note = "Unit colours for cells named by the RTL, other logic unmatched"
    add_text(top.shapes(labels), note, die[0], legend_top - (rows + 1) * row_pitch + 1.3, size)
    bottom = legend_top - (rows + 1) * row_pitch - 1.5

    # Drawing style
    view = text_view(layout)

    def style(layer, fill, frame, dither):
        add_style(view, layout, layer, fill, frame, dither, 0 if layer == labels else 1)

    # Later layers are drawn on top: light logic first, then the named
    # cells, then outlines. A text layer with a frame marks each text
    # origin with a dot.
    for kind in UNITS:
        colour = blend(CLASSES[CLASS_NAMES.index(kind)][2], 0.55)
        style(tint[kind], colour, colour, 0)
    for kind in reversed(CLASS_NAMES):
        colour = int(CLASSES[CLASS_NAMES.index(kind)][2][1:], 16)
        style(solid[kind], colour, colour, 0)
    style(outline, 0x000000, 0x000000, 1)
    style(labels, 0x000000, 0x000000, 1)
    height = save_picture(view, die, bottom, png_path, width)

    # Counts
    print(f"layout_picture: {len(components)} components in {os.path.basename(odb_path or def_path)}")
    print(f"  {'class':<20} {'named':>8} {'connected':>10}")
    for kind in CLASS_NAMES:
        named = counts[kind]["named"]
        connected = counts[kind]["connected"] if kind in UNITS and connect else "-"
        print(f"  {CLASSES[CLASS_NAMES.index(kind)][1]:<20} {named:>8} {connected:>10}")
    print(f"  {'SRAM macros':<20} {len(macros):>8}")
    unmatched = [name for name, kind in kinds.items() if kind is None and name not in joined]
    if unmatched:
        prefixes = collections.Counter(re.sub(r"\d.*$", "", name.replace("\\", "")) or name for name in unmatched)
        common = ", ".join(f"{prefix}* {count}" for prefix, count in prefixes.most_common(5))
        print(f"  unmatched by prefix: {common}")
    return height


# ============================================================================
# Picture
# ============================================================================

try:
    height = unit_picture() if view_kind == "units" else layer_picture()
except Exception as error:
    fail(f"cannot run, {error}")
finally:
    if scratch:
        shutil.rmtree(scratch, ignore_errors=True)

if not os.path.isfile(png_path):
    fail(f"no picture written to {png_path}")
print(f"wrote {png_path} ({width} x {height}, {os.path.getsize(png_path) // 1024} kB)")

# ============================================================================
# congestion_picture.py : global-route congestion heat map as PNG
# ============================================================================
#
# Run as: klayout -zz -r scripts/congestion_picture.py -rd odb=ODB -rd png=PNG
#         [-rd direction=worse] [-rd width=800]
#
# ODB must hold a global route (5_1_grt.odb, or any later stage of the
# same run), whose GCell usage and capacity the router keeps in the
# database. Each GCell is coloured by usage over capacity, summed over the
# horizontal layers and over the vertical ones, and direction picks
# horizontal, vertical or the worse of the two. The script prints the
# figures by layer and the worst GCells.
#
# Usage counts the tracks taken by the layer adjustment (25% on M2 to M7),
# the supply straps and the macro obstructions as well as the wires, as
# OpenROAD's own heat map does, so few GCells read below 30%. The GCells
# that a macro overlaps, whose lower layers it blocks, are greyed out and
# left out of the counts.
#
# KLayout draws the picture, and openroad -python reads the database when
# it runs this same file with --dump. The drawing code shared with the
# other pictures is in scripts/picture_common.py, which only the KLayout
# side imports.

import json
import os
import subprocess
import sys
import tempfile

# picture_common.py lies beside this file.
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

# Colour bins: lower bound of usage over capacity, colour
BINS = [
    (0.0, "#ffffcc"),
    (0.4, "#ffeda0"),
    (0.5, "#fed976"),
    (0.6, "#feb24c"),
    (0.7, "#fd8d3c"),
    (0.8, "#fc4e2a"),
    (0.9, "#e31a1c"),
    (1.0, "#800026"),
]


def fail(text):
    print(f"congestion_picture: FAIL {text}", flush=True)
    sys.exit(1)


# ============================================================================
# Database side, under openroad -python
# ============================================================================

def dump(odb_path, json_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"cannot run, no design in {odb_path}")
    grid = block.getGCellGrid()
    if grid is None or not grid.getGridX() or not grid.getGridY():
        fail(f"cannot run, {odb_path} holds no global route (no GCell grid)")

    scale = block.getDbUnitsPerMicron()
    columns = grid.getGridX()
    rows = grid.getGridY()
    layers = [layer for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]

    # Sums by direction for each GCell, and by layer for the table
    sums = {"horizontal": [[0, 0] for _ in range(len(columns) * len(rows))],
            "vertical": [[0, 0] for _ in range(len(columns) * len(rows))]}
    by_layer = []
    for layer in layers:
        direction = layer.getDirection().lower()
        if direction not in sums:
            continue
        layer_capacity = 0
        layer_usage = 0
        for row in range(len(rows)):
            for column in range(len(columns)):
                capacity = grid.getCapacity(layer, column, row)
                if capacity == 0:
                    continue
                usage = grid.getUsage(layer, column, row)
                cell = sums[direction][row * len(columns) + column]
                cell[0] += capacity
                cell[1] += usage
                layer_capacity += capacity
                layer_usage += usage
        if layer_capacity:
            by_layer.append([layer.getName(), direction, int(layer_capacity), int(layer_usage)])
    if not by_layer:
        fail(f"cannot run, {odb_path} holds no GCell capacity on any layer")

    die = block.getDieArea()
    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            macros.append([inst.getName(), [box.xMin() / scale, box.yMin() / scale,
                                            box.xMax() / scale, box.yMax() / scale]])

    data = {
        "design": block.getName(),
        "die": [die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale],
        "columns": [value / scale for value in columns],
        "rows": [value / scale for value in rows],
        "layers": by_layer,
        "sums": sums,
        "macros": macros,
    }
    with open(json_path, "w") as handle:
        json.dump(data, handle)


# ============================================================================
# Picture side, under KLayout
# ============================================================================

def colour_bin(ratio):
    index = 0
    for number, (lower, _) in enumerate(BINS):
        if ratio >= lower:
            index = number
    return index


def picture(data, png_path, direction, width):
    import pya
    from picture_common import add_style, add_text, macro_label, save_picture, text_view

    die = data["die"]
    columns = data["columns"] + [die[2]]
    rows = data["rows"] + [die[3]]
    count_x = len(data["columns"])
    count_y = len(data["rows"])

    # Ratio of each GCell in the chosen direction. A macro blocks its own
    # lower layers, so every GCell that it overlaps is greyed out and not
    # counted.
    macro_boxes = [box for _, box in data["macros"]]
    ratios = []
    for index in range(count_x * count_y):
        left, right = columns[index % count_x], columns[index % count_x + 1]
        low, high = rows[index // count_x], rows[index // count_x + 1]
        if any(left < box[2] and right > box[0] and low < box[3] and high > box[1] for box in macro_boxes):
            ratios.append(None)
            continue
        values = []
        for side in ("horizontal", "vertical"):
            capacity, usage = data["sums"][side][index]
            if capacity and direction in (side, "worse"):
                values.append(usage / capacity)
        ratios.append(max(values) if values else None)

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(f"{data['design']}_congestion")
    bin_layers = [layout.layer(number + 1, 0) for number in range(len(BINS))]
    outline = layout.layer(100, 0)
    labels = layout.layer(101, 0)
    blocked = layout.layer(102, 0)

    # GCells, merged into runs of one bin along each row
    bins = [None if ratio is None else colour_bin(ratio) for ratio in ratios]
    for row in range(count_y):
        start = row * count_x
        column = 0
        while column < count_x:
            kind = bins[start + column]
            end = column + 1
            while end < count_x and kind is not None and bins[start + end] == kind:
                end += 1
            if kind is not None:
                box = pya.DBox(columns[column], rows[row], columns[end], rows[row + 1])
                top.shapes(bin_layers[kind]).insert(box)
            column = end

    # Macros, named in one line along the longer side, or one line a level
    for name, box in data["macros"]:
        macro = pya.DBox(*box)
        top.shapes(outline).insert(macro)
        top.shapes(blocked).insert(macro)
        macro_label(top.shapes(labels), name, macro, 2.2)
    top.shapes(outline).insert(pya.DBox(*die))

    # Legend below the die
    size = 2.4
    pitch = (die[2] - die[0]) / 4
    legend_top = die[1] - 3.0
    entries = []
    for number, (lower, _) in enumerate(BINS):
        if number + 1 < len(BINS):
            entries.append(f"{lower * 100:.0f} to {BINS[number + 1][0] * 100:.0f}%")
        else:
            entries.append(f"{lower * 100:.0f}% or more")
    entries.append("macro, not shaded")
    for index, title in enumerate(entries):
        x = die[0] + (index % 4) * pitch
        y = legend_top - (index // 4 + 1) * 4.4
        swatch = pya.DBox(x, y, x + 4.0, y + 2.6)
        if title.startswith("macro"):
            top.shapes(outline).insert(swatch)
            top.shapes(blocked).insert(swatch)
        else:
            top.shapes(bin_layers[index]).insert(swatch)
        add_text(top.shapes(labels), title, x + 5.2, y + 1.3, size)
    rows_used = (len(entries) + 3) // 4
    side = {"worse": "worse of horizontal and vertical", "horizontal": "horizontal layers",
            "vertical": "vertical layers"}[direction]
    note = f"GCell usage over capacity, {side}, blocked tracks counted as used"
    add_text(top.shapes(labels), note, die[0], legend_top - (rows_used + 1) * 4.4 + 1.3, size)
    bottom = legend_top - (rows_used + 1) * 4.4 - 1.5

    view = text_view(layout)

    # Later layers are drawn on top. A text layer with a frame marks each
    # text origin with a dot.
    for number, (_, colour) in enumerate(BINS):
        value = int(colour[1:], 16)
        add_style(view, layout, bin_layers[number], value, value, 0, 0)
    add_style(view, layout, blocked, 0xdddddd, 0xdddddd, 0, 0)
    add_style(view, layout, outline, 0x000000, 0x000000, 1, 1)
    add_style(view, layout, labels, 0x000000, 0x000000, 1, 0)
    height = save_picture(view, die, bottom, png_path, width)
    return ratios, height


def report(data, ratios, direction):
    count_x = len(data["columns"])
    first, last = data["layers"][0][0], data["layers"][-1][0]
    pitch = data["columns"][1] - data["columns"][0] if count_x > 1 else 0.0
    print(f"  {count_x} x {len(data['rows'])} GCells of {pitch:.2f} um, layers {first} to {last}")
    print(f"  {'layer':<8} {'direction':<11} {'capacity':>10} {'usage':>10} {'usage %':>8}")
    for name, side, capacity, usage in data["layers"]:
        print(f"  {name:<8} {side:<11} {capacity:>10} {usage:>10} {100.0 * usage / capacity:>7.1f}%")

    # Share of GCells in each bin, then the worst ones
    counted = [ratio for ratio in ratios if ratio is not None]
    shares = []
    for number, (lower, _) in enumerate(BINS):
        upper = BINS[number + 1][0] if number + 1 < len(BINS) else None
        inside = sum(1 for ratio in counted if ratio >= lower and (upper is None or ratio < upper))
        shares.append(f"{lower * 100:.0f}%+ {100.0 * inside / len(counted):.1f}")
    print(f"  GCells outside the macros by bin ({direction}): {', '.join(shares)}")
    worst = sorted(((ratio, index) for index, ratio in enumerate(ratios) if ratio is not None), reverse=True)[:5]
    places = []
    for ratio, index in worst:
        x = data["columns"][index % count_x]
        y = data["rows"][index // count_x]
        places.append(f"{100.0 * ratio:.0f}% at ({x:.1f}, {y:.1f}) um")
    print(f"  worst GCells: {', '.join(places)}")


def main_klayout():
    options = globals()
    odb_path = options.get("odb")
    png_path = options.get("png")
    direction = options.get("direction", "worse")
    width = int(options.get("width", "800"))
    if not odb_path or not png_path:
        fail("cannot run, odb and png must be given")
    if direction not in ("worse", "horizontal", "vertical"):
        fail(f"cannot run, unknown direction '{direction}' (worse, horizontal or vertical)")
    if not os.path.isfile(odb_path):
        fail(f"cannot run, no file {odb_path}")

    with tempfile.TemporaryDirectory(prefix="congestion_picture_") as scratch:
        json_path = os.path.join(scratch, "gcells.json")
        result = subprocess.run(["openroad", "-python", "-no_splash", "-threads", "1", "-exit",
                                 os.path.abspath(__file__), "--dump", odb_path, json_path],
                                capture_output=True, text=True)
        for line in result.stdout.splitlines():
            if line.startswith("congestion_picture: FAIL"):
                fail(line.split("FAIL ", 1)[1])
        if result.returncode != 0 or not os.path.isfile(json_path):
            fail(f"cannot run, openroad could not read {odb_path}: {result.stderr.strip()[-300:]}")
        with open(json_path) as handle:
            data = json.load(handle)

    print(f"congestion_picture: {os.path.basename(odb_path)}")
    try:
        ratios, height = picture(data, png_path, direction, width)
    except Exception as error:
        fail(f"cannot run, {error}")
    report(data, ratios, direction)
    if not os.path.isfile(png_path):
        fail(f"no picture written to {png_path}")
    print(f"wrote {png_path} ({width} x {height}, {os.path.getsize(png_path) // 1024} kB)")


# openroad -python can import pya too, so the flag decides the side.
if sys.argv[1:2] == ["--dump"]:
    if len(sys.argv) != 4:
        fail("cannot run, --dump takes a database and a JSON file")
    dump(sys.argv[2], sys.argv[3])
else:
    main_klayout()

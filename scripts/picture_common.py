# ============================================================================
# picture_common.py : reading and drawing code shared by the pictures
# ============================================================================
#
# Imported under KLayout by scripts/layout_picture.py, scripts/eco_picture.py
# and scripts/congestion_picture.py, each of which puts its own folder on
# the module path first. It holds:
#   lef_files, read_masters      the LEF files of a folder, the size and
#                                class of every macro in them
#   write_def                    a DEF of a database, written by openroad
#   read_def_sections, placed_component
#                                the die of a DEF, its COMPONENTS and NETS
#                                statements, and the placement of a component
#   add_text, macro_label        text shapes, and a macro's name inside it
#   text_view, add_style, save_picture
#                                a view with a white background and black
#                                text, the style of each layer, and the PNG
#                                of the die with the legend below it
# Failures stay with the scripts, so that each prints its own FAIL lines.

import os
import re
import subprocess

import pya


# ============================================================================
# Reading
# ============================================================================

def lef_files(lef_dir):
    """LEF views: technology first, then cells and macros, by name."""
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                   if name.endswith(".lef") and not name.startswith("asap7_tech"))
    return lefs


def read_masters(lefs):
    """Size in um and class of every LEF macro."""
    masters = {}
    for path in lefs:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = [0.0, 0.0, "CORE"]
                elif name and words[0] == "SIZE":
                    masters[name][0] = float(words[1])
                    masters[name][1] = float(words[3])
                elif name and words[0] == "CLASS":
                    masters[name][2] = words[1].rstrip(";")
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def write_def(odb_path, def_path):
    """Writes a DEF of a database with openroad, whose script goes into the
    DEF's folder, and returns the finished openroad run."""
    script = os.path.join(os.path.dirname(def_path), "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{os.path.abspath(odb_path)}}}\nwrite_def {{{def_path}}}\n")
    return subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                          capture_output=True, text=True)


def read_def_sections(path, statement):
    """Calls statement(section, text, units) for every statement of the
    COMPONENTS and NETS sections of a DEF, units being its database units
    per um, and returns the die in um, or None without a DIEAREA."""
    die = None
    units = 1000
    section = None
    text = ""
    with open(path) as source:
        for line in source:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in numbers[:4]]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    text = ""
                continue
            if line.startswith("END "):
                section = None
                continue
            text += line
            if not line.rstrip().endswith(";"):
                continue
            whole, text = text.strip(), ""
            if whole.startswith("-"):
                statement(section, whole, units)
    return die


def placed_component(text, units, states="PLACED|FIXED"):
    """Name, master, x and y in um and orientation of a COMPONENTS
    statement in one of the placement states, or None."""
    match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:" + states + r")\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                     text, re.S)
    if not match:
        return None
    name, master, x, y, orient = match.groups()
    return name, master, int(x) / units, int(y) / units, orient


# ============================================================================
# Drawing
# ============================================================================

def add_text(shapes, text, x, y, size, rotate=False, centre=False):
    transform = pya.DTrans(pya.DTrans.R90 if rotate else pya.DTrans.R0, pya.DVector(x, y))
    label = pya.DText(text, transform)
    label.size = size
    if centre:
        label.halign = pya.Text.HAlignCenter
        label.valign = pya.Text.VAlignCenter
    shapes.insert(label)


def macro_label(shapes, name, box, size):
    """Instance name in one line along the longer side, or one line a level."""
    text = name.replace("\\", "")
    levels = text.replace(".", ".\n")
    advance = 0.85
    rotate = box.height() > box.width()
    along = (box.height() if rotate else box.width()) - 1.0
    single = along / (advance * len(text))
    # KLayout draws text of several lines unrotated only.
    stacked = min((box.width() - 1.0) / (advance * max(len(part) for part in levels.split("\n"))),
                  (box.height() - 1.0) / (1.3 * (levels.count("\n") + 1)))
    if single >= stacked:
        add_text(shapes, text, box.center().x, box.center().y, min(size, single), rotate, centre=True)
    else:
        add_text(shapes, levels, box.center().x, box.center().y, min(size, stacked), centre=True)


def text_view(layout):
    """A view of the layout, white with black text and no grid, with no
    layer shown until add_style gives it one."""
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    return view


def add_style(view, layout, layer, fill, frame, dither, line_width):
    """Shows a layer of the layout; later layers are drawn on top."""
    info = layout.get_info(layer)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = line_width
    view.insert_layer(view.end_layers(), props)


def save_picture(view, die, bottom, png_path, width):
    """Writes the die with 1 um around it and the legend down to bottom as
    a PNG of the given width; returns its height."""
    view.max_hier()
    box = pya.DBox(die[0] - 1.0, bottom, die[2] + 1.0, die[3] + 1.0)
    height = max(1, int(width * box.height() / box.width()))
    view.save_image_with_options(png_path, width, height, 0, 0, 0, box, False)
    return height

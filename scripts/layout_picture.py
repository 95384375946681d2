# ============================================================================
# layout_picture.py : PNG of a placed or routed database
# ============================================================================
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def=DEF -rd png=PNG
#         [-rd width=800] [-rd hide=M8,M9]

import os

import pya

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform = os.path.join(flow_home, "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")

# LEF views: technology first, then cells and macros
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
               if name.endswith(".lef") and not name.startswith("asap7_tech"))

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.macro_resolution_mode = 1

def_path = globals().get("def")
png_path = globals().get("png")
if not def_path or not png_path:
    raise SystemExit("FAIL cannot run: def and png must be given")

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
width = int(globals().get("width", "800"))
height = max(1, int(width * box.height() / box.width()))
view.save_image_with_options(png_path, width, height, 0, 0, 0, box, False)
print(f"wrote {png_path} ({width} x {height})")

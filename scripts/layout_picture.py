# Layout picture by unit
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd dump=PLACEMENT.txt -rd png=FILE.png [-rd width=1600]

import sys

import pya

dump_path = globals().get("dump")
png_path = globals().get("png")
if not dump_path or not png_path:
    print("layout_picture: give -rd dump=FILE -rd png=FILE.png")
    sys.exit(1)

# unit of a register from its name, with its colour; gates lose their unit in the flat netlist
UNITS = [
    ("u_front.", "ingest, history, interpolator", "#3b6fd4"),
    ("u_core.u_transform.", "transform engine", "#e07b00"),
    ("u_core.", "sequencer, corner turn, power, map", "#c9a200"),
    ("u_echo.", "echo tracker and output", "#2a9d3a"),
    ("u_host.", "host interface", "#8e44ad"),
    ("", "gates (flat netlist), clock, scan and repair cells", "#c8c8c8"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("palette_ep")
layers = {}
for index, (_, label, _) in enumerate(UNITS):
    layers[label] = layout.layer(index + 1, 0)
macro_layer = layout.layer(20, 0)
pin_layer = layout.layer(21, 0)
die_layer = layout.layer(22, 0)

# place a box per instance on its unit's layer
counts = {}
with open(dump_path) as dump:
    for line in dump:
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "die":
            x0, y0, x1, y1 = map(float, fields[1:5])
            box = pya.DBox(x0, y0, x1, y1)
            top.shapes(die_layer).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y0), pya.DPoint(x1, y1), pya.DPoint(x0, y1), pya.DPoint(x0, y0)], 2.0))
            continue
        name = fields[1]
        x0, y0, x1, y1 = map(float, fields[2:6])
        box = pya.DBox(x0, y0, x1, y1)
        if kind == "macro":
            top.shapes(macro_layer).insert(box)
        elif kind == "pin":
            top.shapes(pin_layer).insert(box.enlarged(3.0, 3.0))
        else:
            for prefix, label, _ in UNITS:
                if name.replace("/", ".").startswith(prefix) or prefix == "":
                    top.shapes(layers[label]).insert(box)
                    counts[label] = counts.get(label, 0) + 1
                    break

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")


def add_layer(layer_index, colour, label, dither=0):
    props = pya.LayerPropertiesNode()
    info = layout.get_info(layer_index)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = dither
    props.name = label
    view.insert_layer(view.end_layers(), props)


view.clear_layers()
add_layer(macro_layer, "#9a9a9a", "SRAM macros", 0)
for _, label, colour in UNITS:
    add_layer(layers[label], colour, label, 0)
add_layer(pin_layer, "#d00000", "pins", 0)
add_layer(die_layer, "#000000", "die", 0)
view.max_hier()
view.zoom_fit()

width = int(globals().get("width", 1600))
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(png_path, width, height)
for _, label, colour in UNITS:
    print(f"layout_picture: {label} ({colour}): {counts.get(label, 0)} cells")
print(f"layout_picture: wrote {png_path} ({width} x {height})")

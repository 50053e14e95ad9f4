# Layout pictures by unit, congestion and setup path

import os
import re
import sys
from collections import Counter, defaultdict

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_units import NO_UNIT, SPARES, UNITS, read_dump, spread_units

data_path = globals().get("data")
png_path = globals().get("png")
if not data_path or not png_path:
    print("layout_picture: give -rd data=FILE -rd png=FILE.png")
    sys.exit(1)
width = int(globals().get("width", 1200))


def fail(message):
    print(f"layout_picture: FAIL {message}")
    sys.exit(1)


# Congestion scale of the heat map, one colour per 10% and one over 100%
CONGESTION_COLOURS = ["#3b4cc0", "#4f74d9", "#62a0e6", "#5fc4c0", "#6ccf7d", "#a9d852", "#e3d43c",
                      "#f5a431", "#ee6a2a", "#d8342a", "#7a0a3c"]

records = read_dump(data_path)
if not records["die"]:
    fail(f"{data_path} has no die")
if not records["macro"]:
    fail(f"{data_path} has no SRAM")
design, _, revision = records["design"][0]
kind = ("stepping" if records["link"] else "layout" if records["cell"] else "congestion" if records["tile"]
        else "paths" if records["path"] else "")
if not kind:
    fail(f"{data_path} has nothing to draw")
print(f"layout_picture: {kind} of {design} revision {revision} from {data_path}")

die = pya.DBox(*map(float, records["die"][0]))

# A stepping's picture shows the part of the die around its change, with text to the same scale on the page
frame = die
if kind == "stepping":
    frame = pya.DBox()
    for fields in records["link"]:
        frame += pya.DBox(*map(float, fields[1:5]))
    frame = frame.enlarged(80.0, 80.0) & die
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-lazy-rendering", "false")
styles = []

# Lay the legend out under the die, in rows of this height
text_height = 28.0 * frame.width() / die.width()
row_height = 2.0 * text_height
margin = 25.0 * frame.width() / die.width()


def layer(colour, fill=True, line=1, dither=0):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, colour, fill, line, dither))
    return top.shapes(index)


# Draw each label three times, a pixel apart, since the vector font's strokes are one pixel wide and fade
# when the picture is shown at half its size
def text(shapes, string, x, y, height=text_height, centre=False):
    for offset in (0.0, 0.6, 1.2):
        label = pya.DText(string, pya.DTrans(pya.DVector(x + offset, y)))
        label.size = height
        label.font = 2
        if centre:
            label.halign = pya.HAlign.HAlignCenter
            label.valign = pya.VAlign.VAlignCenter
        shapes.insert(label)
    return 0.75 * height * len(string)


def key(shapes, x, y):
    shapes.insert(pya.DBox(x, y, x + text_height, y + text_height))
    return x + 1.6 * text_height


def bank_name(instance):
    match = re.search(r"(u_[a-z]+_bank\d+)", instance)
    return match.group(1) if match else instance


# Text, outlines and keep-out, drawn on top of the rest
text_shapes = layer("#000000", line=0)
die_shapes = layer("#000000", fill=False, line=3)
keepout_shapes = layer("#505050", dither=5, line=2)
keepout_fill = layer("#ffffff")
sram_outline = layer("#303030" if kind != "paths" else "#a0a0a0", fill=False, line=2 if kind != "paths" else 1)
for fields in records["keepout"]:
    keepout_shapes.insert(pya.DBox(*map(float, fields)))
    keepout_fill.insert(pya.DBox(*map(float, fields)))
die_shapes.insert(die)
sram_boxes = []
for name, *box in records["macro"]:
    sram_boxes.append((bank_name(name), pya.DBox(*map(float, box))))
    sram_outline.insert(sram_boxes[-1][1])
label_shapes = text_shapes if kind != "paths" else layer("#909090", line=0)
for name, box in sram_boxes:
    text(label_shapes, name, box.center().x, box.center().y, centre=True)
legend_y = frame.bottom - margin - text_height
title = globals().get("title", f"{design} revision {revision}")

if kind == "layout":
    # Spare cells take no unit and give none
    cells = {}
    spares = []
    for name, *box in records["cell"]:
        if name.startswith(SPARES[0]):
            spares.append(pya.DBox(*map(float, box)))
            continue
        cells[name] = pya.DBox(*map(float, box))
    unit_of, named, rounds, frontier = spread_units(cells, records["net"])
    if named == 0:
        fail("no cell name carries a unit")
    print(f"layout_picture: {named} cells named by unit, {len(unit_of) - named} more given one in {rounds} rounds, "
          f"{len(frontier)} without")

    # Draw each strap as a line along its middle, one pixel wide at any scale
    strap_shapes = layer("#9c9c9c", fill=False, line=1)
    for fields in records["strap"]:
        box = pya.DBox(*map(float, fields))
        if box.width() < box.height():
            line = [pya.DPoint(box.center().x, box.bottom), pya.DPoint(box.center().x, box.top)]
        else:
            line = [pya.DPoint(box.left, box.center().y), pya.DPoint(box.right, box.center().y)]
        strap_shapes.insert(pya.DPath(line, 0))
    sram_fill = layer("#ececec")
    for _, box in sram_boxes:
        sram_fill.insert(box)

    # Draw the spare cells a little larger and over the units, so that each group stays visible at picture scale
    entries = UNITS + [NO_UNIT]
    if spares:
        spare_shapes = layer(SPARES[2])
        for box in spares:
            spare_shapes.insert(box.enlarged(2.0, 1.0))
    unit_shapes = [layer(colour) for _, _, colour in entries]
    counts = Counter()
    for name, box in cells.items():
        index = unit_of.get(name, len(UNITS))
        unit_shapes[index].insert(box.enlarged(1.0, 0.4))
        counts[index] += 1
    if spares:
        unit_shapes.append(spare_shapes)
        counts[len(entries)] = len(spares)
        entries.append(SPARES)

    # Legend in two columns, the keep-out last
    column = 0.53 * die.width()
    for index, (_, label, colour) in enumerate(entries):
        x = die.left + (index % 2) * column
        y = legend_y - (index // 2) * row_height
        key(unit_shapes[index], x, y)
        text(text_shapes, label, x + 1.6 * text_height, y)
        print(f"layout_picture: {colour} {label}: {counts[index]} cells")
    unit_rows = (len(entries) + 1) // 2
    y = legend_y - unit_rows * row_height
    x = key(sram_fill, die.left, y)
    sram_outline.insert(pya.DBox(die.left, y, die.left + text_height, y + text_height))
    x += text(text_shapes, "SRAM", x, y) + 2 * text_height
    x = key(keepout_shapes, x, y)
    x += text(text_shapes, "keep-out", x, y) + 2 * text_height
    text(text_shapes, f"{title}, final layout", die.left + column, y)
    middle = x + text_height / 2
    strap_shapes.insert(pya.DPath([pya.DPoint(middle, y), pya.DPoint(middle, y + text_height)], 0))
    text(text_shapes, "TopMetal1 straps", x + 1.6 * text_height, y)
    print(f"layout_picture: {len(records['strap'])} TopMetal1 straps, {len(sram_boxes)} SRAMs")
    legend_rows = unit_rows + 1

if kind == "congestion":
    # Colour each gcell by its use, under the SRAMs, which the map counts as full
    sram_fill = layer("#d8d8d8")
    for _, box in sram_boxes:
        sram_fill.insert(box)
    bins = [layer(colour) for colour in CONGESTION_COLOURS]
    for x0, y0, x1, y1, value in records["tile"]:
        value = float(value)
        index = len(bins) - 1 if value > 100.0 else min(int(value // 10), len(bins) - 2)
        bins[index].insert(pya.DBox(float(x0), float(y0), float(x1), float(y1)))

    # Scale and figures
    step = die.width() / 2 / len(bins)
    for index, shapes in enumerate(bins):
        shapes.insert(pya.DBox(die.left + index * step, legend_y, die.left + (index + 1) * step,
                               legend_y + text_height))
    for index in range(0, len(bins), 2):
        label = f"{index * 10}%" if index < len(bins) - 1 else ">100"
        text(text_shapes, label, die.left + index * step, legend_y - row_height)
    text(text_shapes, "gcell use, all layers", die.left + die.width() / 2 + text_height, legend_y)
    overflow = records["overflow"][0][0]
    layers = [f"{name} {worst}%" for name, _, _, worst in records["layer"]]
    by_layer = ", ".join(f"{name} {amount}" for name, amount, _, _ in records["layer"] if amount != "0")
    text(text_shapes, f"{title}, global route overflow {overflow}" + (f" ({by_layer})" if by_layer else ""),
         die.left, legend_y - 2 * row_height)
    text(text_shapes, "worst gcell: " + ", ".join(layers), die.left, legend_y - 3 * row_height)
    print(f"layout_picture: overflow {overflow}, worst gcell {', '.join(layers)}")
    legend_rows = 4

if kind == "paths":
    # Colour the paths from the worst slack in red to the least in yellow
    paths = {index: (float(slack), start, end) for index, slack, start, end in records["path"]}
    points = defaultdict(list)
    for index, x, y in records["point"]:
        points[index].append(pya.DPoint(float(x), float(y)))
    slacks = [slack for slack, _, _ in paths.values()]
    low, high = min(slacks), max(slacks)
    ramp = ["#d7191c", "#e4492a", "#f07c3a", "#f6a84d", "#f2cf43"]
    ramp_shapes = [layer(colour) for colour in ramp]
    end_shapes = layer("#000000", fill=False, line=2)
    for index, (slack, start, end) in paths.items():
        route = points[index]
        if len(route) < 2:
            fail(f"path {index} has {len(route)} points")
        step = 0 if high == low else min(int((slack - low) / (high - low) * len(ramp)), len(ramp) - 1)
        ramp_shapes[step].insert(pya.DPath(route, 5.0))
        for point in (route[0], route[-1]):
            end_shapes.insert(pya.DBox(point.x - 9, point.y - 9, point.x + 9, point.y + 9))

    # Name the slack of the worst path at its end
    worst = min(paths, key=lambda index: paths[index][0])
    end = points[worst][-1]
    x = end.x + text_height if end.x < die.right - 9 * text_height else end.x - 8 * text_height
    y = end.y + 0.6 * text_height if end.y < die.center().y else end.y - 1.6 * text_height
    text(ramp_shapes[0], f"{low:+.3f} ns", x, y)

    x = die.left
    for step, shapes in enumerate(ramp_shapes):
        shapes.insert(pya.DBox(x + step * 2 * text_height, legend_y, x + (step + 1) * 2 * text_height,
                               legend_y + text_height))
    x += len(ramp) * 2 * text_height + text_height
    text(text_shapes, f"slack {low:+.3f} ns (red) to {high:+.3f} ns (yellow)", x, legend_y)
    end_shapes.insert(pya.DBox(die.left + 5, legend_y - row_height + 5, die.left + 23, legend_y - row_height + 23))
    text(text_shapes, "start and end", die.left + 1.6 * text_height, legend_y - row_height)
    text(text_shapes, title, die.left + die.width() / 2, legend_y - row_height)
    text(text_shapes, f"{len(paths)} worst setup paths, slow corner, func mode, extracted parasitics",
         die.left, legend_y - 2 * row_height)
    print(f"layout_picture: {len(paths)} paths, slack {low:.3f} to {high:.3f} ns")
    legend_rows = 3

if kind == "stepping":
    # Cells in outline, spares left free in pink, the spares taken in red, the registers fed in blue, and a
    # flight line from the driver to each load of the nets on the spares taken: black from a spare, green from a
    # cell of the base layout (drawn only to the spares that it feeds)
    roles = {"cell": layer("#d4d4d4", fill=False), "spare": layer("#f4a6b4"), "taken": layer("#e8002a"),
             "fed": layer("#2563d9")}
    counts = Counter()
    for name, *fields in records["cell"]:
        box = pya.DBox(*map(float, fields[:4]))
        if not box.overlaps(frame):
            continue
        role = fields[4]
        roles[role].insert(box if role == "cell" else box.enlarged(1.5, 1.0))
        counts[role] += 1
    lines = {"new": layer("#000000", fill=False, line=2), "tapped": layer("#1f9e3a", fill=False, line=2)}
    for new, x0, y0, x1, y1, _ in records["link"]:
        lines[new].insert(pya.DPath([pya.DPoint(float(x0), float(y0)), pya.DPoint(float(x1), float(y1))], 0))
    taken, touched, fed = records["counts"][0]
    column = 0.5 * frame.width()
    entries = [(roles["taken"], f"spares taken ({taken})"), (roles["fed"], f"registers fed ({fed})"),
               (roles["spare"], "spares left free"), (roles["cell"], "other cells")]
    for index, (shapes, label) in enumerate(entries):
        x = frame.left + (index % 2) * column
        y = legend_y - (index // 2) * row_height
        key(shapes, x, y)
        text(text_shapes, label, x + 1.6 * text_height, y)
    y = legend_y - 2 * row_height
    for index, (name, label) in enumerate([("new", "net from a spare"), ("tapped", "net of the base, tapped")]):
        x = frame.left + index * column
        middle = y + text_height / 2
        lines[name].insert(pya.DPath([pya.DPoint(x, middle), pya.DPoint(x + text_height, middle)], 0))
        text(text_shapes, label, x + 1.6 * text_height, y)
    text(text_shapes, f"{title}: the {touched} nets on the spares taken, as flight lines", frame.left,
         legend_y - 3 * row_height)
    print(f"layout_picture: {taken} spares taken, {touched} nets on them, {fed} registers fed, "
          f"{sum(counts.values())} cells in the frame")
    legend_rows = 4

# Give the view the styles in reverse, since it draws its last layer on top, then save with the legend under the die
view.show_layout(layout, False)
view.clear_layers()
for index, colour, fill, line, dither in reversed(styles):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = dither if fill else 1
    properties.width = line
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = pya.DBox(frame.left - margin, legend_y - (legend_rows - 1) * row_height - margin,
                frame.right + margin, frame.top + margin)
height = int(round(width * area.height() / area.width()))
view.save_image_with_options(png_path, width, height, 0, 2, 0, area, False)
print(f"layout_picture: wrote {png_path} ({width} x {height})")

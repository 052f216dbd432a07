import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# CELL CLASSES
PARTITION_MASTER = "fra_phy"
BANK_MASTER = "fakeregfile_64x64"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_MASTER = re.compile(r"^ICG")
CLOCK_NAME = re.compile(r"^(clkbuf|clkload|(clone_\d+_)?core_clk_tap)")
TAP_NAME = re.compile(r"^core_clk_tap_\d+$")
INST_PROPERTY = 1
PIN_PROPERTY = 2
NET_PROPERTY = 3

# Drawn in this order, each style over those before it
STYLES = [
    ("column", "#eef1f6", "#eef1f6", 0),
    ("logic", "#9db3d0", "#9db3d0", 0),
    ("register", "#2f5597", "#2f5597", 0),
    ("clock", "#e8a317", "#e8a317", 0),
    ("die", None, "#1e1e1e", 1),
    ("divider_casing", "#ffffff", "#ffffff", 0),
    ("divider", "#1e1e1e", "#1e1e1e", 0),
    ("block", "#e4e4e4", "#3c3c3c", 2),
    ("bank", "#c8742a", "#6b3a0c", 1),
    ("pin", "#2a7f62", "#2a7f62", 0),
    ("tap", "#d62728", "#7a0000", 1),
    ("bank_text", "#ffffff", "#ffffff", 0),
    ("text", "#1e1e1e", "#1e1e1e", 0),
]

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

# READ
config = db.LEFDEFReaderConfiguration()
# The kit's LEF names a FOREIGN cell for every macro; without this the
# reader makes empty ghost cells instead of taking the LEF outline.
config.macro_resolution_mode = 1
config.lef_files = args.lef
config.read_lef_with_def = False
for option in ("produce_routing", "produce_via_geometry", "produce_fills",
               "produce_obstructions", "produce_blockages", "produce_lef_pins",
               "produce_labels", "produce_lef_labels",
               "produce_placement_blockages", "produce_regions"):
    setattr(config, option, False)
config.produce_special_routing = True
config.produce_pins = True
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.instance_property_name = INST_PROPERTY
config.pin_property_name = PIN_PROPERTY
config.net_property_name = NET_PROPERTY
options = db.LoadLayoutOptions()
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()
dbu = layout.dbu

outline_layer = None
pin_layers = []
special_layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.name == "OUTLINE":
        outline_layer = index
    elif info.name.endswith(".PIN"):
        pin_layers.append(index)
    elif "." not in info.name:
        special_layers.append(index)
die = top.bbox_per_layer(outline_layer) if outline_layer is not None else db.Box()
if die.empty():
    sys.exit(f"picture: no die area in {args.def_file}")
die_width = die.width() * dbu
die_height = die.height() * dbu

# Scale of the picture, so that text and marks keep their size in pixels
margin = 0.03 * die_width
pixel = (die_width + 2 * margin) / args.width

# INSTANCES
outlines = {}
missing = set()
cells = {"logic": [], "register": [], "clock": []}
partitions = []
banks = []
other_blocks = []
taps = []
for inst in top.each_inst():
    name = inst.property(INST_PROPERTY)
    if name is None:
        continue
    master = inst.cell.name
    if master not in outlines:
        outlines[master] = inst.cell.bbox_per_layer(outline_layer)
    if outlines[master].empty():
        missing.add(master)
        continue
    box = outlines[master].transformed(inst.trans)
    if master == PARTITION_MASTER:
        partitions.append((name, box))
    elif master == BANK_MASTER:
        banks.append((name, box))
    elif PHYSICAL.match(master):
        continue
    # Any other macro, taller than a few rows
    elif box.height() * dbu > 2.0:
        other_blocks.append((master, box))
    elif CLOCK_MASTER.match(master) or CLOCK_NAME.match(name):
        cells["clock"].append(box)
        if TAP_NAME.match(name):
            taps.append(box)
    elif REGISTER.match(master):
        cells["register"].append(box)
    else:
        cells["logic"].append(box)
if missing:
    sys.exit("picture: no LEF outline for " + " ".join(sorted(missing)))
if not any(cells.values()):
    sys.exit(f"picture: no standard cells placed in {args.def_file}")

# Power pins are those of the special nets.
special_nets = set()
for index in special_layers:
    for shape in top.shapes(index).each():
        net = shape.property(NET_PROPERTY)
        if net is not None:
            special_nets.add(net)
pins = []
for index in pin_layers:
    for shape in top.shapes(index).each():
        if shape.property(PIN_PROPERTY) not in special_nets:
            pins.append(shape.bbox())

# DRAWING
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("picture")
layer = {style[0]: picture.layer(number + 1, 0) for number, style in enumerate(STYLES)}
font = db.TextGenerator.default_generator()


def um(value):
    return int(round(value / dbu))


def text(string, height, x, y, anchor="center", rotate=False, style="text"):
    shapes = font.text(string, dbu, height / font.dheight())
    if rotate:
        shapes = shapes.transformed(db.Trans(db.Trans.R90))
    box = shapes.bbox()
    dx = {"center": um(x) - box.center().x, "left": um(x) - box.left, "right": um(x) - box.right}[anchor]
    dy = um(y) - box.center().y
    canvas.shapes(layer[style]).insert(shapes.moved(dx, dy))
    return box.width() * dbu


def bank_label(name):
    found = re.search(r"(\d+)", name)
    return f"bank {found.group(1)}" if found else name


# Columns of the strip, one above each partition
partitions.sort(key=lambda item: item[1].left)
if len(partitions) > 1:
    strip_bottom = max(box.top for _, box in partitions)
    edges = [die.left]
    for (_, left), (_, right) in zip(partitions, partitions[1:]):
        edges.append((left.right + right.left) // 2)
    edges.append(die.right)
    for number in range(0, len(partitions), 2):
        canvas.shapes(layer["column"]).insert(db.Box(edges[number], strip_bottom, edges[number + 1], die.top))
    dash = um(6 * pixel)
    half = um(0.8 * pixel)
    casing = um(2.5 * pixel)
    for x in edges[1:-1]:
        canvas.shapes(layer["divider_casing"]).insert(db.Box(x - casing, strip_bottom, x + casing, die.top))
        for y in range(strip_bottom, die.top, 2 * dash):
            canvas.shapes(layer["divider"]).insert(db.Box(x - half, y, x + half, min(y + dash, die.top)))

for style, boxes in cells.items():
    shapes = canvas.shapes(layer[style])
    for box in boxes:
        shapes.insert(box)

canvas.shapes(layer["die"]).insert(die)

label_height = 14 * pixel
for name, box in partitions:
    canvas.shapes(layer["block"]).insert(box)
    text(name, label_height, box.center().x * dbu, box.center().y * dbu)
for name, box in banks:
    canvas.shapes(layer["bank"]).insert(box)
    text(bank_label(name), min(label_height, 0.7 * box.width() * dbu), box.center().x * dbu,
         box.center().y * dbu, rotate=True, style="bank_text")
for master, box in other_blocks:
    canvas.shapes(layer["block"]).insert(box)
    text(master, label_height, box.center().x * dbu, box.center().y * dbu, rotate=box.height() > box.width())

# Clock taps, enlarged to a visible mark
tap_size = um(6 * pixel)
for box in taps:
    canvas.shapes(layer["tap"]).insert(db.Box(box.center(), box.center()).enlarged(tap_size // 2, tap_size // 2))

# Pins as ticks pointing into the die from their edge
tick = um(7 * pixel)
tick_width = um(1.2 * pixel)
for box in pins:
    centre = box.center()
    distances = {"left": box.left - die.left, "right": die.right - box.right,
                 "bottom": box.bottom - die.bottom, "top": die.top - box.top}
    edge = min(distances, key=distances.get)
    half = max(box.width(), box.height(), tick_width) // 2
    if edge == "top":
        mark = db.Box(centre.x - half, die.top - tick, centre.x + half, die.top)
    elif edge == "bottom":
        mark = db.Box(centre.x - half, die.bottom, centre.x + half, die.bottom + tick)
    elif edge == "left":
        mark = db.Box(die.left, centre.y - half, die.left + tick, centre.y + half)
    else:
        mark = db.Box(die.right - tick, centre.y - half, die.right, centre.y + half)
    canvas.shapes(layer["pin"]).insert(mark)

# Caption above the die and a legend below it
caption_height = 12 * pixel
gap = 0.6 * caption_height
text(f"{top.name}   {die_width:.1f} x {die_height:.1f} um", caption_height,
     die.left * dbu, die.top * dbu + gap + caption_height / 2, anchor="left")
legend = [("logic", "logic"), ("register", "registers"), ("clock", "clock tree")]
if taps:
    legend.append(("tap", "clock taps"))
legend.append(("pin", "pins"))
x = die.left * dbu
y = die.bottom * dbu - gap - caption_height / 2
swatch = caption_height
for style, label in legend:
    canvas.shapes(layer[style]).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2).to_itype(dbu))
    x += swatch + 0.4 * swatch
    x += text(label, caption_height, x, y, anchor="left") + 1.5 * swatch

# RENDER
view = lay.LayoutView()
view.set_config("drawing-workers", "1")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for number, (name, fill, frame, width) in enumerate(STYLES):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@1"
    properties.dither_pattern = 0 if fill else 1
    if fill:
        properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

extent = canvas.bbox().enlarged(um(margin), um(margin))
height = int(round(args.width * extent.height() / extent.width()))
view.save_image_with_options(args.out, args.width, height, 0, 3, 0, extent.to_dtype(dbu), False)

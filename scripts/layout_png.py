# ==========================================================================
# layout_png.py : small layout picture, cells coloured by unit
# ==========================================================================
# Run as: klayout -zz -r scripts/layout_png.py -rd shapes=FILE -rd png=FILE -rd title=TEXT

import sys

import pya

LEGEND = (
    ("u_grid_store", "u_grid_store",  0x1f77b4),
    ("u_anchor_est", "u_anchor_est",  0xff7f0e),
    ("u_soft_remap", "u_soft_remap",  0x2ca02c),
    ("u_mrc_eq",     "u_mrc_eq",      0xd62728),
    ("u_pass_seq",   "u_pass_seq",    0x9467bd),
    ("u_axi_regs",   "u_axi_regs",    0xe377c2),
    ("clock",        "clock tree",    0x17becf),
    ("added",        "added by flow", 0x7f7f7f),
    ("other",        "top level",     0xbcbd22),
)
MACRO_FRAME  = 0x404040
TEXT_COLOUR  = 0x202020
WIRE_LIGHT   = 0xdcdcdc
WIRE_DARK    = 0x303030
WIDTH_PX     = 900
MARGIN_PX    = 6
LINE_PX      = 16
LEGEND_ROWS  = 3
DENSITY_FULL = 500


def fail(message):
    print(f"FAIL layout-png: {message}")
    sys.exit(1)


# ==========================================================================
# Shapes file
# ==========================================================================

for name in ("shapes", "png", "title"):
    if name not in globals():
        fail(f"no -rd {name}")

die = None
macros = []
cells = {name: [] for name, _, _ in LEGEND}
counts = {}
density = None
sizes = {"die": 5, "macro": 6, "cell": 6, "count": 3, "density": 4}
try:
    with open(shapes) as source:
        lines = iter(source)
        for line in lines:
            fields = line.split()
            if not fields or sizes.get(fields[0]) != len(fields):
                fail(f"unknown line in {shapes}: {line.strip()}")
            if fields[0] == "die":
                die = pya.DBox(*map(float, fields[1:5]))
            elif fields[0] == "macro":
                macros.append((fields[1], pya.DBox(*map(float, fields[2:6]))))
            elif fields[0] == "cell":
                if fields[1] not in cells:
                    fail(f"no colour for category {fields[1]}")
                cells[fields[1]].append(pya.DBox(*map(float, fields[2:6])))
            elif fields[0] == "count":
                counts[fields[1]] = int(fields[2])
            else:
                bin_um, columns, rows = float(fields[1]), int(fields[2]), int(fields[3])
                density = [int(value) for _ in range(rows) for value in next(lines).split()]
                if len(density) != columns * rows:
                    fail(f"density grid in {shapes} is not {columns} by {rows}")
except OSError as error:
    fail(f"can't read shapes: {error}")
except (ValueError, StopIteration):
    fail(f"can't parse {shapes}")
if die is None or not any(cells.values()):
    fail(f"{shapes} holds no die or no cells")


# ==========================================================================
# View and layers
# ==========================================================================

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
view.set_config("text-point-mode", "false")


# Layers further down the list are drawn on top.
def add_layer(number, fill, frame, hollow=False, width=1):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return layout.layer(number, 0)


unit_layers = {}
for number, (name, _, colour) in enumerate(LEGEND, start=10):
    unit_layers[name] = add_layer(number, colour, colour)
macro_frame = add_layer(1, MACRO_FRAME, MACRO_FRAME, hollow=True, width=2)
die_frame = add_layer(2, MACRO_FRAME, MACRO_FRAME, hollow=True)

# KLayout marks the origin of every text with a dot in the layer's frame
# colour, so the label layer's frame is white.
labels = add_layer(3, TEXT_COLOUR, 0xffffff, hollow=True)


def text(string, x, y, centred=False):
    label = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    if centred:
        label.halign = pya.HAlign.HAlignCenter
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(labels).insert(label)


# ==========================================================================
# Cells and macros
# ==========================================================================

# Clock cells are drawn at three pixels or more, so the tree shows.
um_per_px = die.width() / (WIDTH_PX - 2 * MARGIN_PX)
for name, boxes in cells.items():
    shapes_of_unit = top.shapes(unit_layers[name])
    for box in boxes:
        if name == "clock":
            grow_x = max(0.0, 3 * um_per_px - box.width()) / 2
            grow_y = max(0.0, 3 * um_per_px - box.height()) / 2
            box = box.enlarged(grow_x, grow_y)
        shapes_of_unit.insert(box)

for name, box in macros:
    top.shapes(macro_frame).insert(box)
    text(name, box.center().x, box.center().y, centred=True)

top.shapes(die_frame).insert(die)


# ==========================================================================
# Routing density
# ==========================================================================

# Density is in per mille of the track length. The shade starts light grey
# at 1% so that a single long route shows, and is full at 50%.
if density is not None:
    placement = pya.DCplxTrans(bin_um, 0, False, pya.DVector(die.left, die.bottom))
    image = pya.Image(columns, rows, placement, [float(value) for value in density])
    mapping = image.data_mapping
    mapping.clear_colormap()
    mapping.add_colormap_entry(0.0, 0xffffff)
    mapping.add_colormap_entry(10 / DENSITY_FULL, WIRE_LIGHT)
    mapping.add_colormap_entry(1.0, WIRE_DARK)
    image.data_mapping = mapping
    image.min_value = 0.0
    image.max_value = DENSITY_FULL
    view.insert_image(image)


# ==========================================================================
# Legend and title
# ==========================================================================

# Text is drawn at a fixed pixel size, so the strips for the title above the
# die and the legend below it are sized in pixels.
margin_um = MARGIN_PX * um_per_px
line_um = LINE_PX * um_per_px
frame = die.enlarged(margin_um, margin_um)
frame.top += line_um
frame.bottom -= line_um * LEGEND_ROWS
height_px = round(frame.height() / um_per_px)

text(title, die.left, die.top + margin_um + line_um / 2)

per_row = -(-len(LEGEND) // LEGEND_ROWS)
column_um = die.width() / per_row
swatch_um = 10 * um_per_px
for position, (name, caption, _) in enumerate(LEGEND):
    row, column = divmod(position, per_row)
    x = die.left + column * column_um
    y = die.bottom - margin_um - (row + 0.5) * line_um
    top.shapes(unit_layers[name]).insert(pya.DBox(x, y - swatch_um / 2, x + swatch_um, y + swatch_um / 2))
    text(f"{caption} {counts.get(name, 0):,}", x + swatch_um + 4 * um_per_px, y)


# ==========================================================================
# Picture
# ==========================================================================

view.max_hier()
view.zoom_box(frame)
view.save_image(png, WIDTH_PX, height_px)
print(f"wrote {png} ({WIDTH_PX} x {height_px} px)")

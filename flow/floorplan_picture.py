# Floorplan picture of the final DEF

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MICRONS = 1000
BIN = 2.7
TICK = 3.0
WIDTH = 720

# Group pins by prefix or name, drawn in this order
PIN_GROUPS = [
    ("fill return", ("fill_",), (), "#d62728"),
    ("line request", ("req_",), (), "#9467bd"),
    ("shader input", ("shd_",), (), "#2ca02c"),
    ("index input", ("idx_",), (), "#b8a000"),
    ("AHB, hclk, hresetn", ("ahb_",), ("hclk", "hresetn"), "#e377c2"),
    ("clk, rst_n, scan", ("scan_",), ("clk", "rst_n"), "#17becf"),
]

MACRO_KINDS = {
    "fakeregfile_128x64": ("line buffer bank", "#1f5fa0"),
    "fakeregfile_64x64": ("pending queue", "#ff7f0e"),
}

DENSITY_SHADES = ["#f3f3f3", "#e8e8e8", "#dcdcdc", "#cfcfcf"]
SPARE_COLOUR = "#2b8a3e"
USED_SPARE_COLOUR = "#c2255c"
SPARE_MARK = 0.8


def fail(message):
    sys.exit(f"floorplan_picture: error: {message}")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    macro = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes.setdefault(macro, " ".join(words[1:]).rstrip(" ;"))
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes, classes


def statements(lines):
    # Join a section's entries, which may span lines, up to their semicolons
    words = []
    for line in lines:
        words.extend(line.split())
        if line.rstrip().endswith(";"):
            yield words
            words = []
    if words:
        yield words


def placement(words):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            at = words.index(keyword)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def read_def(path):
    design = None
    die = None
    sections = {}
    current = None
    with open(path) as definition:
        for line in definition:
            words = line.split()
            if not words:
                continue
            if current:
                if words[0] == "END" and words[1:2] == [current]:
                    current = None
                    if "COMPONENTS" in sections and "PINS" in sections and die:
                        break
                else:
                    sections[current].append(line)
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and int(words[3]) != MICRONS:
                fail(f"{path} has {words[3]} units a micron, and this script reads only {MICRONS}")
            elif words[0] == "DIEAREA":
                die = [(int(words[i + 1]), int(words[i + 2])) for i, word in enumerate(words) if word == "("]
            elif words[0] in ("COMPONENTS", "PINS"):
                current = words[0]
                sections[current] = []

    if not die:
        fail(f"{path} has no DIEAREA")
    for name in ("COMPONENTS", "PINS"):
        if name not in sections:
            fail(f"{path} has no {name} section")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return design, die, sections


def orient_size(size, orientation):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


# Read the kit's cell and macro sizes
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    fail("FLOW_HOME is not set, so the kit's LEF can't be found")
if len(sys.argv) not in (3, 4):
    fail("usage: floorplan_picture.py DEF PNG [SPARE_MAP]")
definition, picture = sys.argv[1:3]
if not os.path.isfile(definition):
    fail(f"{definition} does not exist")

# Read the spares that an ECO used, from its spare map
used_spares = set()
if len(sys.argv) == 4:
    with open(sys.argv[3]) as handle:
        header = handle.readline()
        while header.startswith("#"):
            header = handle.readline()
        header = header.rstrip("\n").split("\t")
        if "spare" not in header:
            fail(f"{sys.argv[3]} has no spare column")
        for line in handle:
            used_spares.add(line.rstrip("\n").split("\t")[header.index("spare")])
    if not used_spares:
        fail(f"{sys.argv[3]} lists no spare")
lef_paths = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
sizes, classes = read_lef_sizes(lef_paths)
for master in MACRO_KINDS:
    if master not in sizes:
        fail(f"no LEF in {flow_home}/platforms/asap7/lef gives the size of {master}")
print(f"floorplan_picture: {len(sizes)} cell sizes from {len(lef_paths)} LEF files")

# Read outline, components and pins
design, die, sections = read_def(definition)
outline = db.Polygon([db.Point(x, y) for x, y in die])
box = outline.bbox()
print(f"floorplan_picture: {definition}: design {design}, outline of {len(die)} corners, "
      f"{box.width() / MICRONS:.2f} x {box.height() / MICRONS:.2f} um box, L area {outline.area() / MICRONS**2:,.0f} um2")

# Sort the placed components into macros and logic cells
macros = []
spares = []
cell_area = {}
unplaced = 0
for words in statements(sections["COMPONENTS"]):
    if words[0] != "-":
        fail(f"unparsed line in COMPONENTS: {' '.join(words)[:80]}")
    name, master = words[1], words[2]
    place = placement(words)
    if place is None:
        unplaced += 1
        continue
    if master not in sizes:
        fail(f"component {name} has master {master}, which no kit LEF defines")
    x, y, orientation = place
    width, height = orient_size(sizes[master], orientation)
    rectangle = db.Box(x, y, x + round(width * MICRONS), y + round(height * MICRONS))
    if master.startswith("fakeregfile_"):
        macros.append((name, master, rectangle))
    elif name.startswith("spare_") and not master.startswith("TIE"):
        spares.append((name, rectangle))
    elif classes.get(master, "").split()[:2] not in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
        key = (int(rectangle.center().x // (BIN * MICRONS)), int(rectangle.center().y // (BIN * MICRONS)))
        cell_area[key] = cell_area.get(key, 0) + rectangle.area()
if not macros:
    fail(f"{definition} places no macro (master fakeregfile_*)")
if unplaced:
    print(f"floorplan_picture: warning: {unplaced} components without a placement are left out")
missing = used_spares - {name for name, rectangle in spares}
if missing:
    fail(f"{len(missing)} used spares are not in {definition}, first {sorted(missing)[0]}")
print(f"floorplan_picture: {len(macros)} macros, logic cells in {len(cell_area)} bins of {BIN} um, "
      f"{len(spares)} spare cells, {len(used_spares)} of them used")

# Group the signal pins by interface
pins = []
for words in statements(sections["PINS"]):
    if words[0] != "-":
        fail(f"unparsed line in PINS: {' '.join(words)[:80]}")
    name = words[1]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    if use in ("POWER", "GROUND"):
        continue
    place = placement(words)
    if place is None:
        fail(f"pin {name} has no placement")
    group = None
    for index, (label, prefixes, names, colour) in enumerate(PIN_GROUPS):
        if name in names or name.startswith(prefixes):
            group = index
            break
    if group is None:
        fail(f"pin {name} belongs to no interface group")
    pins.append((name, group, db.Point(place[0], place[1])))
if not pins:
    fail(f"{definition} has no signal pin")
counts = [sum(1 for pin in pins if pin[1] == index) for index in range(len(PIN_GROUPS))]
print("floorplan_picture: " + f"{len(pins)} signal pins: "
      + ", ".join(f"{group[0]} {count}" for group, count in zip(PIN_GROUPS, counts)))

# Set up the drawing layers
layout = db.Layout()
layout.dbu = 1 / MICRONS
top = layout.create_cell(design or "design")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
layers = []


def add_layer(fill, frame=None, width=0, dither=0):
    index = layout.layer(len(layers) + 1, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{len(layers) + 1}/0@1"
    properties.fill_color = int(fill.lstrip("#"), 16)
    properties.frame_color = int((frame or fill).lstrip("#"), 16)
    properties.dither_pattern = dither
    properties.width = width
    layers.append(properties)
    return index


def write_text(layer, text, x, y, height, rotate=False, centered=False):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, layout.dbu, height / generator.dheight())
    if rotate:
        region.transform(db.Trans(db.Trans.R90))
    bounds = region.bbox()
    anchor = bounds.center() if centered else bounds.p1
    region.move(round(x * MICRONS) - anchor.x, round(y * MICRONS) - anchor.y)
    top.shapes(layer).insert(region)


density_layers = [add_layer(shade) for shade in DENSITY_SHADES]
outline_layer = add_layer("#ffffff", "#404040", width=2, dither=1)
macro_layers = {master: add_layer(colour, "#202020", width=1) for master, (label, colour) in MACRO_KINDS.items()}
other_macro_layer = add_layer("#808080", "#202020", width=1)
pin_layers = [add_layer(colour) for label, prefixes, names, colour in PIN_GROUPS]
spare_layer = add_layer(SPARE_COLOUR)
used_spare_layer = add_layer(USED_SPARE_COLOUR)
label_layer = add_layer("#ffffff")
region_layer = add_layer("#7a7a7a")
text_layer = add_layer("#303030")

# Shade the logic cells' density, clipped to the L
area_region = db.Region(outline)
bin_size = round(BIN * MICRONS)
for (column, row), area in cell_area.items():
    tile = db.Region(db.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)) & area_region
    if tile.is_empty():
        continue
    level = min(len(DENSITY_SHADES) - 1, int(area / tile.area() * len(DENSITY_SHADES)))
    top.shapes(density_layers[level]).insert(tile)
top.shapes(outline_layer).insert(outline)

# Fill the macros and label them
for name, master, rectangle in macros:
    top.shapes(macro_layers.get(master, other_macro_layer)).insert(rectangle)
    kind = MACRO_KINDS.get(master, (master,))[0]
    number = re.search(r"\[(\d+)\\?\]", name)
    label = f"bank {number.group(1)}" if kind == "line buffer bank" and number else kind.split()[-1]
    center = rectangle.center()
    write_text(label_layer, label, center.x / MICRONS, center.y / MICRONS, 3.0, rotate=True, centered=True)

# Mark each spare cell, the used ones in their own colour
mark = round(SPARE_MARK * MICRONS / 2)
for name, rectangle in spares:
    center = rectangle.center()
    layer = used_spare_layer if name in used_spares else spare_layer
    top.shapes(layer).insert(db.Box(center.x - mark, center.y - mark, center.x + mark, center.y + mark))

# Name the channels between macros of one row
row = sorted((rectangle for name, master, rectangle in macros), key=lambda rectangle: (rectangle.bottom, rectangle.left))
for left, right in zip(row, row[1:]):
    gap = right.left - left.right
    if left.bottom == right.bottom and left.top == right.top and gap > 4 * MICRONS:
        write_text(region_layer, "channel", (left.right + gap / 2) / MICRONS, left.center().y / MICRONS, 2.6,
                   rotate=True, centered=True)

# Draw each pin as a tick pointing out of the nearest outline edge
edges = list(outline.each_edge())
tick = round(TICK * MICRONS)
half = round(0.2 * MICRONS)
for name, group, point in pins:
    edge = min(edges, key=lambda candidate: candidate.distance_abs(point))
    if edge.dx() == 0:
        outward = tick if not outline.inside(db.Point(edge.p1.x + 10, point.y)) else -tick
        rectangle = db.Box(edge.p1.x, point.y - half, edge.p1.x + outward, point.y + half)
    else:
        outward = tick if not outline.inside(db.Point(point.x, edge.p1.y + 10)) else -tick
        rectangle = db.Box(point.x - half, edge.p1.y, point.x + half, edge.p1.y + outward)
    top.shapes(pin_layers[group]).insert(rectangle)

# Write the legend into the notch
notch = db.Region(box) - area_region
if notch.is_empty():
    fail("the outline has no notch to hold the legend")
legend = notch.bbox()
x = legend.left / MICRONS + 10.0
y = legend.top / MICRONS - 10.0
size = 3.0
step = 5.6
write_text(text_layer, f"{design} floorplan, final DEF", x, y, size * 1.2)
y -= step * 1.5
entries = [(macro_layers[master], f"{label} ({sum(1 for macro in macros if macro[1] == master)})")
           for master, (label, colour) in MACRO_KINDS.items()]
entries.append((density_layers, "standard cells by density"))
entries += [(pin_layers[index], f"{label} pins ({counts[index]})") for index, (label, prefixes, names, colour) in enumerate(PIN_GROUPS)]
if spares:
    entries.append((spare_layer, f"spare cells ({len(spares) - len(used_spares)} free)"))
if used_spares:
    entries.append((used_spare_layer, f"spares used by the ECO ({len(used_spares)})"))
for layer, text in entries:
    shades = layer if isinstance(layer, list) else [layer]
    for i, shade in enumerate(shades):
        left = x + size * 1.6 * i / len(shades)
        right = x + size * 1.6 * (i + 1) / len(shades)
        top.shapes(shade).insert(db.Box(round(left * MICRONS), round(y * MICRONS), round(right * MICRONS), round((y + size) * MICRONS)))
    write_text(text_layer, text, x + size * 2.4, y, size)
    y -= step

# Name the notch
notch_center = legend.center()
write_text(region_layer, "notch (index fetch)", notch_center.x / MICRONS, legend.bottom / MICRONS + 9.0, 2.8, centered=True)

# Add a scale bar
y -= step * 0.5
top.shapes(text_layer).insert(db.Box(round(x * MICRONS), round(y * MICRONS), round((x + 20) * MICRONS), round((y + 0.8) * MICRONS)))
write_text(text_layer, "20 um", x + 23, y - 1.2, size)

# Render the picture
view.show_layout(layout, False)
view.clear_layers()
for properties in layers:
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = round(5 * MICRONS)
frame = box.enlarged(margin, margin).to_dtype(layout.dbu)
os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
view.save_image_with_options(picture, WIDTH, WIDTH, 0, 2, 0, frame, False)
print(f"floorplan_picture: wrote {picture}, {WIDTH} x {WIDTH} px, {os.path.getsize(picture):,} bytes")

# ============================================================================
# image.py: picture of the placed rqs top, cells coloured by unit
# ============================================================================
# Run as: klayout -zz -r flow/rqs/image.py -rd layout=DEF -rd out=PNG -rd lefs="LEF ..."
# With -rd congestion=RPT, the global router's overflowing cells are drawn
# over the placement, and with -rd usage=CSV the tiles of usage_map.tcl
# whose busier direction passes 60% of its tracks.

import os
import re
import tempfile

import pya

# ============================================================================
# Units and colours
# ============================================================================

# First match wins, by the leading part of the instance name
UNITS = [
    ("banks",   ("u_bank",),                                  0xd8d8d8),
    ("ring",    ("u_ring_top", "u_sensor_if", "u_reset"),     0xb030c0),
    ("sensor",  ("u_sensor",),                                0xd01010),
    ("refill",  ("u_refill_",),                               0x2060e0),
    ("push",    ("u_push",),                                  0x20a040),
    ("hit",     ("g_land", "u_hit_xbar"),                     0xf08010),
    ("ports",   ("input", "output"),                          0x000000),
    ("taps",    ("TAP_", "PHY_"),                             0xc0c0c0),
    ("repair",  ("",),                                        0x707070),
]


def unit_of(name):
    name = name.replace("\\", "")
    for unit, prefixes, _ in UNITS:
        if name.startswith(prefixes):
            return unit
    return "repair"


# ============================================================================
# Placement from the DEF
# ============================================================================

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.instance_property_name = "name"

placed = pya.Layout()
placed.read(layout, options)
top = placed.top_cell()

# The cells come without shapes, so each is drawn by its LEF size
sizes = {}
for path in lefs.split():
    macro = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro is not None:
                sizes[macro] = pya.DBox(0, 0, float(words[1]), float(words[3]))

picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("rqs")
layers = {unit: picture.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
die_layer = picture.layer(100, 0)

# Cells are drawn by their outline, and the banks and sensor by theirs
for instance in top.each_inst():
    name = instance.property("name")
    if name is None:
        continue
    size = sizes.get(instance.cell.name)
    if size is None:
        continue
    box = instance.dcplx_trans * size
    canvas.shapes(layers[unit_of(str(name))]).insert(box)

canvas.shapes(die_layer).insert(top.dbbox())

# ============================================================================
# Congestion
# ============================================================================

# Overflow of each reported routing cell, red for horizontal and blue for
# vertical, darker above one track
OVERFLOW = [("horizontal", 1, 0xff9090), ("horizontal", 2, 0xc00000),
            ("vertical", 1, 0x90b0ff), ("vertical", 2, 0x0020c0)]
overflow_layers = {(direction, level): picture.layer(200 + index, 0)
                   for index, (direction, level, _) in enumerate(OVERFLOW)}
congestion_file = globals().get("congestion")
if congestion_file:
    pattern = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+).*?"
                         r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)
    with open(congestion_file) as report:
        for match in pattern.finditer(report.read()):
            direction = match.group(1).lower()
            level = 2 if int(match.group(2)) > 1 else 1
            box = pya.DBox(*(float(match.group(index)) for index in range(3, 7)))
            canvas.shapes(overflow_layers[(direction, level)]).insert(box)

# ============================================================================
# Track usage
# ============================================================================

USAGE = [(60.0, 0xf0d000), (80.0, 0xf08000), (95.0, 0xc00000)]
usage_layers = [picture.layer(210 + index, 0) for index in range(len(USAGE))]
usage_file = globals().get("usage")
if usage_file:
    with open(usage_file) as table:
        next(table)
        for line in table:
            x0, y0, x1, y1, horizontal, vertical = (float(field) for field in line.split(","))
            busier = max(horizontal, vertical)
            bands = [index for index, (floor, _) in enumerate(USAGE) if busier >= floor]
            if bands:
                canvas.shapes(usage_layers[bands[-1]]).insert(pya.DBox(x0, y0, x1, y1))

# ============================================================================
# Rendering
# ============================================================================

scratch = tempfile.NamedTemporaryFile(suffix=".oas", delete=False)
scratch.close()
picture.write(scratch.name)

view = pya.LayoutView()
view.load_layout(scratch.name, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

def show(source, colour, filled):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = colour
    properties.fill_color = colour
    properties.dither_pattern = 0 if filled else 1
    properties.width = 0 if filled else 2
    view.insert_layer(view.end_layers(), properties)


for index, (_, _, colour) in enumerate(UNITS):
    show(f"{index + 1}/0@1", colour, True)
for index, (_, _, colour) in enumerate(OVERFLOW):
    show(f"{200 + index}/0@1", colour, True)
for index, (_, colour) in enumerate(USAGE):
    show(f"{210 + index}/0@1", colour, True)
show("100/0@1", 0x000000, False)

view.zoom_fit()
view.save_image(out, 1200, 900)
os.unlink(scratch.name)
print(f"image {out}: {canvas.shapes(layers['repair']).size()} other cells")

# =============================================================================
# picture.py : PNG of a level's final GDS
# =============================================================================

import re
import time

import pya

# Variables from the command line (-rd): gds, lefs, power_layers, png, width,
# height

start  = time.time()
width  = int(width)
height = int(height)

# =============================================================================
# Layout
# =============================================================================
# Only the cell boundaries, the die areas and the strap metals are loaded.
# The GDS holds no metal fill, because the final stage places filler cells
# only, and those are drawn apart from the logic below.
power_metals = [int(number) for number in power_layers.split()]
options = pya.LoadLayoutOptions()
options.layer_map = pya.LayerMap()
for number, metal in enumerate([100, 235] + power_metals):
    options.layer_map.map(pya.LayerInfo(metal, 0), number)
options.create_other_layers = False

layout = pya.Layout()
layout.read(gds, options)
top = layout.top_cell()
dbu = layout.dbu

# The memories are black boxes in the GDS, so their size comes from the LEF
macro_sizes = {}
for path in lefs.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) == 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            macro_sizes[name] = (float(words[1]), float(words[3]))
            name = None

# =============================================================================
# Drawing layers
# =============================================================================
boundary  = layout.find_layer(100, 0)
die_area  = layout.find_layer(235, 0)
rows      = layout.layer(1000, 0)
logic     = layout.layer(1001, 0)
macro     = layout.layer(1002, 0)
partition = layout.layer(1003, 0)
die       = layout.layer(1004, 0)
text_back = layout.layer(1005, 0)
text      = layout.layer(1006, 0)
power     = {metal: layout.layer(1100 + metal, 0) for metal in power_metals}

physical   = re.compile(r"^(TAPCELL|FILLER|DECAP)")
partitions = []

# Every library cell gets its boundary box on the rows layer (filler, taps)
# or the logic layer, so the drawing stays hierarchical. All boxes are found
# before any is inserted, because an insert makes the next bbox() walk the
# whole layout again.
boxes = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty():
        if cell.name in macro_sizes:
            size_x, size_y = macro_sizes[cell.name]
            boxes.append((cell, macro, pya.DBox(0, 0, size_x, size_y).to_itype(dbu)))
        continue
    if die_area is not None and not cell.shapes(die_area).is_empty():
        for shape in cell.shapes(die_area).each():
            boxes.append((cell, partition, shape.bbox()))
        partitions.append(cell.cell_index())
        continue
    if boundary is not None and not cell.bbox(boundary).empty():
        target = rows if physical.match(cell.name) else logic
        boxes.append((cell, target, cell.bbox(boundary)))

for cell, target, box in boxes:
    cell.shapes(target).insert(box)

die_box = top.dbbox()
if die_area is not None and not top.shapes(die_area).is_empty():
    top.shapes(die).insert(top.shapes(die_area))
    die_box = top.dbbox(die_area)

# Supply straps, picked by the net name that the DEF reader put on each shape
for cell_index in [top.cell_index()] + partitions:
    cell = layout.cell(cell_index)
    for metal, target in power.items():
        source = layout.find_layer(metal, 0)
        if source is None:
            continue
        for shape in cell.shapes(source).each():
            if shape.property(1) in ("VDD", "VSS"):
                cell.shapes(target).insert(shape)

print(f"picture: layout ready after {time.time() - start:.1f} s")

# =============================================================================
# Frame
# =============================================================================
# The stroke font has a 0.6 um advance and 0.7 um capitals at scale 1
text_pixels = max(12, min(width, height) // 24)
advance     = 0.6 / 0.7 * text_pixels
gap         = text_pixels

def text_width(string):
    return len(string) * advance

# Legend entries, wrapped into lines under the die
legend = [(macro, "SRAM"), (logic, "cells"), (rows, "filler")]
legend += [(target, f"M{metal // 10} VDD/VSS") for metal, target in power.items()]
lines = [[]]
line_width = gap
for entry in legend:
    entry_width = text_pixels + gap / 2 + text_width(entry[1]) + gap
    if lines[-1] and line_width + entry_width > width:
        lines.append([])
        line_width = gap
    lines[-1].append(entry)
    line_width += entry_width
line_pixels = 1.8 * text_pixels
band        = len(lines) * line_pixels + gap / 2

# Scale the die into what is left, with a margin, and centre it there
margin = max(8, min(width, height) // 40)
scale  = max(die_box.width() / (width - 2 * margin),
             die_box.height() / (height - 2 * margin - band))
left   = die_box.center().x - width / 2 * scale
bottom = die_box.center().y - (height + band) / 2 * scale
frame  = pya.DBox(left, bottom, left + width * scale, bottom + height * scale)

# =============================================================================
# Labels and legend
# =============================================================================
# Text is drawn as polygons of KLayout's stroke font, because Qt has no fonts
# in batch mode (klayout -zz) and crashes on the first one.
font = pya.TextGenerator.default_generator()

def text_region(string, pixels=text_pixels):
    return font.text(string, dbu, pixels * scale / 0.7)

# A label that does not fit across its box is turned upright, then made
# smaller, and left out after that
def label(box, string):
    for pixels, upright in [(text_pixels, False), (text_pixels, True),
                            (0.75 * text_pixels, False), (0.75 * text_pixels, True)]:
        region = text_region(string, pixels)
        if upright:
            region.transform(pya.Trans.R90)
        pad = int(0.35 * pixels * scale / dbu)
        back = region.bbox().enlarged(pad, pad)
        if back.width() * dbu < box.width() and back.height() * dbu < box.height():
            break
    else:
        return
    shift = box.center().to_itype(dbu) - back.center()
    top.shapes(text_back).insert(back.moved(shift))
    top.shapes(text).insert(region.moved(shift))

# Partition instances at the top, macro sizes (the end of the name) in a
# partition
for inst in top.each_inst():
    if inst.cell_index in partitions:
        label(inst.dbbox(), inst.property(1) or inst.cell.name)
    elif inst.cell.name in macro_sizes and not partitions:
        label(inst.dbbox(), inst.cell.name.split("_")[-1])

for row, entries in enumerate(lines):
    x = frame.left + gap * scale
    y = frame.bottom + (band - (row + 1) * line_pixels) * scale
    for target, string in entries:
        swatch = pya.DBox(x, y, x + text_pixels * scale, y + text_pixels * scale)
        top.shapes(target).insert(swatch.to_itype(dbu))
        x += (text_pixels + gap / 2) * scale
        top.shapes(text).insert(text_region(string).moved(pya.DVector(x, y).to_itype(dbu)))
        x += (text_width(string) + gap) * scale

# =============================================================================
# View
# =============================================================================
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()

def show(index, fill, frame_colour, pattern=0, line=1):
    node = pya.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source         = f"{info.layer}/{info.datatype}@1"
    node.fill_color     = fill
    node.frame_color    = frame_colour
    node.dither_pattern = pattern
    node.width          = line
    view.insert_layer(view.end_layers(), node)

# Later layers are drawn over earlier ones. Pattern 1 is hollow.
strap_colours = {50: 0xd0473c, 60: 0x3c9d5b, 70: 0xf2a65a, 80: 0xd9625b, 90: 0x9b77c2}
show(rows,      0xe2e2e2, 0xe2e2e2)
show(logic,     0x9fc3e6, 0x9fc3e6)
for metal, index in power.items():
    colour = strap_colours.get(metal, 0x555555)
    show(index, colour, colour)
show(macro,     0x6f7b86, 0x2f363c, 0, 2)
show(partition, 0xffffff, 0x10243e, 1, 4)
show(die,       0xffffff, 0x333333, 1, 2)
show(text_back, 0xffffff, 0x10243e, 0, 1)
show(text,      0x10243e, 0x10243e)

view.zoom_box(frame)
view.save_image_with_options(png, width, height, 0, 2, 0, frame, False)
print(f"picture: {png} in {time.time() - start:.1f} s")

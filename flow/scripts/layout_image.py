# Layout picture with a legend: cells coloured by unit, macros by type
import collections
import os
import re

import klayout.db as kdb
import klayout.lay as lay
import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["EQM_ODB"])
block = database.getChip().getBlock()
die = block.getDieArea()

# Cell classes
CLOCK = "Clock tree buffers"
REPAIR = "Repair, hold and port buffers"
OWN = f"{block.getName()} own logic"
UNNAMED = "Unnamed gates, unit not found"

group = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP"):
        continue
    elif re.match(r"(clkbuf|clkload|clk_|delaybuf)", name):
        group[inst.getId()] = CLOCK
    elif re.match(r"(hold|place|wire|load_slew|rebuffer|max_length|max_cap|split|input|output)\d|scan_out_buffer", name):
        group[inst.getId()] = REPAIR
    elif "." in name:
        group[inst.getId()] = name.split(".")[0]
    elif name.startswith("_"):
        group[inst.getId()] = UNNAMED
    else:
        group[inst.getId()] = OWN

# Unnamed gates
# Synthesis renames most gates (_21942_), so they lose their hierarchy. Each takes the
# unit of the nearest named cell in the netlist, stepping over buffers but not over
# clock, reset or other nets with more than 16 pins.
units = {key: value for key, value in group.items() if value not in (CLOCK, REPAIR, UNNAMED)}
inferred = collections.Counter()
frontier = [inst for inst in block.getInsts() if inst.getId() in units]
while frontier:
    reached = []
    for inst in frontier:
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() != "SIGNAL" or net.getITermCount() > 16:
                continue
            for neighbour_term in net.getITerms():
                neighbour = neighbour_term.getInst()
                if neighbour.getId() in group and neighbour.getId() not in units:
                    units[neighbour.getId()] = units[inst.getId()]
                    reached.append(neighbour)
    frontier = reached
for key, value in group.items():
    if value == UNNAMED and key in units:
        group[key] = units[key]
        inferred[units[key]] += 1

# Colours
UNIT_COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
                0xbcbd22, 0x17becf, 0xffd700, 0x7fffd4]
MACRO_COLOURS = [0xe8e8e8, 0xb0c4de, 0xdeb887, 0xc8e6c9, 0xe1bee7]
unit_names = sorted({value for value in group.values()} - {CLOCK, REPAIR, OWN, UNNAMED})
legend = [(unit, UNIT_COLOURS[index % len(UNIT_COLOURS)]) for index, unit in enumerate(unit_names)]
legend += [(OWN, 0x000080), (UNNAMED, 0xa0a0a0), (CLOCK, 0x000000), (REPAIR, 0xff00ff)]
legend = [(label, colour) for label, colour in legend if label in group.values()]

macro_types = collections.defaultdict(list)
for inst in macros:
    macro_types[inst.getMaster().getName()].append(inst.getName())
macro_legend = [(master, MACRO_COLOURS[index % len(MACRO_COLOURS)]) for index, master in enumerate(sorted(macro_types))]

# Picture geometry
# The legend strip sits east of the die. Its text is drawn in a fixed screen font, so the
# strip is laid out in pixels and converted to database units.
LAYOUT_PIXELS = 880
LEGEND_PIXELS = 320
LINE_PIXELS = 18
scale = LAYOUT_PIXELS / die.dx()
notes = ["Filler, decap and tap cells", "are not drawn."]
if inferred:
    notes += ["Gates that synthesis left", "unnamed take the unit of the", "nearest named cell."]
lines = 2 + len(legend) + 1 + len(macro_legend) + 1 + len(notes)
height_pixels = max(int(die.dy() * scale), (lines + 2) * LINE_PIXELS)
width_pixels = LAYOUT_PIXELS + LEGEND_PIXELS


def pixels(count):
    return int(count / scale)


layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
cell = layout.create_cell(block.getName())
view = lay.LayoutView()
view.show_layout(layout, False)


def add_layer(number, colour, frame=None, width=1):
    index = layout.layer(number, 0)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
    return index


# Layers
layer_of = {}
for number, (label, colour) in enumerate(legend, start=1):
    layer_of[label] = add_layer(number, colour)
for number, (master, colour) in enumerate(macro_legend, start=50):
    layer_of[master] = add_layer(number, colour, 0x404040)
# A text layer with a frame marks each text origin with a dot, so it gets none
text_layer = add_layer(100, 0xffffff, 0x000000, 0)
frame_layer = add_layer(101, 0xffffff, 0x000000)

# Cells
for inst in block.getInsts():
    label = group.get(inst.getId())
    if label is None:
        continue
    box = inst.getBBox()
    cell.shapes(layer_of[label]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))

# Macros
for inst in macros:
    box = inst.getBBox()
    cell.shapes(layer_of[inst.getMaster().getName()]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if "." not in inst.getName():
        name = kdb.Text(inst.getName(), kdb.Trans(kdb.Point((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)))
        name.halign = kdb.Text.HAlignCenter
        name.valign = kdb.Text.VAlignCenter
        cell.shapes(text_layer).insert(name)
corners = [(die.xMin(), die.yMin()), (die.xMin(), die.yMax()), (die.xMax(), die.yMax()), (die.xMax(), die.yMin())]
outline = [kdb.Point(x, y) for x, y in corners + corners[:1]]
cell.shapes(frame_layer).insert(kdb.Path(outline, 0))

# Legend
left = die.xMax() + pixels(24)
top = die.yMax() - pixels(LINE_PIXELS)
swatch = pixels(12)
entries = [(f"{block.getName()}, {os.path.basename(os.environ['EQM_ODB'])}", None), ("", None)]
entries += [(label, label) for label, colour in legend] + [("", None)]
for master, colour in macro_legend:
    count = len(macro_types[master])
    entries.append((f"{master} ({count})" if count > 1 else master, master))
entries += [("", None)] + [(note, None) for note in notes]
for row, (text, label) in enumerate(entries):
    y = top - pixels(row * LINE_PIXELS)
    if label is not None:
        cell.shapes(layer_of[label]).insert(kdb.Box(left, y - swatch, left + swatch, y))
    text = kdb.Text(text, kdb.Trans(kdb.Point(left + pixels(20), y - swatch // 2)))
    text.valign = kdb.Text.VAlignCenter
    cell.shapes(text_layer).insert(text)

# Image
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-lazy-rendering", "false")
box = kdb.DBox(die.xMin() * layout.dbu, (die.yMax() - pixels(height_pixels)) * layout.dbu,
               (die.xMin() + pixels(width_pixels)) * layout.dbu, die.yMax() * layout.dbu)
view.save_image_with_options(os.environ["EQM_PNG"], width_pixels, height_pixels, 0, 1, 0, box, False)

for label, colour in legend:
    count = sum(1 for value in group.values() if value == label)
    print(f"{label}: #{colour:06x}, {count} cells" + (f", {inferred[label]} of them unnamed" if inferred[label] else ""))
for master, colour in macro_legend:
    print(f"{master}: #{colour:06x}, {', '.join(macro_types[master])}")

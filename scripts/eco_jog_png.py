# Draws the top ECO's jog before and after the move as a small PNG: M2,
# M3 and M4 wires and the V2 and V3 vias in a box, from the shape lists
# of scripts/eco_wire_dump.tcl, with two nets in their own colours
import os
import sys
import klayout.db as db
import klayout.lay as lay

before_path = os.environ["BEFORE"]
after_path = os.environ["AFTER"]
picture = os.environ["PICTURE"]
box = [float(value) for value in os.environ["BOX"].split()]
marked = os.environ.get("NETS", "divider_rst net1714").split()
width = int(os.environ.get("WIDTH", "760"))

# Layer order is paint order: later layers are painted over earlier ones
kinds = [("M2", 0xd9ead3), ("M3", 0xcfd8e8), ("M4", 0xf3e0c2), ("VIA23", 0x808080), ("VIA34", 0x404040)]
mark_colours = [0xd62728, 0x1f77b4, 0x2ca02c]
cut = 0.018


def read(path):
    shapes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"eco_jog_png: {path}:{number}: not a shape line")
            shapes.append((fields[0], fields[1], db.DBox(*[float(value) for value in fields[2:]])))
    if not shapes:
        sys.exit(f"eco_jog_png: no shape in {path}")
    return shapes


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("jog")
plain = {kind: layout.layer(index, 0) for index, (kind, colour) in enumerate(kinds)}
mark = {(net, kind): layout.layer(10 + 10 * position + index, 0)
        for position, net in enumerate(marked) for index, (kind, colour) in enumerate(kinds)}
text_layer = layout.layer(101, 0)
frame_layer = layout.layer(100, 0)

span = box[2] - box[0]
gap = 0.3
found = {net: 0 for net in marked}
for panel, (path, title) in enumerate([(before_path, "route"), (after_path, "after the jog")]):
    shift = db.DTrans(db.DVector(panel * (span + gap), 0))
    for net, kind, shape in read(path):
        if kind not in plain:
            continue
        if kind.startswith("VIA"):
            centre = shape.center()
            shape = db.DBox(centre.x - cut / 2, centre.y - cut / 2, centre.x + cut / 2, centre.y + cut / 2)
        clipped = shape & db.DBox(*box)
        if clipped.empty():
            continue
        layer = mark[(net, kind)] if net in marked else plain[kind]
        found[net] = found.get(net, 0) + 1
        top.shapes(layer).insert(shift * clipped)
    top.shapes(frame_layer).insert(shift * db.DBox(*box))
    top.shapes(text_layer).insert(db.DText(title, shift * db.DTrans(db.DVector(box[0] + 0.05, box[3] + 0.05))))
missing = [net for net in marked if found[net] == 0]
if missing:
    sys.exit(f"eco_jog_png: no shape of {' '.join(missing)} in the box")
legend = "  ".join(f"{net}: {name}" for net, name in zip(marked, ["red", "blue", "green"]))
top.shapes(text_layer).insert(db.DText(f"M2 green, M3 grey-blue, M4 tan, vias dark; {legend}",
                                       db.DTrans(db.DVector(box[0], box[1] - 0.15))))

target = db.DBox(box[0] - 0.1, box[1] - 0.25, box[2] + span + gap + 0.1, box[3] + 0.25)
height = int(width * target.height() / target.width())
view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "false")


def add_layer(source, colour, hollow=False):
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)


for index, (kind, colour) in enumerate(kinds):
    add_layer(f"{index}/0", colour)
for position, net in enumerate(marked):
    for index, (kind, colour) in enumerate(kinds):
        shade = mark_colours[position] if not kind.startswith("VIA") else 0x000000
        add_layer(f"{10 + 10 * position + index}/0", shade)
add_layer("100/0", 0x000000, hollow=True)
add_layer("101/0", 0xffffff, hollow=True)
view.max_hier()
view.save_image_with_options(picture, width, height, 0, 1, 0, target, False)
print("picture:", picture, width, "x", height)

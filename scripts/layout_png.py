# Draws the boxes from scripts/layout_boxes.tcl as a small PNG, each cell coloured by its unit
import os
import klayout.db as db
import klayout.lay as lay

boxes = os.environ["BOXES"]
picture = os.environ["PICTURE"]
width = int(os.environ.get("WIDTH", "360"))

# unit colours by instance name prefix; the first match wins
units = [
    ("u_lane", 0x6d9eeb),
    ("u_mac", 0x93c47d),
    ("u_history", 0xf6b26b),
    ("u_update", 0x8e7cc3),
    ("u_coef_store", 0xc27ba0),
    ("u_output", 0x76a5af),
    ("u_save", 0xffd966),
    ("u_backup", 0xe06666),
    ("u_west", 0xf6b26b),
    ("u_east", 0x76a5af),
    ("u_regs", 0x8e7cc3),
    ("u_decoder", 0x8e7cc3),
    ("", 0xcccccc),
]
macro_colour = 0x434343

layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("picture")
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
unit_layers = [layout.layer(index, 0) for index in range(len(units))]

with open(boxes) as handle:
    for line in handle:
        fields = line.split()
        box = db.DBox(*[float(value) for value in fields[1:5]])
        if fields[0] == "die":
            cell.shapes(die_layer).insert(box)
            continue
        if fields[0] == "macro" and not fields[5].startswith("u_lane"):
            target = macro_layer
        else:
            name = fields[5]
            target = next(unit_layers[index] for index, (prefix, _) in enumerate(units) if name.startswith(prefix))
        cell.shapes(target).insert(box)

view = lay.LayoutView()
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")

def add_layer(source, colour, hollow):
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour if not hollow else 0x000000
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)

add_layer("100/0", 0xffffff, True)
for index, (_, colour) in enumerate(units):
    add_layer(f"{index}/0", colour, False)
add_layer("101/0", macro_colour, False)

view.max_hier()
view.zoom_fit()
box = cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print("picture:", picture, width, "x", height)

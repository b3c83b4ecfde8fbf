# Draws the boxes of scripts/layout_boxes.tcl as a small PNG, every cell coloured by its unit, with a legend
import os
import re
import sys
import klayout.db as db
import klayout.lay as lay

# Shared with scripts/lane_units.py, without leaving bytecode in the checkout
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lane_units import cone, nearest_unit, owner

boxes = os.environ["BOXES"]
picture = os.environ["PICTURE"]
width = int(os.environ.get("WIDTH", "680"))
units_table = os.environ["LANE_UNITS"]
lane_boxes = os.environ.get("LANE_BOXES", boxes)

# Lane units in legend order, named by their instance under ec_lane
lane_units = [
    ("u_history", "u_history: symbol history", 0xf28e2b),
    ("u_mac", "u_mac: products and trees", 0x59a14f),
    ("u_update", "u_update: LMS update", 0x4e79a7),
    ("u_coef_store", "u_coef_store: coefficient store", 0xb07aa1),
    ("u_output", "u_output: output stage", 0x76b7b2),
    ("u_ctrl", "u_ctrl: pass control", 0xedc948),
    ("u_save", "u_save: save engine", 0xff9da7),
    ("u_clocks", "u_clocks: divider", 0xe15759),
    ("ec_lane", "ec_lane: input registers", 0x9c755f),
]

# The top's own cells keep their colour by instance name prefix
top_units = [
    ("u_backup", "top: backup", 0x7f2704),
    ("u_regs", "top: configuration", 0x1f3a93),
    ("u_decoder", "top: configuration", 0x1f3a93),
    ("u_clock", "top: clocking", 0x6a3d9a),
]

neutral = [
    ("clock", "clock tree", 0x7f7f7f),
    ("buffer", "buffers from repair", 0xbab0ac),
    ("unassigned", "no unit found", 0x000000),
    ("top", "top: other logic", 0xcccccc),
    ("macro", "SRAM macro", 0x434343),
    ("tap", "tap cells", 0xdadada),
    ("fill", "fill and decap", 0xf2f2f2),
]

flop_master = re.compile(r"(SDF|DFF|ASYNC_DFF|DHL|DLL)")
buffer_master = re.compile(r"(BUF|HB\d|INV|CKINV)")
synthesis_name = re.compile(r"_\d+_")


def read_boxes(path):
    die = None
    instances = {}
    nets = []
    with open(path) as handle:
        for line in handle:
            fields = line.replace("\\", "").split()
            if fields[0] == "die":
                die = db.DBox(*[float(value) for value in fields[1:5]])
            elif fields[0] == "net":
                nets.append((fields[2], fields[3], fields[4:]))
            else:
                box = db.DBox(*[float(value) for value in fields[1:5]])
                instances[fields[5]] = (fields[0], box, fields[6], fields[7])
    return die, instances, nets


def read_units(path):
    registers = {}
    cells = {}
    pairs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "register":
                registers[fields[1]] = fields[2]
            elif fields[0] == "cell":
                cells[fields[1]] = fields[2]
            elif fields[0] == "pair":
                pairs.setdefault((fields[1], fields[2]), {})[fields[3]] = int(fields[4])
    return registers, cells, pairs


def neighbours(instances, nets):
    outputs = {name: [] for name in instances}
    inputs = {name: [] for name in instances}
    for index, (kind, driver, loads) in enumerate(nets):
        if driver in outputs:
            outputs[driver].append(index)
        for load in loads:
            inputs[load].append(index)
    return outputs, inputs


def lane_categories(instances, nets, registers, hard_cells, pairs):
    outputs, inputs = neighbours(instances, nets)
    category = {}
    sources = {}
    logic = set()
    missing = []
    for name, (kind, box, master, orient) in instances.items():
        if kind in ("fill", "tap"):
            category[name] = kind
            continue
        unit = hard_cells.get(name)
        if flop_master.match(master):
            unit = registers.get(name.removesuffix("_reg"))
            if unit is None:
                missing.append(name)
        if unit is not None:
            sources[name] = unit
            category[name] = "macro" if kind == "macro" else unit
            continue
        connected = outputs[name] + inputs[name]
        if kind == "macro":
            category[name] = "macro"
        elif connected and all(nets[index][0] == "CLOCK" for index in connected):
            category[name] = "clock"
        elif buffer_master.match(master) and not synthesis_name.fullmatch(name):
            category[name] = "buffer"
        elif flop_master.match(master):
            category[name] = "unassigned"
        else:
            logic.add(name)

    # A table from other RTL than the netlist's would colour by chance
    flops = len(missing) + sum(1 for name in sources if flop_master.match(instances[name][2]))
    print(f"layout_png: {flops - len(missing)} of {flops} lane flops found in {units_table}")
    if len(missing) > 0.01 * flops:
        sys.exit(f"layout_png: {len(missing)} lane flops have no unit, for example {' '.join(missing[:5])}")

    # Buffers from repair are looked through, so that they add no distance
    transparent = {name for name, value in category.items() if value == "buffer"}
    load_memo = {}
    driver_memo = {}

    def logical_loads(index):
        if index not in load_memo:
            load_memo[index] = []
            found = []
            for load in nets[index][2]:
                if load in transparent:
                    for following in outputs[load]:
                        found += logical_loads(following)
                else:
                    found.append(load)
            load_memo[index] = found
        return load_memo[index]

    def logical_driver(index):
        if index not in driver_memo:
            driver = nets[index][1]
            seen = set()
            while driver in transparent and inputs[driver] and driver not in seen:
                seen.add(driver)
                driver = nets[inputs[driver][0]][1]
            driver_memo[index] = driver
        return driver_memo[index]

    def forward(cell):
        for index in outputs[cell]:
            if nets[index][0] != "CLOCK":
                for load in logical_loads(index):
                    if load in logic:
                        yield load

    def backward(cell):
        for index in inputs[cell]:
            if nets[index][0] != "CLOCK":
                driver = logical_driver(index)
                if driver in logic:
                    yield driver

    fan_in = cone(sources, forward)
    fan_out = cone(sources, backward)

    # Logic between two units' registers goes to the unit that holds such
    # logic in the RTL. Where the RTL has no such pair, the nearest
    # registers win, then the unit with more of them, then the fan-out side.
    order = sorted(set(sources.values()))
    method = {"pair": 0, "nearest": 0}
    for name in logic:
        decided = owner(pairs, nearest_unit(fan_in.get(name), order), nearest_unit(fan_out.get(name), order))
        if decided is not None:
            category[name] = decided
            method["pair"] += 1
            continue
        sides = [side[name] for side in (fan_out, fan_in) if name in side]
        if not sides:
            category[name] = "unassigned"
            continue
        nearest = min(distance for distance, _ in sides)
        count = {}
        for distance, found in sides:
            if distance == nearest:
                for unit, members in found.items():
                    count[unit] = count.get(unit, 0) + len(members)
        preferred = sides[0][1] if sides[0][0] == nearest else {}
        category[name] = max(count, key=lambda unit: (count[unit], unit in preferred, -order.index(unit)))
        method["nearest"] += 1
    print(f"layout_png: {len(logic)} logic cells, {method['pair']} by unit pair, {method['nearest']} by nearest registers")
    return category


def top_category(name, kind, master, connected_types):
    if kind in ("fill", "tap", "macro"):
        return kind
    for prefix, _, _ in top_units:
        if name.startswith(prefix):
            return prefix
    if connected_types and all(value == "CLOCK" for value in connected_types):
        return "clock"
    if buffer_master.match(master) and not synthesis_name.fullmatch(name):
        return "buffer"
    return "top"


# Lane units
registers, hard_cells, pairs = read_units(units_table)
lane_die, lane_instances, lane_nets = read_boxes(lane_boxes)
lane_category = lane_categories(lane_instances, lane_nets, registers, hard_cells, pairs)

cells = [name for name, value in lane_instances.items() if value[0] == "cell"]
print(f"layout_png: {len(cells)} lane cells, fill and taps not counted")
for key, label, _ in lane_units + neutral:
    count = sum(1 for name in cells if lane_category[name] == key)
    if count or key == "unassigned":
        print(f"  {key:<14} {count:6d}  {100.0 * count / len(cells):5.1f}%")

# Top instances, without the top's own fill and taps
die = lane_die
top_instances = {}
top_key = {}
if lane_boxes != boxes:
    die, top_instances, top_nets = read_boxes(boxes)
    connected = {name: [] for name in top_instances}
    for kind, driver, loads in top_nets:
        for member in [driver] + loads:
            if member in connected:
                connected[member].append(kind)
    for name, (kind, box, master, orient) in top_instances.items():
        if kind not in ("fill", "tap"):
            top_key[name] = top_category(name, kind, master, connected[name])

# Scale, with room for the legend right of the die. The view draws text
# in a bitmap font of fixed pixel size, so the legend is laid out in pixels.
longest = max(len(label) for _, label, _ in lane_units + top_units + neutral)
die_pixels = width - 8 * longest - 48
if die_pixels < 160:
    sys.exit(f"layout_png: WIDTH {width} leaves {die_pixels} pixels for the die beside the legend")
scale = die_pixels / die.width()
height = int(die.height() * scale) + 12
pixel = 1.0 / scale

# The lane is drawn cell by cell. In the top its cells are under a pixel,
# so it is drawn as squares of two pixels, each coloured by the unit with
# the most cell area there, or as fill where cells cover under a fifth.
lane_shapes = []
if not top_instances:
    lane_shapes = [(lane_category[name], box) for name, (kind, box, master, orient) in lane_instances.items()]
else:
    pitch = 2 * pixel
    squares = {}
    for name, (kind, box, master, orient) in lane_instances.items():
        if kind == "macro":
            lane_shapes.append(("macro", box))
        elif kind == "cell":
            centre = box.center()
            square = squares.setdefault((int(centre.x // pitch), int(centre.y // pitch)), {})
            square[lane_category[name]] = square.get(lane_category[name], 0) + box.area()
    for (column, row), area in squares.items():
        key = max(area, key=area.get) if sum(area.values()) >= 0.2 * pitch * pitch else "fill"
        lane_shapes.append((key, db.DBox(column * pitch, row * pitch, (column + 1) * pitch, (row + 1) * pitch)))

# Legend entries in use, one layer each
used = {key for key, _ in lane_shapes} | set(top_key.values())
layer_of = {}
legend = []
for key, label, colour in lane_units + top_units + neutral:
    if key not in used:
        continue
    labels = [existing for existing, _ in legend]
    if label not in labels:
        legend.append((label, colour))
        labels.append(label)
    layer_of[key] = labels.index(label)

layout = db.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("picture")
layers = [layout.layer(index, 0) for index in range(len(legend))]
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)

lane_cell = layout.create_cell("lane")
for key, box in lane_shapes:
    lane_cell.shapes(layers[layer_of[key]]).insert(box)

orientations = {"R0": db.DTrans.R0, "R90": db.DTrans.R90, "R180": db.DTrans.R180, "R270": db.DTrans.R270,
                "MX": db.DTrans.M0, "MY": db.DTrans.M90, "MXR90": db.DTrans.M45, "MYR90": db.DTrans.M135}
if not top_instances:
    top_cell.insert(db.DCellInstArray(lane_cell.cell_index(), db.DTrans()))
for name, (kind, box, master, orient) in top_instances.items():
    if kind == "macro" and master == "ec_lane":
        rotation = db.DTrans(orientations[orient])
        turned = rotation * lane_die
        placement = db.DTrans(db.DVector(box.left - turned.left, box.bottom - turned.bottom)) * rotation
        top_cell.insert(db.DCellInstArray(lane_cell.cell_index(), placement))
        top_cell.shapes(outline_layer).insert(box)
    elif name in top_key:
        top_cell.shapes(layers[layer_of[top_key[name]]]).insert(box)
top_cell.shapes(outline_layer).insert(die)

# Legend
left = die.right + 12 * pixel
for position, (label, colour) in enumerate(legend):
    bottom = die.top - (position + 1) * 17 * pixel
    top_cell.shapes(layers[position]).insert(db.DBox(left, bottom, left + 11 * pixel, bottom + 11 * pixel))
    top_cell.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(left + 17 * pixel, bottom + pixel))))
target = db.DBox(die.left - 6 * pixel, die.bottom - 6 * pixel, die.left + (width - 6) * pixel, die.top + 6 * pixel)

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


def add_layer(source, colour, frame, hollow=False):
    node = lay.LayerProperties()
    node.source = source
    node.fill_color = colour
    node.frame_color = frame
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)


# Later layers are painted over earlier ones, so fill goes first
for index, (label, colour) in reversed(list(enumerate(legend))):
    add_layer(f"{index}/0", colour, colour)
add_layer("100/0", 0x000000, 0x000000, hollow=True)

# Text takes the view's text colour, and a white frame hides its origin marks
add_layer("101/0", 0xffffff, 0xffffff, hollow=True)

view.max_hier()
view.save_image_with_options(picture, width, height, 0, 1, 0, target, False)
print("picture:", picture, width, "x", height)

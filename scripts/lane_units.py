# Units of the lane's registers and logic, from the hierarchical netlist of scripts/lane_units.tcl
import json
import sys


def cone(sources, step, cap=16):
    # Level by level from every source register, keeping for each cell the
    # registers at its smallest distance, at most cap of each unit
    reached = {}
    frontier = {cell: {unit: {cell}} for cell, unit in sources.items()}
    distance = 0
    while frontier:
        distance += 1
        following = {}
        for cell, found in frontier.items():
            for neighbour in step(cell):
                if neighbour in reached:
                    continue
                merged = following.setdefault(neighbour, {})
                for unit, members in found.items():
                    bucket = merged.setdefault(unit, set())
                    for member in members:
                        if len(bucket) >= cap:
                            break
                        bucket.add(member)
        for cell, found in following.items():
            reached[cell] = (distance, found)
        frontier = following
    return reached


def nearest_unit(found, order):
    if found is None:
        return "-"
    return max(found[1], key=lambda unit: (len(found[1][unit]), -order.index(unit)))


def owner(pairs, fan_in_unit, fan_out_unit):
    # The unit whose logic lies between these two units' registers in the RTL
    weights = pairs.get((fan_in_unit, fan_out_unit))
    if not weights:
        return None
    return max(weights, key=weights.get)


def main(design_json, table_path):
    design = json.load(open(design_json))
    modules = design["modules"]
    top = next(name for name, module in modules.items() if module.get("attributes", {}).get("top"))

    # Every wire bit at every level is an alias of one flat net
    parent = {}

    def find(bit):
        while parent.setdefault(bit, bit) != bit:
            parent[bit] = parent[parent[bit]]
            bit = parent[bit]
        return bit

    names = []
    cells = []

    def walk(module_name, path):
        module = modules[module_name]
        unit = path.split(".")[0] if path else top
        for wire, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                name = f"{path}.{wire}" if path else wire
                if net.get("upto"):
                    index = width - 1 - index
                if width > 1:
                    name += f"[{offset + index}]"
                names.append((name, (path, bit)))

        for cell_name, cell in module["cells"].items():
            cell_path = f"{path}.{cell_name}" if path else cell_name
            kind = cell["type"]
            definition = modules.get(kind, {})
            if definition and not definition.get("attributes", {}).get("blackbox"):
                for port, bits in cell["connections"].items():
                    for outer, inner in zip(bits, definition["ports"][port]["bits"]):
                        if not isinstance(outer, str):
                            parent[find((cell_path, inner))] = find((path, outer))
                walk(kind, cell_path)
                continue
            if definition:
                directions = {port: value["direction"] for port, value in definition["ports"].items()}
            else:
                directions = cell["port_directions"]
            clocked = bool(definition) or "dff" in kind or "dlatch" in kind
            inputs = []
            outputs = []
            for port, bits in cell["connections"].items():
                if clocked and "clk" in port.lower():
                    continue
                side = outputs if directions[port] == "output" else inputs
                side += [(path, bit) for bit in bits if not isinstance(bit, str)]
            cells.append((cell_path, unit, clocked, bool(definition), inputs, outputs))

    walk(top, "")

    # Nets, registers and logic
    driver = {}
    loads = {}
    sources = {}
    for index, (cell_path, unit, clocked, hard, inputs, outputs) in enumerate(cells):
        if clocked:
            sources[index] = unit
        for bit in outputs:
            driver[find(bit)] = index
        for bit in inputs:
            loads.setdefault(find(bit), []).append(index)
    net_unit = {}
    for index in sources:
        for bit in cells[index][5]:
            net_unit[find(bit)] = sources[index]

    def forward(index):
        for bit in cells[index][5]:
            for load in loads.get(find(bit), []):
                if load not in sources:
                    yield load

    def backward(index):
        for bit in cells[index][4]:
            source = driver.get(find(bit))
            if source is not None and source not in sources:
                yield source

    # Owner of the logic between each pair of units, weighted by bits
    fan_in = cone(sources, forward)
    fan_out = cone(sources, backward)
    order = sorted(set(sources.values()))
    pairs = {}
    for index, (cell_path, unit, clocked, hard, inputs, outputs) in enumerate(cells):
        if clocked:
            continue
        key = (nearest_unit(fan_in.get(index), order), nearest_unit(fan_out.get(index), order))
        weights = pairs.setdefault(key, {})
        weights[unit] = weights.get(unit, 0) + len(inputs) + len(outputs)

    with open(table_path, "w") as table:
        table.write("# units of the ec_lane registers and logic, written by scripts/lane_units.py\n")
        count = 0
        for name, bit in names:
            unit = net_unit.get(find(bit))
            if unit is not None:
                table.write(f"register {name} {unit}\n")
                count += 1
        for cell_path, unit, clocked, hard, inputs, outputs in cells:
            if hard:
                table.write(f"cell {cell_path} {unit}\n")
        for (fan_in_unit, fan_out_unit), weights in sorted(pairs.items()):
            for unit, weight in sorted(weights.items()):
                table.write(f"pair {fan_in_unit} {fan_out_unit} {unit} {weight}\n")
    print(f"lane_units: {len(net_unit)} register bits under {count} names, {len(pairs)} unit pairs")


if __name__ == "__main__":
    main(*sys.argv[1:3])

#!/usr/bin/env python3
# ==============================================================================
# abstract_antenna.py   Antenna areas and pin check of the block abstract
# ==============================================================================

import argparse
import heapq
import re
import sys

TOLERANCE = 1e-4

# DEF orientation: placed point from a cell point, cell width and height
ORIENTATIONS = {
    "N":  lambda x, y, w, h: (x, y),
    "S":  lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W":  lambda x, y, w, h: (h - y, x),
    "E":  lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x),
    "FE": lambda x, y, w, h: (h - y, w - x),
}


def read_cells(paths):
    cells, shapes, sizes = {}, {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            pins = {}
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2), re.M)
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", macro.group(2), re.S | re.M):
                body = pin.group(2)
                gates = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.eE+-]+)", body)]
                diffusions = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.eE+-]+)", body)]
                # A pin that lists several layers gives the area seen once all of them are built
                pins[pin.group(1)] = (max(gates, default=0.0), max(diffusions, default=0.0))
                shapes[(macro.group(1), pin.group(1))] = lef_shapes(body)
            cells[macro.group(1)] = pins
    return cells, shapes, sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    masters = {unescape(match.group(1)): match.group(2)
               for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)}
    places = {unescape(match.group(1)): (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
              for match in re.finditer(r"^\s*-\s+(\S+)\s+\S+[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+"
                                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section, re.M)}

    vias = {}
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.S | re.M)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1) if section else "", re.S | re.M):
        layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", match.group(2))
        vias[match.group(1)] = [layers.group(1), layers.group(2)] if layers else \
            re.findall(r"\+\s+RECT\s+(\S+)", match.group(2))

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);\s*$", section, re.S | re.M):
        body = match.group(3)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
        shapes = []
        for port in re.split(r"\+\s+PORT", body)[1:]:
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if place.group(3) != "N":
                sys.exit(f"FAIL pin {match.group(1)} has orientation {place.group(3)}, which is not handled")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.append((layer, round((x + int(x1)) / units, 3), round((y + int(y1)) / units, 3),
                               round((x + int(x2)) / units, 3), round((y + int(y2)) / units, 3)))
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)),
            "direction": direction.group(1) if direction else "",
            "shapes": sorted(shapes),
        }

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M).group(1)
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.S | re.M):
        body = match.group(2)
        head = body.split("+", 1)[0]
        terminals = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                     if instance != "PIN"]
        layers = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", body)
        statements = [[units] + statement.split() for statement in re.split(r"\+\s+ROUTED|\bNEW\b", body)[1:]]
        nets[unescape(match.group(1))] = (terminals, layers, statements)
    return pins, masters, nets, places, vias


def read_vias(path, routing):
    """Lower and upper routing layer of each via of the technology LEF."""
    with open(path) as handle:
        text = handle.read()
    vias = {}
    for match in re.finditer(r"^VIA\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M | re.I):
        layers = [layer for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M) if layer in routing]
        vias[match.group(1)] = layers
    return vias


# ------------------------------------------------------------------------------
# Layer at which each cell joins a pin
# ------------------------------------------------------------------------------

def wiring(statements, routing, vias):
    """Graph of a net's wiring: nodes are (layer, x, y), edges carry the layer index."""
    edges = {}

    def join(first, second, level):
        edges.setdefault(first, []).append((second, level))
        edges.setdefault(second, []).append((first, level))

    segments = []
    for units, layer, *words in statements:
        if layer not in routing:
            continue
        points, last, index = [], None, 0
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0]) / units
                y = last[1] if values[1] == "*" else int(values[1]) / units
                last = (x, y)
                points.append(last)
                index = close + 1
            elif word == "RECT":
                index = words.index(")", index) + 1
            elif word == "VIRTUAL":
                # The wire goes on from a point that it does not touch
                segments.append((layer, points))
                values = words[index + 2:index + 4]
                last = (last[0] if values[0] == "*" else int(values[0]) / units,
                        last[1] if values[1] == "*" else int(values[1]) / units)
                points = []
                index = words.index(")", index) + 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 2
            elif word == "TAPER":
                index += 1
            else:
                pair = [level for level in dict.fromkeys(vias.get(word, [])) if level in routing]
                if last is not None and len(pair) == 2:
                    low, high = sorted(pair, key=routing.index)
                    join((low, *last), (high, *last), routing.index(high))
                    segments.append((layer, [last]))
                    if layer != low:
                        segments.append((low, [last]))
                    if layer != high:
                        segments.append((high, [last]))
                index += 1
        segments.append((layer, points))

    # Every node that lies on a wire joins it
    nodes = {}
    for layer, points in segments:
        nodes.setdefault(layer, set()).update(points)
    for layer, points in segments:
        for start, end in zip(points, points[1:]):
            low_x, high_x = sorted((start[0], end[0]))
            low_y, high_y = sorted((start[1], end[1]))
            on = sorted(point for point in nodes[layer]
                        if low_x - TOLERANCE <= point[0] <= high_x + TOLERANCE
                        and low_y - TOLERANCE <= point[1] <= high_y + TOLERANCE)
            for first, second in zip(on, on[1:]):
                join((layer, *first), (layer, *second), routing.index(layer))
        for point in points:
            edges.setdefault((layer, *point), [])
    return edges


def inside(node, rectangles):
    layer, x, y = node
    return any(layer == shape[0] and shape[1] - TOLERANCE <= x <= shape[3] + TOLERANCE
               and shape[2] - TOLERANCE <= y <= shape[4] + TOLERANCE for shape in rectangles)


def placed_shapes(shapes, size, place):
    x0, y0, orientation = place
    width, height = size
    placed = []
    for layer, *corners in shapes:
        a = ORIENTATIONS[orientation](corners[0], corners[1], width, height)
        b = ORIENTATIONS[orientation](corners[2], corners[3], width, height)
        placed.append((layer, x0 + min(a[0], b[0]), y0 + min(a[1], b[1]),
                       x0 + max(a[0], b[0]), y0 + max(a[1], b[1])))
    return placed


def join_levels(edges, start):
    """Lowest top layer index of any path from the start nodes to each node."""
    best = {node: level for node, level in start}
    queue = [(level, node) for node, level in start]
    heapq.heapify(queue)
    while queue:
        level, node = heapq.heappop(queue)
        if level > best.get(node, level):
            continue
        for neighbour, edge in edges.get(node, []):
            reached = max(level, edge)
            if reached < best.get(neighbour, float("inf")):
                best[neighbour] = reached
                heapq.heappush(queue, (reached, neighbour))
    return best


def read_layers(path):
    with open(path) as handle:
        text = handle.read()
    return [match.group(1) for match in re.finditer(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M)]


def split_abstract(text):
    head, _, rest = text.partition("\n  PIN ")
    blocks = re.split(r"\n(?=  PIN |  OBS\b|END )", "  PIN " + rest)
    return head + "\n", blocks


def lef_shapes(block):
    shapes = []
    layer = None
    for line in block.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 3:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *(round(float(value), 3) for value in words[1:5])))
    return sorted(shapes)


def stated(block, keyword):
    found = re.search(rf"^\s*{keyword}\s+([\d.eE+-]+)\s+LAYER\s+(\S+)\s*;", block, re.M)
    return (float(found.group(1)), found.group(2)) if found else None


def main():
    parser = argparse.ArgumentParser(description="Antenna areas on the pins of a block abstract")
    parser.add_argument("abstract")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--free-layer", action="append", default=[])
    arguments = parser.parse_args()

    cells, cell_shapes, sizes = read_cells(arguments.lef)
    routing = read_layers(arguments.tech)
    pins, masters, nets, places, def_vias = read_def(arguments.def_file)
    vias = {**read_vias(arguments.tech, routing), **def_vias}
    untraced = []
    with open(arguments.abstract) as handle:
        head, blocks = split_abstract(handle.read())

    faults = []
    written = []
    counts = {"pins": 0, "supply": 0, "gate": 0, "diffusion": 0, "diode": 0, "open": []}
    seen = set()

    for block in blocks:
        found = re.match(r"  PIN (\S+)\n", block)
        if not found:
            if any(f"LAYER {layer} ;" in block for layer in arguments.free_layer):
                faults.append(f"the abstract has shapes on {', '.join(arguments.free_layer)}")
            written.append(block)
            continue
        name = found.group(1)
        seen.add(name)
        counts["pins"] += 1
        pin = pins.get(name)
        if pin is None:
            faults.append(f"{name}: no such pin in the DEF")
            written.append(block)
            continue

        # Pin shapes against the DEF
        if lef_shapes(block) != pin["shapes"]:
            faults.append(f"{name}: shapes differ from the DEF")
        if any(shape[0] in arguments.free_layer for shape in pin["shapes"]):
            faults.append(f"{name}: pin on {', '.join(arguments.free_layer)}")

        if re.search(r"USE\s+(POWER|GROUND)", block):
            counts["supply"] += 1
            written.append(block)
            continue

        # Areas of the cells on the pin's net
        terminals, layers, statements = nets.get(pin["net"], ([], [], []))
        if not terminals:
            counts["open"].append(name)
            written.append(block)
            continue

        # A cell joins the pin once the highest layer on the wiring between
        # them is built. Where the wiring can't be traced, the highest layer of
        # the whole net stands in.
        used = [layer for layer in layers if layer in routing] + [shape[0] for shape in pin["shapes"]]
        highest = routing.index(max(used, key=routing.index))
        edges = wiring(statements, routing, vias)
        start = [(node, routing.index(node[0])) for node in edges if inside(node, pin["shapes"])]
        levels = join_levels(edges, start)

        gate = diffusion = 0.0
        gate_level = diffusion_level = routing.index(pin["shapes"][0][0])
        diodes = 0
        for instance, terminal in terminals:
            master = masters.get(instance)
            if master not in cells or terminal not in cells[master]:
                faults.append(f"{name}: {instance}/{terminal} of {master} not in the cell LEFs")
                continue
            gate_area, diffusion_area = cells[master][terminal]
            gate += gate_area
            diffusion += diffusion_area
            if diffusion_area and not gate_area and "antenna" in master:
                diodes += 1

            access = []
            if instance in places and master in sizes:
                access = placed_shapes(cell_shapes[(master, terminal)], sizes[master], places[instance])
            reached = [level for node, level in levels.items() if inside(node, access)]
            level = min(reached) if reached else highest
            if not reached:
                untraced.append(f"{name}:{instance}")
            if gate_area:
                gate_level = max(gate_level, level)
            if diffusion_area:
                diffusion_level = max(diffusion_level, level)

        for keyword, value, level in (("ANTENNAGATEAREA", gate, gate_level),
                                      ("ANTENNADIFFAREA", diffusion, diffusion_level)):
            earlier = stated(block, keyword)
            if earlier and (abs(earlier[0] - value) > TOLERANCE or earlier[1] != routing[level]):
                faults.append(f"{name}: the abstract gives {keyword} {earlier[0]:.4f} on {earlier[1]}, "
                              f"the cells {value:.4f} on {routing[level]}")

        lines = [line for line in block.split("\n")
                 if not re.match(r"\s*(ANTENNAGATEAREA|ANTENNADIFFAREA|ANTENNAMODEL)\b", line)]
        at = next(index for index, line in enumerate(lines) if line.strip() == "PORT")
        added = []
        if diffusion:
            added.append(f"    ANTENNADIFFAREA {diffusion:.6f} LAYER {routing[diffusion_level]} ;")
            counts["diffusion"] += 1
        if gate:
            added += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.6f} LAYER {routing[gate_level]} ;"]
            counts["gate"] += 1
        # The oxide model must come ahead of the maximum ratios that the abstract writer gives
        ratios = [index for index, line in enumerate(lines[:at]) if re.match(r"\s*ANTENNAMAX", line)]
        at = ratios[0] if ratios else at
        counts["diode"] += diodes
        written.append("\n".join(lines[:at] + added + lines[at:]))

    missing = sorted(set(pins) - seen)
    if missing:
        faults.append(f"{len(missing)} DEF pins missing from the abstract, first {missing[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"pins {counts['pins']} (DEF {len(pins)}), supply {counts['supply']}, "
          f"gate area {counts['gate']}, diffusion area {counts['diffusion']} "
          f"({counts['diode']} from diodes), reaching no cell {len(counts['open'])}")
    if counts["open"]:
        print("reaching no cell: " + " ".join(counts["open"]))
    if untraced:
        print(f"cells placed on the net's highest layer, wiring not traced: {len(untraced)}, first {untraced[0]}")
    if faults:
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(head + "\n".join(written))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# abstract_antenna.py   Antenna areas and pin check of the block abstract
# ==============================================================================

import argparse
import re
import sys

TOLERANCE = 1e-4


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", macro.group(2), re.S | re.M):
                body = pin.group(2)
                gates = [float(value) for value in re.findall(r"ANTENNAGATEAREA\s+([\d.eE+-]+)", body)]
                diffusions = [float(value) for value in re.findall(r"ANTENNADIFFAREA\s+([\d.eE+-]+)", body)]
                # A pin that lists several layers gives the area seen once all of them are built
                pins[pin.group(1)] = (max(gates, default=0.0), max(diffusions, default=0.0))
            cells[macro.group(1)] = pins
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    masters = {unescape(match.group(1)): match.group(2)
               for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)}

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
        nets[unescape(match.group(1))] = (terminals, layers)
    return pins, masters, nets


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

    cells = read_cells(arguments.lef)
    routing = read_layers(arguments.tech)
    pins, masters, nets = read_def(arguments.def_file)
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
        terminals, layers = nets.get(pin["net"], ([], []))
        gate = diffusion = 0.0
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
        if not terminals:
            counts["open"].append(name)
            written.append(block)
            continue

        # The gates join the pin once the highest layer of the net's wiring is built
        used = [layer for layer in layers if layer in routing] + [shape[0] for shape in pin["shapes"]]
        layer = max(used, key=routing.index)

        for keyword, value in (("ANTENNAGATEAREA", gate), ("ANTENNADIFFAREA", diffusion)):
            earlier = stated(block, keyword)
            if earlier and (abs(earlier[0] - value) > TOLERANCE or earlier[1] != layer):
                faults.append(f"{name}: the abstract gives {keyword} {earlier[0]:.4f} on {earlier[1]}, "
                              f"the cells {value:.4f} on {layer}")

        lines = [line for line in block.split("\n")
                 if not re.match(r"\s*(ANTENNAGATEAREA|ANTENNADIFFAREA|ANTENNAMODEL)\b", line)]
        at = next(index for index, line in enumerate(lines) if line.strip() == "PORT")
        added = []
        if diffusion:
            added.append(f"    ANTENNADIFFAREA {diffusion:.6f} LAYER {layer} ;")
            counts["diffusion"] += 1
        if gate:
            added += ["    ANTENNAMODEL OXIDE1 ;", f"    ANTENNAGATEAREA {gate:.6f} LAYER {layer} ;"]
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
    if faults:
        return 1

    with open(arguments.output, "w") as handle:
        handle.write(head + "\n".join(written))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# pin_table.py   Pin and supply-strap tables from the block's DEF
# ==============================================================================

import argparse
import hashlib
import re
import sys
import textwrap

# Pins closer than this along one edge share a row of the table
GROUP_GAP = 50.0
TOLERANCE = 1e-6
BLOCKS = ("pins", "supply")


def fail(message):
    sys.exit(f"FAIL {message}")


def number(value, digits=2):
    return f"{value:,.{digits}f}"


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def read_def(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = data.decode("ascii", errors="replace")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS DISTANCE MICRONS statement")
    scale = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        fail(f"{path}: no DIEAREA statement")
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) != 2:
        fail(f"{path}: DIEAREA is not a rectangle of two corners")
    (die_x0, die_y0), (die_x1, die_y1) = corners

    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no PINS section closed by END PINS")
    stated = int(section.group(1))

    pins = []
    entries = re.split(r"^\s*-\s+", section.group(2), flags=re.M)
    if entries[0].strip():
        fail(f"{path}: text before the first pin: {entries[0].strip()[:60]}")
    for entry in entries[1:]:
        pins.append(read_pin(path, entry, scale))
    if len(pins) != stated:
        fail(f"{path}: PINS states {stated} pins, {len(pins)} were read")

    digest = hashlib.sha256(data).hexdigest()
    return {"die": (die_x0, die_y0, die_x1, die_y1), "pins": pins, "sha256": digest}


def read_pin(path, entry, scale):
    head = re.match(r"(\S+)\s+\+\s+NET\s+(\S+)", entry)
    if not head or not entry.rstrip().endswith(";"):
        fail(f"{path}: cannot read pin entry '{entry.strip()[:60]}'")
    name = head.group(1).replace("\\", "")
    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
    use = re.search(r"\+\s+USE\s+(\w+)", entry)

    shapes = []
    ports = re.split(r"\+\s+PORT\b", entry)
    if len(ports) == 1:
        ports = ["", entry]
    for port in ports[1:]:
        place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
        if not place:
            fail(f"{path}: pin {name} has a port without a placement")
        if place.group(3) != "N":
            fail(f"{path}: pin {name} has orientation {place.group(3)}, which is not handled")
        x, y = int(place.group(1)), int(place.group(2))
        rectangles = re.findall(
            r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        if not rectangles:
            fail(f"{path}: pin {name} has a port without a layer shape")
        for layer, x0, y0, x1, y1 in rectangles:
            shapes.append((layer, (x + int(x0)) / scale, (y + int(y0)) / scale,
                           (x + int(x1)) / scale, (y + int(y1)) / scale))

    return {
        "name": name,
        "direction": direction.group(1) if direction else "",
        "use": use.group(1) if use else "SIGNAL",
        "shapes": shapes,
    }


# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

def edge_of(pin, die):
    if len(pin["shapes"]) != 1:
        fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes, one expected")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    die_x0, die_y0, die_x1, die_y1 = die
    sides = []
    if abs(x0 - die_x0) < TOLERANCE:
        sides.append(("West", (y0 + y1) / 2))
    if abs(x1 - die_x1) < TOLERANCE:
        sides.append(("East", (y0 + y1) / 2))
    if abs(y0 - die_y0) < TOLERANCE:
        sides.append(("South", (x0 + x1) / 2))
    if abs(y1 - die_y1) < TOLERANCE:
        sides.append(("North", (x0 + x1) / 2))
    if len(sides) != 1:
        fail(f"signal pin {pin['name']} does not touch exactly one edge of the die")
    side, position = sides[0]
    return side, position, layer, (round(x1 - x0, 3), round(y1 - y0, 3))


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def order_text(names):
    runs = []
    for name in names:
        base, index = split_name(name)
        last = runs[-1] if runs else None
        if (last and index is not None and last["base"] == base
                and last["last"] is not None and abs(index - last["last"]) == 1
                and (last["step"] is None or index - last["last"] == last["step"])):
            last["step"] = index - last["last"]
            last["last"] = index
            continue
        runs.append({"base": base, "first": index, "last": index, "step": None})
    parts = []
    for run in runs:
        if run["first"] is None:
            parts.append(f"``{run['base']}``")
        elif run["first"] == run["last"]:
            parts.append(f"``{run['base']}[{run['first']}]``")
        else:
            parts.append(f"``{run['base']}[{run['first']}]`` to ``[{run['last']}]``")
    return ", ".join(parts)


def pitch_text(positions):
    steps = [round(b - a, 3) for a, b in zip(positions, positions[1:])]
    if not steps:
        return "single"
    low, high = min(steps), max(steps)
    if high - low < 0.005:
        return number(low)
    return f"{number(low)} to {number(high)}"


def pin_groups(layout):
    edges = {}
    shapes = {}
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, position, layer, size = edge_of(pin, layout["die"])
        edges.setdefault(side, []).append((position, pin["name"], layer))
        shapes.setdefault((side, layer), set()).add(size)
    if not edges:
        fail("the DEF has no signal pins")

    rows = []
    for side in ("West", "North", "East", "South"):
        ordered = sorted(edges.get(side, []))
        group = []
        for item in ordered:
            if group and item[0] - group[-1][0] >= GROUP_GAP:
                rows.append((side, group))
                group = []
            group.append(item)
        if group:
            rows.append((side, group))
    return rows, shapes, sum(len(items) for items in edges.values())


# ------------------------------------------------------------------------------
# Supply straps
# ------------------------------------------------------------------------------

def supply_rows(layout):
    rows = []
    for pin in layout["pins"]:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            fail(f"supply pin {pin['name']} lies on {len(layers)} layers, one expected")
        widths = {round(shape[3] - shape[1], 3) for shape in pin["shapes"]}
        spans = {(round(shape[2], 3), round(shape[4], 3)) for shape in pin["shapes"]}
        if len(widths) != 1 or len(spans) != 1:
            fail(f"supply pin {pin['name']} has straps of different widths or lengths")
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        bottom, top = spans.pop()
        rows.append({
            "name": pin["name"], "use": pin["use"].lower(), "layer": layers.pop(),
            "count": len(centres), "width": widths.pop(), "first": centres[0],
            "last": centres[-1], "pitch": pitch_text(centres), "bottom": bottom, "top": top,
        })
    if not rows:
        fail("the DEF has no supply pins")
    return sorted(rows, key=lambda row: row["name"])


# ------------------------------------------------------------------------------
# Text
# ------------------------------------------------------------------------------

def paragraph(text):
    return textwrap.fill(text, width=78, break_on_hyphens=False)


def source_line(path, layout, what):
    return paragraph(f"The {what} below {'is' if what == 'table' else 'are'} generated by "
                     f"``scripts/pin_table.py`` from ``{path}`` (SHA-256 {layout['sha256'][:8]}...).")


def pins_block(path, layout):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    rows, shapes, count = pin_groups(layout)
    lines = [source_line(path, layout, "outline and pin table"), ""]
    lines.append(paragraph(f"The die is {number(die_x1 - die_x0)} x {number(die_y1 - die_y0)} um. "
                 f"Its {count} signal pins are listed below in groups of pins less than "
                 f"{GROUP_GAP:.0f} um apart, each group from its south or west end. Positions "
                 f"are pin centres along the edge (y on the west and east edges, x on the north "
                 f"and south edges), measured from the south-west corner of the die."))
    lines.append("")
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 9 9 17 13 6 46",
        "",
        "   * - Edge",
        "     - Layer",
        "     - Span (um)",
        "     - Pitch (um)",
        "     - Pins",
        "     - Order from the south or west end",
    ]
    for side, group in rows:
        positions = [item[0] for item in group]
        layers = sorted({item[2] for item in group})
        lines += [
            f"   * - {side}",
            f"     - {', '.join(layers)}",
            f"     - {number(positions[0])} to {number(positions[-1])}" if len(group) > 1
            else f"     - {number(positions[0])}",
            f"     - {pitch_text(positions)}",
            f"     - {len(group)}",
            textwrap.fill(order_text([item[1] for item in group]), width=78, break_on_hyphens=False,
                          initial_indent="     - ", subsequent_indent="       "),
        ]
    lines.append("")
    sides = {}
    for (side, layer), found in shapes.items():
        if len(found) != 1:
            fail(f"pins of the {side.lower()} edge on {layer} have {len(found)} shapes")
        sides.setdefault((layer, found.pop()), []).append(side.lower())
    sizes = []
    for (layer, (width, height)), names in sorted(sides.items()):
        names = [side for side in ("west", "north", "east", "south") if side in names]
        where = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        plural = "edge" if len(names) == 1 else "edges"
        sizes.append(f"{width:.2f} x {height:.2f} um on {layer} at the {where} {plural}")
    lines.append(paragraph("Every signal pin is one rectangle that touches the die edge, "
                           + " and ".join(sizes) + "."))
    return lines


def supply_block(path, layout):
    rows = supply_rows(layout)
    lines = [source_line(path, layout, "table"), ""]
    lines += [
        "=======  ======  =========  ======  ==========  ===================  ==========  ===================",
        "Pin      Use     Layer      Straps  Width (um)  Centres, x (um)      Pitch (um)  Extent, y (um)",
        "=======  ======  =========  ======  ==========  ===================  ==========  ===================",
    ]
    for row in rows:
        centres = f"{number(row['first'])} to {number(row['last'])}"
        extent = f"{number(row['bottom'])} to {number(row['top'])}"
        lines.append(f"{row['name']:<7}  {row['use']:<6}  {row['layer']:<9}  {row['count']:<6}  "
                     f"{row['width']:<10.2f}  {centres:<19}  {row['pitch']:<10}  {extent}")
    lines.append(lines[2])
    return lines


# Each table replaces the text between ".. begin pin_table.py NAME" and
# ".. end pin_table.py NAME", so the document keeps its own prose around it.
def replace_blocks(doc_path, blocks):
    try:
        with open(doc_path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {doc_path}: {error.strerror}")
    for name, lines in blocks.items():
        pattern = re.compile(rf"(^\.\. begin pin_table\.py {name}\n)(.*?)(^\.\. end pin_table\.py {name}\n)",
                             re.S | re.M)
        if len(pattern.findall(text)) != 1:
            fail(f"{doc_path}: expected one block marked '.. begin pin_table.py {name}'")
        body = "\n" + "\n".join(lines) + "\n\n"
        text = pattern.sub(lambda match: match.group(1) + body + match.group(3), text)
    with open(doc_path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Pin and supply-strap tables from a DEF")
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("--doc", help="document whose marked blocks are replaced")
    parser.add_argument("--source", help="path to name in the text, default the DEF's")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    source = args.source or args.def_file
    blocks = {"pins": pins_block(source, layout), "supply": supply_block(source, layout)}

    if args.doc:
        replace_blocks(args.doc, blocks)
        print(f"PASS {args.doc}: {', '.join(BLOCKS)} tables written from {args.def_file}")
    else:
        for name in BLOCKS:
            print(f".. {name}")
            print("\n".join(blocks[name]))
            print()


if __name__ == "__main__":
    main()

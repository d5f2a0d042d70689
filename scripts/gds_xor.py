#!/usr/bin/env python3
# ==============================================================================
# gds_xor.py   XOR of two layouts below Metal1
# ==============================================================================

import argparse
import glob
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")


# ------------------------------------------------------------------------------
# Layer table
# ------------------------------------------------------------------------------

class Layer:
    def __init__(self, name, layer, datatype):
        self.name = name
        self.base, _, self.purpose = name.partition(".")
        self.layer = layer
        self.datatype = datatype

    def __str__(self):
        return "%-22s %-7s" % (self.name, "%d/%d" % (self.layer, self.datatype))


def read_layer_table(path):
    table = []
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = (entry.findtext("source") or "").split("@")[0]
        if "." not in name or "/" not in source:
            continue
        layer, datatype = source.split("/")
        table.append(Layer(name, int(layer), int(datatype)))
    return table


def below_metal1(table):
    """Front-end layers of the kit's layer table, by stack position."""
    # The table opens with the base process, front end first, and Metal1 is its
    # first interconnect layer. Every layer named ahead of Metal1 lies under it,
    # whichever purposes the table lists for that layer further down.
    stack = [entry.base for entry in table]
    if "Metal1" not in stack:
        return []
    front_end = set(stack[:stack.index("Metal1")])
    return [entry for entry in table
            if entry.base in front_end and entry.purpose not in ("text", "label", "boundary")]


# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None or top not in layout.top_cells():
        raise SystemExit("FAIL %s has no top cell %s" % (path, top_name))
    return layout, top


def drawn_layers(layout, cells):
    """(layer, datatype) pairs that hold shapes below any of the given cells."""
    found = set()
    for index in layout.layer_indexes():
        if any(not cell.bbox(index).empty() for cell in cells):
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


def kit_cell_layers(library_root, cell_names):
    """Layers that the kit's own layouts of the block's cells draw."""
    found = set()
    for path in sorted(glob.glob(os.path.join(library_root, "*", "gds", "*.gds"))):
        stem = os.path.splitext(os.path.basename(path))[0]
        if stem != "sg13g2_stdcell" and stem not in cell_names:
            continue
        layout = db.Layout()
        layout.read(path)
        cells = [cell for cell in layout.each_cell() if cell.name in cell_names]
        found |= drawn_layers(layout, cells)
    return found


# ------------------------------------------------------------------------------
# Tiled XOR
# ------------------------------------------------------------------------------

class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def xor_layers(layout_a, top_a, layout_b, top_b, layers, threads, tile):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_a.dbu
    processor.tile_size(tile, tile)

    results = []
    for number, entry in enumerate(layers):
        index_a = layout_a.layer(entry.layer, entry.datatype)
        index_b = layout_b.layer(entry.layer, entry.datatype)
        processor.input("a%d" % number, layout_a, top_a.cell_index(), index_a)
        processor.input("b%d" % number, layout_b, top_b.cell_index(), index_b)

        difference, area_a, area_b = db.Region(), Sum(), Sum()
        processor.output("x%d" % number, difference)
        processor.output("area_a%d" % number, area_a)
        processor.output("area_b%d" % number, area_b)
        processor.queue(
            "var a = a{0} & _tile; var b = b{0} & _tile; "
            "_output(area_a{0}, a.area); _output(area_b{0}, b.area); "
            "_output(x{0}, a ^ b)".format(number))
        results.append((entry, difference, area_a, area_b))

    processor.execute("XOR below Metal1")
    return [(entry, difference.merged(), area_a.total, area_b.total)
            for entry, difference, area_a, area_b in results]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files on every layer below Metal1")
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--top", default="sccd")
    parser.add_argument("--layer-table", default=os.path.join(KIT, "libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--libraries", default=os.path.join(KIT, "libs.ref"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=125.0, help="tile edge, um")
    parser.add_argument("--show", type=int, default=5, help="coordinates listed per layer")
    args = parser.parse_args()
    start = time.time()

    # Layers below Metal1
    table = read_layer_table(args.layer_table)
    below = below_metal1(table)
    print("layer table  %s, %d entries, %d below Metal1" % (args.layer_table, len(table), len(below)))
    if not below:
        print("FAIL the layer table gives no layer below Metal1")
        return 1

    # Both layouts
    layout_a, top_a = read_layout(args.gds_a, args.top)
    layout_b, top_b = read_layout(args.gds_b, args.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        print("FAIL database units differ: %g and %g um" % (layout_a.dbu, layout_b.dbu))
        return 1
    drawn_a = drawn_layers(layout_a, [top_a])
    drawn_b = drawn_layers(layout_b, [top_b])

    # Layers to compare
    # A layer that the kit's layouts of the block's cells draw must be in the
    # block too. Were it missing from both files, its XOR would pass unseen.
    cell_names = {cell.name for cell in layout_a.each_cell()} | {cell.name for cell in layout_b.each_cell()}
    expected = kit_cell_layers(args.libraries, cell_names)
    compared = [entry for entry in below
                if (entry.layer, entry.datatype) in drawn_a | drawn_b | expected]

    known = {(entry.layer, entry.datatype) for entry in table}
    unmapped = sorted((drawn_a | drawn_b) - known)
    skipped = sorted((drawn_a | drawn_b) - {(entry.layer, entry.datatype) for entry in compared} - set(unmapped))
    names = {(entry.layer, entry.datatype): entry.name for entry in table}

    print("compared     %d layers" % len(compared))
    for entry in compared:
        print("  %s" % entry)
    print("not compared %s" % ", ".join("%s %d/%d" % (names[key], *key) for key in skipped))
    print("not in table %d%s" % (len(unmapped), "".join(" %d/%d" % key for key in unmapped)))

    missing = [entry for entry in compared
               if (entry.layer, entry.datatype) not in drawn_a | drawn_b]
    if not compared or missing:
        for entry in missing:
            print("FAIL %s is in neither layout" % entry)
        if not compared:
            print("FAIL no layer below Metal1 to compare")
        return 1

    # XOR
    extent = (top_a.bbox() + top_b.bbox()).to_dtype(layout_a.dbu)
    results = xor_layers(layout_a, top_a, layout_b, top_b, compared,
                         args.threads, args.tile)

    square = layout_a.dbu ** 2
    differing = []
    print("%-30s %14s %14s %10s" % ("layer", "area A um2", "area B um2", "XOR shapes"))
    for entry, difference, area_a, area_b in results:
        print("%s %14.3f %14.3f %10d" % (entry, area_a * square, area_b * square, difference.count()))
        if not difference.is_empty():
            differing.append((entry, difference))

    elapsed = time.time() - start
    if not differing:
        print("PASS %d layers below Metal1 identical over %.2f x %.2f um (%.3f mm2), %.0f s"
              % (len(compared), extent.width(), extent.height(),
                 extent.width() * extent.height() * 1e-6, elapsed))
        return 0

    # Differences
    overall = db.Box()
    for entry, difference in differing:
        overall += difference.bbox()
        boxes = sorted((polygon.bbox() for polygon in difference.each()), key=lambda box: (box.left, box.bottom))
        print("DIFF %s %d shapes, %.3f um2, at %s" % (
            entry, difference.count(), difference.area() * square,
            " ".join("(%.2f, %.2f)" % (box.center().x * layout_a.dbu, box.center().y * layout_a.dbu)
                     for box in boxes[:args.show])))
    overall = overall.to_dtype(layout_a.dbu)
    print("EXTENT %.3f %.3f %.3f %.3f" % (overall.left, overall.bottom, overall.right, overall.top))
    print("FAIL %d of %d layers below Metal1 differ, %.0f s" % (len(differing), len(compared), elapsed))
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# spare_coverage.py   Reach and area of the spare-cell groups
# ==============================================================================

import argparse
import math
import re
import sys


def read_lef(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z]+)(?:\s+([A-Z]+))?", body)
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "",
                "subclass": (kind.group(2) or "") if kind else "",
            }
    return masters


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    rows = []
    for match in re.finditer(
        r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
        text, re.M):
        x, y = int(match.group(2)), int(match.group(3))
        count_x, count_y = int(match.group(4)), int(match.group(5))
        step_x, step_y = int(match.group(6)), int(match.group(7))
        rows.append((match.group(1), x / units, y / units,
                     (x + count_x * step_x) / units, (y + max(count_y, 1) * step_y) / units))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section, re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          match.group(3))
        if place:
            components.append((match.group(1).replace("\\", ""), match.group(2),
                               int(place.group(1)) / units, int(place.group(2)) / units, place.group(3)))
    return rows, components


# A spare is in use when its output drives a net that something reads, or,
# for a flop, which is always on a chain, when its data pin is off its tie
def used_spares(path, components):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M).group(1)
    master_of = {name: master for name, master, *_ in components}
    used = set()
    for match in re.finditer(r"^\s*-\s+\S+((?:\s+\(\s*\S+\s+\S+\s*\))*)", section, re.M):
        pins = [(name.replace("\\", ""), pin) for name, pin in
                re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1))]
        for name, pin in pins:
            if not name.startswith("spare_"):
                continue
            if pin in ("X", "Y") and len(pins) > 1:
                used.add(name)
            if pin == "D" and not any("tie" in master_of.get(other, "") for other, _ in pins):
                used.add(name)
    return used


def main():
    parser = argparse.ArgumentParser(description="Spare-cell reach and area of a placed DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, default=150.0)
    parser.add_argument("--raster", type=float, default=10.0)
    parser.add_argument("--share", type=float, default=2.0, help="least spare area, percent of cell area")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--free", action="store_true", help="count only the spares that no change uses")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    rows, components = read_def(args.def_file)
    if not rows or not components:
        print("FAIL no rows or no placed components in", args.def_file)
        return 1

    core_x0 = min(row[1] for row in rows)
    core_y0 = min(row[2] for row in rows)
    core_x1 = max(row[3] for row in rows)
    core_y1 = max(row[4] for row in rows)

    used = used_spares(args.def_file, components) if args.free else set()

    # Groups and areas
    pattern = re.compile(re.escape(args.prefix) + r"(\d+)_")
    groups = {}
    logic_groups = set()
    cell_area = 0.0
    spare_area = 0.0
    for name, master_name, x, y, orient in components:
        master = masters.get(master_name)
        if master is None:
            print("FAIL no LEF for", master_name)
            return 1
        if master["class"] != "CORE" or master["subclass"] in ("SPACER", "WELLTAP", "ANTENNACELL"):
            continue
        area = master["width"] * master["height"]
        cell_area += area
        found = pattern.match(name)
        if not found or name in used:
            continue
        if master["subclass"] not in ("TIEHIGH", "TIELOW") and "tie" not in master_name:
            spare_area += area
            logic_groups.add(found.group(1))
        box = groups.setdefault(found.group(1), [x, y, x + master["width"], y + master["height"]])
        box[0] = min(box[0], x)
        box[1] = min(box[1], y)
        box[2] = max(box[2], x + master["width"])
        box[3] = max(box[3], y + master["height"])
    # A group whose logic spares are all in use reaches nothing
    groups = {group: box for group, box in groups.items() if group in logic_groups}
    if not groups:
        print("FAIL no spare groups named", args.prefix + "N_*")
        return 1
    centres = [((b[0] + b[2]) / 2.0, (b[1] + b[3]) / 2.0) for b in groups.values()]

    # Reach on the raster, macros included
    farthest = 0.0
    farthest_point = (core_x0, core_y0)
    uncovered = 0
    points = 0
    steps_x = int(math.floor((core_x1 - core_x0) / args.raster))
    steps_y = int(math.floor((core_y1 - core_y0) / args.raster))
    for i in range(steps_x + 1):
        x = core_x0 + i * args.raster
        for j in range(steps_y + 1):
            y = core_y0 + j * args.raster
            nearest = min(math.hypot(cx - x, cy - y) for cx, cy in centres)
            points += 1
            if nearest > args.reach:
                uncovered += 1
            if nearest > farthest:
                farthest = nearest
                farthest_point = (x, y)

    share = 100.0 * spare_area / cell_area
    if args.free:
        print(f"{'spares in use':<24} {len(used):>10d}")
    print(f"{'groups':<24} {len(groups):>10d}")
    print(f"{'spare area':<24} {spare_area:>10.1f} um2")
    print(f"{'cell area':<24} {cell_area:>10.1f} um2")
    print(f"{'spare share':<24} {share:>10.2f} %   (least {args.share:.2f} %)")
    print(f"{'raster points':<24} {points:>10d}   ({args.raster:.0f} um)")
    print(f"{'farthest point':<24} {farthest:>10.1f} um at ({farthest_point[0]:.0f}, {farthest_point[1]:.0f})"
          f"   (most {args.reach:.0f} um)")
    print(f"{'points out of reach':<24} {uncovered:>10d}")

    failed = uncovered > 0 or share < args.share
    print("FAIL" if failed else "PASS", "spare coverage")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

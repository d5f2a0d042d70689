#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py   Count netlist cells per unit
# ==============================================================================
"""Count the cells of a flat gate netlist by the unit that holds them.

A cell belongs to the instance named by the first part of its hierarchical
name (u_inner.alpha_q[3] is in u_inner); cells without a path are glue at the
top. Logic cells leave out buffers and tie cells, and include registers.

    unit_cells.py [--depth N] [--rst] NETLIST
"""

import argparse
import collections
import re

BUFFER = re.compile(r"sg13g2_buf_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
REGISTER = re.compile(r"sg13g2_(s?df|dl)\w*$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$\[\]\.]+)\s*\(", re.M)


def unit_of(name, depth):
    name = name.lstrip("\\")
    parts = name.split(".")
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[: min(depth, len(parts) - 1)])


def count(text, depth):
    units = collections.defaultdict(collections.Counter)
    for cell, name in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        tally = units[unit_of(name, depth)]
        if MACRO.match(cell):
            tally["macros"] += 1
        elif BUFFER.match(cell):
            tally["buffers"] += 1
        elif TIE.match(cell):
            tally["ties"] += 1
        else:
            tally["logic"] += 1
            if REGISTER.match(cell):
                tally["registers"] += 1
    return units


def table(units, rst):
    columns = ["logic", "registers", "buffers", "ties", "macros"]
    rows = [[unit] + [str(units[unit][column]) for column in columns] for unit in sorted(units)]
    total = collections.Counter()
    for tally in units.values():
        total.update(tally)
    rows.append(["total"] + [str(total[column]) for column in columns])
    header = ["unit"] + columns
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    if rst:
        rule = "  ".join("=" * width for width in widths)
        lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
        lines += ["  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(row, widths)))
                  for row in rows]
        lines.append(rule)
    else:
        lines = ["  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(row, widths)))
                 for row in [header] + rows]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path that name a unit")
    parser.add_argument("--rst", action="store_true", help="write a reStructuredText table")
    arguments = parser.parse_args()
    with open(arguments.netlist) as netlist:
        print(table(count(netlist.read(), arguments.depth), arguments.rst))


if __name__ == "__main__":
    main()

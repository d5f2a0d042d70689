#!/usr/bin/env python3
# ==============================================================================
# eco_gates.py   Spare cells used by each metal-only change
# ==============================================================================

"""Compares the base netlist with the changed one, instance by instance.

Every instance must stand in both with the same cell. An instance whose pins
changed is a spare if its name starts with spare_, and it is counted for the
change whose nets (eco_a_*, eco_b_*) it now reaches. Other changed instances
are existing cells whose pins moved to new nets. The check fails on an added,
removed or resized instance, on a changed spare that reaches no change's net
or two of them, and on a change above its limit.
"""

import argparse
import sys

from netlist import OUTPUT_PINS, Netlist


def read(path):
    with open(path) as handle:
        return Netlist(handle.read())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--limit", type=int, default=30)
    parser.add_argument("--changes", default="a,b")
    args = parser.parse_args()

    base = {inst.name: inst for inst in read(args.base).instances}
    changed = {inst.name: inst for inst in read(args.changed).instances}
    changes = args.changes.split(",")
    failures = []

    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    resized = sorted(name for name in set(base) & set(changed) if base[name].cell != changed[name].cell)
    for label, names in (("added", added), ("removed", removed), ("resized", resized)):
        print(f"FIGURE eco_cells_{label} {len(names)}")
        for name in names[:10]:
            failures.append(f"{label} instance {name}")

    # A used spare flop's output net takes its register's name, so nets are
    # matched by the instance pin that drives them
    renamed = {}
    for name in set(base) & set(changed):
        for pin, nets in base[name].pins.items():
            if pin in OUTPUT_PINS and pin in changed[name].pins:
                for old, new in zip(nets, changed[name].pins[pin]):
                    renamed[old] = new

    def mapped(inst):
        return {pin: [renamed.get(net, net) for net in nets] for pin, nets in inst.pins.items()}

    used = {change: [] for change in changes}
    moved = []
    spares = {}
    for name in sorted(set(base) & set(changed)):
        if mapped(base[name]) == changed[name].pins:
            continue
        nets = {net for nets in changed[name].pins.values() for net in nets}
        owners = {change for change in changes if any(net.startswith(f"eco_{change}_") for net in nets)}
        if not name.startswith("spare_"):
            moved.append((name, sorted(owners)))
            continue
        spares[name] = (nets, owners)

    # A spare that reaches no change's named net, such as a flop between
    # existing nets, belongs to the change of the used spares that it meets
    instances_on = {}
    for name, (nets, _) in spares.items():
        for net in nets:
            instances_on.setdefault(net, set()).add(name)
    settled = False
    while not settled:
        settled = True
        for name, (nets, owners) in spares.items():
            if owners:
                continue
            met = set()
            for net in nets:
                for other in instances_on[net] - {name}:
                    met |= spares[other][1]
            if met:
                owners |= met
                settled = False

    for name, (nets, owners) in spares.items():
        if len(owners) != 1:
            failures.append(f"spare {name} reaches the nets of {sorted(owners) or 'no change'}")
            continue
        used[next(iter(owners))].append((name, changed[name].cell))
    for change in changes:
        used[change].sort()

    for change in changes:
        cells = used[change]
        flops = sum(1 for _, cell in cells if cell.startswith("sg13g2_sdf"))
        print(f"FIGURE eco_gates_change_{change} {len(cells)}")
        print(f"change {change}: {len(cells)} spare cells, {flops} of them flip-flops, limit {args.limit}")
        for name, cell in cells:
            print(f"  {name:<16} {cell}")
        if not cells:
            failures.append(f"change {change} uses no spare cell")
        if len(cells) > args.limit:
            failures.append(f"change {change} uses {len(cells)} spare cells, over {args.limit}")

    # Existing cells belong to the change whose spares or nets they now reach
    owner = {}
    for change, cells in used.items():
        for name, _ in cells:
            for pin, nets in changed[name].pins.items():
                if pin in ("Q", "Q_N", "X", "Y"):
                    for net in nets:
                        owner[net] = change
    print(f"existing cells with rewired pins: {len(moved)}")
    for name, owners in moved:
        old = {net for nets in mapped(base[name]).values() for net in nets}
        new = {net for nets in changed[name].pins.values() for net in nets} - old
        owners = sorted(set(owners) | {owner[net] for net in new if net in owner})
        print(f"  {name:<40} {','.join(owners) or '-'}")
        if len(owners) != 1:
            failures.append(f"existing cell {name} reaches the nets of {owners or 'no change'}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {sum(len(cells) for cells in used.values())} spare cells over {len(changes)} changes, "
          f"none added, removed or resized")
    return 0


if __name__ == "__main__":
    sys.exit(main())

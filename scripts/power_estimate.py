#!/usr/bin/env python3
# ==============================================================================
# power_estimate.py   Savings of the low-power measures from a breakdown
# ==============================================================================

import argparse
import collections
import fnmatch
import json
import sys

import power_breakdown as breakdown

# Registers of a measure: unit, name patterns, group of the breakdown
MEASURES = [
    dict(key="inner", title="Unit gates on u_inner outside the window buffers",
         unit="u_inner", patterns=["u_inner.*"], group="registers, ungated clock",
         open="inner", per_tap=True),
    dict(key="outer", title="Unit gates on u_outer outside the window buffers",
         unit="u_outer", patterns=["u_outer.*"], group="registers, ungated clock",
         open="outer", per_tap=True),
    dict(key="fstore", title="Gates on the frame store's pin and capture registers",
         unit="u_fstore",
         patterns=["u_fstore.data_q*", "u_fstore.address_q*", "u_fstore.request_pair_q*",
                   "u_fstore.request_symbol_q*", "u_fstore.fs_*.read_data*"],
         group="registers, ungated clock", open="fstore", per_tap=True),
    dict(key="settings", title="Gates on control's settings, request and result registers",
         unit="u_ctrl",
         patterns=["u_ctrl.decode_f1*", "u_ctrl.decode_f2*", "u_ctrl.interleaver_f*", "u_ctrl.max_m1*",
                   "u_ctrl.control_*", "u_ctrl.early_stop*", "u_ctrl.read_data*", "u_ctrl.result_*"],
         group="registers, ungated clock", open="settings", per_tap=False, gates=4),
    dict(key="spares", title="Gates on the spare flip-flops, enable tied off",
         unit="spare cells", patterns=["spare_*"], group="registers, ungated clock",
         open="never", per_tap=True, taken=False),
]

# Write data of each window buffer, isolated per group of entries
ISOLATION = [
    dict(key="inner_isolation", title="Inner window buffer write data isolated in 4 groups",
         unit="u_inner", group="inner window buffer registers", groups=4, entries=16),
    dict(key="outer_isolation", title="Outer window buffer write data isolated in 4 groups",
         unit="u_outer", group="outer window buffer registers", groups=4, entries=16),
]


def fail(message):
    print(f"FAIL power_estimate: {message}")
    sys.exit(1)


class Layout:
    def __init__(self, path, clocks):
        self.dump = breakdown.Dump(path)
        (self.tree, self.gates, self.sinks, self.parent,
         self.stray) = breakdown.clock_network(self.dump, clocks)
        self.unit = breakdown.attribute(self.dump, breakdown.UNITS, self.tree, self.gates)
        self.clocks = clocks
        self.below = collections.defaultdict(int)
        for sink in self.sinks:
            node = self.parent.get(sink)
            while node is not None:
                self.below[node] += 1
                node = self.parent.get(node)

    def group(self, name):
        return breakdown.group_of(name, self.dump, self.unit, self.tree, self.gates, self.sinks,
                                  self.parent, self.clocks)

    def tap(self, sink):
        """Nearest trunk cell above a sink, named by the trunk builder."""
        path = []
        node = self.parent.get(sink)
        while node is not None:
            if node.startswith("clock_buffer_"):
                return node, path
            path.append(node)
            node = self.parent.get(node)
        return None, path

    def power(self, name):
        return sum(self.dump.power[name])


def select(layout, measure):
    names = []
    for name, kind in layout.dump.kind.items():
        if kind != "register" or layout.unit[name] != measure["unit"]:
            continue
        if layout.group(name) != measure["group"]:
            continue
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in measure["patterns"]):
            names.append(name)
    if not names:
        fail(f"measure {measure['key']} selects no register")
    return names


def gated_share(layout, names, threshold):
    """Clock-pin power of the registers, and the share of the tree cells
    below their taps, where a tap holds at least threshold of them."""
    by_tap = collections.defaultdict(list)
    for name in names:
        tap, _ = layout.tap(name)
        by_tap[tap].append(name)
    taken = {tap: members for tap, members in by_tap.items() if tap is not None and len(members) >= threshold}
    pin = 0.0
    tree = collections.defaultdict(float)
    for members in taken.values():
        for name in members:
            pin += layout.dump.clock_only[name][0]
            _, path = layout.tap(name)
            for cell in path:
                tree[cell] += 1
    share = sum(layout.power(cell) * count / layout.below[cell] for cell, count in tree.items())
    covered = sum(len(members) for members in taken.values())
    return pin, share, len(taken), covered, len(names), {tap: len(members) for tap, members in by_tap.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("other")
    parser.add_argument("--busy", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--threshold", type=int, default=8, help="fewest registers of a unit on a tap to gate")
    parser.add_argument("--frequency", type=float, default=120e6)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    clocks = ["clk", "hclk"]
    layouts = {"main": Layout(args.dump, clocks), "other": Layout(args.other, clocks)}
    activity = breakdown.read_activity(args.activity)
    for layout in layouts.values():
        layout.activity = activity
    busy = breakdown.read_busy(args.busy)
    cycles = busy["cycles"]
    state = [busy.get(f"u_ctrl.state_{index}", None) for index in range(6)]
    if None in state:
        fail("no control state counts in the busy record")

    # Open fraction of each gate. A unit gate opens one state ahead of its
    # pass and closes one state after it.
    setup, inner, to_outer, outer, to_inner = state[1], state[2], state[3], state[4], state[5]
    opening = {
        "inner": (setup + to_inner + inner + to_outer) / cycles,
        "outer": (to_outer + outer + to_inner) / cycles,
        "fstore": min(1.0, 2 * busy["u_fstore.access"] / cycles),
        "settings": min(1.0, (state[0] + to_inner) / cycles + 0.001),
        "never": 0.0,
    }

    # Cost of a gate: the mean power of the block's own clock gates
    gate_power = {}
    for key, layout in layouts.items():
        powers = [layout.power(gate) for gate in layout.gates]
        if not powers:
            fail("no clock gate to price a gate by")
        gate_power[key] = sum(powers) / len(powers)

    results = []
    for measure in MEASURES:
        entry = dict(key=measure["key"], title=measure["title"], open=opening[measure["open"]],
                     taken=measure.get("taken", True))
        for key, layout in layouts.items():
            names = select(layout, measure)
            threshold = args.threshold if measure["per_tap"] else 1
            pin, share, taps, covered, total, by_tap = gated_share(layout, names, threshold)
            gates = taps if measure["per_tap"] else measure["gates"]
            idle = 1.0 - entry["open"]
            saving = idle * (pin + share) - gates * gate_power[key]
            bound = idle * pin - gates * gate_power[key]
            entry[key] = dict(registers=total, covered=covered, gates=gates, clock_pin_mw=pin * 1e3,
                              tree_share_mw=share * 1e3, gate_cost_mw=gates * gate_power[key] * 1e3,
                              saving_mw=saving * 1e3, without_tree_mw=bound * 1e3, taps=by_tap)
        results.append(entry)

    # Isolation of the window buffers' write data: every entry outside the
    # written group keeps its D pins still. The AND gates are priced at the
    # energy of the block's own two-input ANDs per output transition, charged
    # for every transition of the bus.
    for measure in ISOLATION:
        entry = dict(key=measure["key"], title=measure["title"], open=None, taken=True)
        for key, layout in layouts.items():
            dump = layout.dump
            names = [name for name, kind in dump.kind.items()
                     if kind == "register" and layout.unit[name] == measure["unit"]
                     and layout.group(name) == measure["group"]]
            if not names:
                fail(f"measure {measure['key']} selects no register")
            missing = [name for name in names if name not in dump.data_still]
            if missing:
                fail(f"{len(missing)} window buffer registers have no power with the D pin still")
            data_pin = sum(dump.power[name][0] - dump.data_still[name][0] for name in names)
            width = len(names) // measure["entries"]
            ands = width * measure["groups"]
            energy = and_energy(layout, args.frequency)
            density = bus_density(layout, names)
            cost = ands * density * energy
            saving = (1 - 1 / measure["groups"]) * data_pin - cost
            entry[key] = dict(registers=len(names), covered=len(names), gates=ands, data_pin_mw=data_pin * 1e3,
                              cost_mw=cost * 1e3, saving_mw=saving * 1e3, without_tree_mw=saving * 1e3,
                              bus_transitions_per_s=density)
        results.append(entry)

    print(f"{'Measure':62s} {'Regs':>5s} {'Cells':>5s} {'Open':>6s} {'Pin':>7s} {'Tree':>7s} "
          f"{'Cost':>6s} {'Saving':>7s} {'NoTree':>7s} {'Other':>7s}")
    for entry in results:
        main_entry = entry["main"]
        open_text = f"{entry['open']:.4f}" if entry["open"] is not None else ""
        pin = main_entry.get("clock_pin_mw", main_entry.get("data_pin_mw"))
        tree = main_entry.get("tree_share_mw", 0.0)
        cost = main_entry.get("gate_cost_mw", main_entry.get("cost_mw"))
        print(f"{entry['title']:62s} {main_entry['covered']:5d} {main_entry['gates']:5d} {open_text:>6s} "
              f"{pin:7.3f} {tree:7.3f} {cost:6.3f} {main_entry['saving_mw']:7.3f} "
              f"{main_entry['without_tree_mw']:7.3f} {entry['other']['saving_mw']:7.3f}")
    taken = [entry for entry in results if entry["taken"]]
    totals = {key: sum(entry[key]["saving_mw"] for entry in taken) for key in layouts}
    bound = sum(entry["main"]["without_tree_mw"] for entry in taken)
    for entry in results:
        if not entry["taken"]:
            print(f"Not taken: {entry['title']}")
    print(f"Measures taken: saving {totals['main']:.3f} mW, {bound:.3f} mW without any tree share, "
          f"{totals['other']:.3f} mW in the other timer")
    for entry in results:
        if "taps" in entry["main"]:
            taps = sorted(entry["main"]["taps"].items(), key=lambda item: (item[0] is None, str(item[0])))
            print(f"TAPS {entry['key']}: " + ", ".join(
                f"{str(tap).replace('clock_buffer_', '')} {count}" for tap, count in taps))
    print(f"Gate priced at {gate_power['main'] * 1e6:.2f} uW (main), {gate_power['other'] * 1e6:.2f} uW (other)")
    with open(args.json, "w") as file:
        for entry in results:
            for key in layouts:
                if "taps" in entry[key]:
                    entry[key]["taps"] = {str(tap): count for tap, count in entry[key]["taps"].items()}
        json.dump(dict(measures=results, opening=opening, gate_power_uw={k: v * 1e6 for k, v in gate_power.items()}),
                  file, indent=1)


def and_energy(layout, frequency):
    """Internal energy of a two-input AND per output transition."""
    dump = layout.dump
    energy = []
    for name, cell in dump.cell.items():
        if not cell.startswith("sg13g2_and2_"):
            continue
        outputs = dump.outputs(name)
        if len(outputs) != 1:
            continue
        density = layout.activity.get(f"{name}.{outputs[0][0]}")
        if density and density[0] > 0:
            energy.append(dump.power[name][0] / density[0])
    if not energy:
        fail("no two-input AND with activity to price isolation by")
    energy.sort()
    return energy[len(energy) // 2]


def bus_density(layout, names):
    """Mean transitions per second on the D pins of the registers."""
    values = [layout.activity.get(f"{name}.D", (None,))[0] for name in names]
    values = [value for value in values if value is not None]
    if len(values) != len(names):
        fail(f"{len(names) - len(values)} window buffer D pins have no activity")
    return sum(values) / len(values)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py   Power of a layout by unit and group
# ==============================================================================

import argparse
import collections
import fnmatch
import json
import re
import sys

UNITS = [
    ("u_in", "u_in"),
    ("u_fstore", "u_fstore"),
    ("u_inner", "u_inner"),
    ("u_xbar", "u_xbar"),
    ("u_outer", "u_outer"),
    ("u_ctrl", "u_ctrl"),
    ("u_out", "u_out"),
    ("u_ahb", "u_ahb"),
    ("reset synchronizers", "u_rst_sync_*"),
]

# Register groups held apart from the rest of their unit
BUFFERS = [
    ("inner window buffer", "u_inner", "u_inner.u_buffer.*"),
    ("outer window buffer", "u_outer", "u_outer.u_buffer.*"),
    ("decision buffer", "u_ctrl", "u_ctrl.g_word*"),
]

PHYSICAL = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "CORE_TIEHIGH", "CORE_TIELOW"}
FIELDS = ("internal", "switching", "leakage")


def fail(message):
    print(f"FAIL power_breakdown: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Timer dump
# ------------------------------------------------------------------------------

class Dump:
    def __init__(self, path):
        self.path = path
        self.master = {}
        self.cell = {}
        self.kind = {}
        self.power = {}
        self.clock_only = {}
        self.data_still = {}
        self.pins = collections.defaultdict(list)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.ports = {}
        self.groups = {}
        complete = False
        with open(path) as file:
            for number, line in enumerate(file, 1):
                parts = line.rstrip("\n").split("\t")
                tag = parts[0]
                if complete:
                    fail(f"{path}:{number}: line after end")
                if tag == "annotated" and len(parts) == 2:
                    self.annotated = int(parts[1])
                elif tag == "master" and len(parts) == 3:
                    self.master[parts[1]] = parts[2]
                elif tag == "instance" and len(parts) == 7:
                    name = parts[1]
                    self.cell[name] = parts[2]
                    self.kind[name] = parts[3]
                    self.power[name] = tuple(float(value) for value in parts[4:7])
                elif tag == "pin" and len(parts) == 5:
                    inst, pin, role, net = parts[1:]
                    self.pins[inst].append((pin, role, net))
                    if role == "output":
                        self.drivers[net] = ("cell", inst, pin)
                    else:
                        self.loads[net].append((inst, pin, role))
                elif tag == "port" and len(parts) == 4:
                    name, direction, net = parts[1:]
                    self.ports[name] = (direction, net)
                    if direction == "input":
                        self.drivers[net] = ("port", name, None)
                    else:
                        self.loads[net].append((name, None, "port"))
                elif tag == "clock_only" and len(parts) == 5:
                    self.clock_only[parts[1]] = tuple(float(value) for value in parts[2:5])
                elif tag == "data_still" and len(parts) == 5:
                    self.data_still[parts[1]] = tuple(float(value) for value in parts[2:5])
                elif tag == "end" and len(parts) == 1:
                    complete = True
                else:
                    fail(f"{path}:{number}: unparsed line '{line.strip()[:80]}'")
        if not complete:
            fail(f"{path}: no end line, the dump is cut short")
        for name in self.cell:
            if name not in self.master:
                fail(f"{path}: instance {name} has no master class")
        self.read_report(path + ".report")

    def read_report(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path}: {error}")
        for row in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
            match = re.search(rf"^{row}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
            if not match:
                fail(f"{path}: no {row} row")
            self.groups[row] = tuple(float(value) for value in match.groups())

    def signal_pins(self, inst):
        return self.pins.get(inst, [])

    def inputs(self, inst):
        return [(pin, net) for pin, role, net in self.pins.get(inst, []) if role in ("input", "clock")]

    def outputs(self, inst):
        return [(pin, net) for pin, role, net in self.pins.get(inst, []) if role == "output"]


# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

def clock_network(dump, clocks):
    """Tree cells, clock gates and sinks below each clock port."""
    tree = {}
    gates = {}
    sinks = {}
    parent = {}
    stray = []
    for clock in clocks:
        if clock not in dump.ports:
            fail(f"clock port {clock} not found")
        queue = [(dump.ports[clock][1], None)]
        while queue:
            net, above = queue.pop()
            for inst, pin, role in dump.loads.get(net, []):
                if role == "port":
                    stray.append((net, inst))
                    continue
                parent[inst] = above
                if role == "clock":
                    sinks[inst] = clock
                    continue
                inputs = dump.inputs(inst)
                outputs = dump.outputs(inst)
                if len(outputs) != 1:
                    stray.append((net, inst))
                    continue
                if len(inputs) == 1:
                    tree[inst] = clock
                else:
                    gates[inst] = clock
                queue.append((outputs[0][1], inst))
    return tree, gates, sinks, parent, stray


def gate_above(inst, parent, gates):
    node = parent.get(inst)
    while node is not None:
        if node in gates:
            return node
        node = parent.get(node)
    return None


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

def unit_of_name(name, units):
    top = name.split(".", 1)[0] if "." in name else None
    for label, pattern in units:
        if top is not None and fnmatch.fnmatchcase(top, pattern):
            return label
    return None


def attribute(dump, units, tree, gates):
    """Unit of every instance that carries power."""
    unit = {}
    pending = []
    for name in dump.cell:
        master = dump.master[name]
        if name in tree:
            unit[name] = "clock tree"
        elif master in PHYSICAL or not dump.signal_pins(name):
            unit[name] = "physical cells"
        elif name.startswith("spare_"):
            unit[name] = "spare cells"
        elif unit_of_name(name, units):
            unit[name] = unit_of_name(name, units)
        else:
            pending.append(name)

    # Port buffers drive from or to a port alone
    rest = []
    for name in pending:
        inputs = dump.inputs(name)
        outputs = dump.outputs(name)
        from_port = len(inputs) == 1 and dump.drivers.get(inputs[0][1], ("",))[0] == "port"
        to_port = any(role == "port" for _, net in outputs for _, _, role in dump.loads.get(net, []))
        if from_port or to_port:
            unit[name] = "port buffers"
        else:
            rest.append(name)

    # Cells added by the layout take the unit of the logic that drives them,
    # or of their loads where a port buffer drives them
    excluded = (None, "port buffers", "physical cells", "clock tree", "spare cells")
    for _ in range(64):
        left = []
        for name in rest:
            votes = collections.Counter()
            for _, net in dump.inputs(name):
                kind, driver, _ = dump.drivers.get(net, ("", None, None))
                if kind == "cell" and unit.get(driver) not in excluded:
                    votes[unit[driver]] += 1
            if not votes:
                for _, net in dump.outputs(name):
                    for load, _, role in dump.loads.get(net, []):
                        if role != "port" and unit.get(load) not in excluded:
                            votes[unit[load]] += 1
            if votes:
                unit[name] = votes.most_common(1)[0][0]
            else:
                left.append(name)
        if len(left) == len(rest):
            break
        rest = left
    for name in rest:
        unit[name] = "unattributed"
    return unit


# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

def group_of(name, dump, unit, tree, gates, sinks, parent, clocks):
    """Group of an instance within its unit, and its clock-pin share."""
    if unit[name] == "clock tree":
        below_gate = gate_above(name, parent, gates) is not None
        clock = tree[name]
        if clock != clocks[0]:
            return f"{clock} tree buffers"
        if below_gate:
            return "buffers below clock gates"
        return "clk tree buffers"
    if dump.master[name] == "BLOCK":
        return f"SRAM {name}"
    if name in gates:
        return "clock gates"
    if dump.kind[name] == "register":
        for label, owner, pattern in BUFFERS:
            if unit[name] == owner and fnmatch.fnmatchcase(name, pattern):
                return label + " registers"
        gated = gate_above(name, parent, gates) is not None
        return "registers, gated clock" if gated else "registers, ungated clock"
    return "combinational logic"


def breakdown(dump, units, clocks):
    tree, gates, sinks, parent, stray = clock_network(dump, clocks)
    unit = attribute(dump, units, tree, gates)
    table = collections.OrderedDict()
    clock_pin = collections.defaultdict(float)
    counts = collections.Counter()
    for name in dump.cell:
        group = group_of(name, dump, unit, tree, gates, sinks, parent, clocks)
        key = (unit[name], group)
        row = table.setdefault(key, [0.0, 0.0, 0.0])
        for index in range(3):
            row[index] += dump.power[name][index]
        counts[key] += 1
        if dump.kind[name] == "register" and dump.master[name] != "BLOCK":
            if name not in dump.clock_only:
                fail(f"{dump.path}: register {name} has no clock-only power")
            clock_pin[key] += dump.clock_only[name][0]
    return table, clock_pin, counts, unit, tree, gates, sinks, parent, stray


# ------------------------------------------------------------------------------
# Activity and busy fractions
# ------------------------------------------------------------------------------

def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for line in file:
            match = pattern.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_busy(path):
    busy = {}
    with open(path) as file:
        text = file.read()
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"{path}: the bench run did not pass")
    for match in re.finditer(r"^BUSY (\S+) (\d+)$", text, re.M):
        busy[match.group(1)] = int(match.group(2))
    for key in ("cycles", "hclk_cycles"):
        if not busy.get(key):
            fail(f"{path}: no {key} count")
    return busy


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def milliwatts(values):
    return [value * 1e3 for value in values]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump", help="dump of the timer whose figure sign-off's power matches")
    parser.add_argument("other", help="dump of the other timer")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--busy", required=True)
    parser.add_argument("--signoff", help="sign-off report of the same run")
    parser.add_argument("--unit", action="append", help="LABEL=PATTERN, replaces the default units")
    parser.add_argument("--clock", action="append", default=None)
    parser.add_argument("--frequency", type=float, default=120e6)
    parser.add_argument("--tolerance", type=float, default=0.005)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    units = UNITS
    if args.unit:
        units = [tuple(item.split("=", 1)) if "=" in item else (item, item) for item in args.unit]
    clocks = args.clock or ["clk", "hclk"]

    dumps = {"main": Dump(args.dump), "other": Dump(args.other)}
    activity = read_activity(args.activity)
    busy = read_busy(args.busy)

    results = {}
    for key, dump in dumps.items():
        table, clock_pin, counts, unit, tree, gates, sinks, parent, stray = breakdown(dump, units, clocks)
        for label, _ in units:
            if not any(owner == label for owner, _ in table):
                fail(f"unit {label} matches no instance in {dump.path}")
        total = [sum(row[index] for row in table.values()) for index in range(3)]
        reported = dump.groups["Total"]
        for index, field in enumerate(FIELDS):
            if abs(total[index] - reported[index]) > args.tolerance * reported[3]:
                fail(f"{dump.path}: {field} parts add up to {total[index] * 1e3:.4f} mW, "
                     f"the timer reports {reported[index] * 1e3:.4f} mW")
        if abs(sum(total) - reported[3]) > args.tolerance * reported[3]:
            fail(f"{dump.path}: parts add up to {sum(total) * 1e3:.4f} mW, "
                 f"the timer reports {reported[3] * 1e3:.4f} mW")
        results[key] = dict(table=table, clock_pin=clock_pin, counts=counts, unit=unit, tree=tree,
                            gates=gates, sinks=sinks, parent=parent, stray=stray, total=total,
                            reported=reported)

    main_result = results["main"]
    dump = dumps["main"]
    if main_result["stray"]:
        for net, inst in main_result["stray"][:10]:
            print(f"STRAY clock net {net} reaches {inst}")
        fail(f"{len(main_result['stray'])} clock loads are neither sinks, tree cells nor gates")

    # Clock-pin activity of each register group
    rises = collections.defaultdict(list)
    for name, kind in dump.kind.items():
        if kind != "register" or dump.master[name] == "BLOCK":
            continue
        clock_pins = [pin for pin, role, _ in dump.pins[name] if role == "clock"]
        if len(clock_pins) != 1:
            fail(f"register {name} has {len(clock_pins)} clock pins")
        key = (main_result["unit"][name],
               group_of(name, dump, main_result["unit"], main_result["tree"], main_result["gates"],
                        main_result["sinks"], main_result["parent"], clocks))
        density = activity.get(f"{name}.{clock_pins[0]}")
        if density is None:
            fail(f"no activity on {name}.{clock_pins[0]}")
        rises[key].append(density[0] / 2 / args.frequency)

    # Tree power shared out to units by their sinks below each tree cell
    below = collections.defaultdict(collections.Counter)
    for sink in main_result["sinks"]:
        node = main_result["parent"].get(sink)
        while node is not None:
            below[node][main_result["unit"][sink]] += 1
            node = main_result["parent"].get(node)
    tree_share = collections.defaultdict(float)
    for cell in main_result["tree"]:
        count = sum(below[cell].values())
        if count == 0:
            fail(f"tree cell {cell} reaches no sink")
        for owner, number in below[cell].items():
            tree_share[owner] += sum(dump.power[cell]) * number / count

    # Busy fraction of each unit
    cycles = busy["cycles"]
    fractions = {
        "u_in": ("u_in.receiving", "a frame is being received"),
        "u_fstore": ("u_fstore.access", "a frame-store write or read"),
        "u_inner": ("u_inner.pass", "start pulse to done pulse of an inner pass"),
        "u_xbar": ("u_xbar.access", "a bank read or write of either SISO"),
        "u_outer": ("u_outer.pass", "start pulse to done pulse of an outer pass"),
        "u_ctrl": ("u_ctrl.running", "main domain running"),
        "u_out": ("u_out.pending", "send start to send done"),
    }
    busy_table = {}
    for owner, (counter, meaning) in fractions.items():
        if counter not in busy:
            fail(f"no busy count {counter}")
        busy_table[owner] = dict(counter=counter, cycles=busy[counter], fraction=busy[counter] / cycles,
                                 meaning=meaning)
    busy_table["u_ahb"] = dict(counter="u_ahb.transfer", cycles=busy["u_ahb.transfer"],
                               fraction=busy["u_ahb.transfer"] / busy["hclk_cycles"],
                               meaning="a transfer taken, of hclk cycles")

    # ---------------------------------------------------------------- print
    order = [label for label, _ in units] + ["clock tree", "spare cells", "port buffers",
                                             "physical cells", "unattributed"]
    other = results["other"]
    print(f"Timer dumps: {args.dump} (main), {args.other} (other)")
    print(f"Annotated pins: {dump.annotated}; instances {len(dump.cell)}; registers "
          f"{sum(1 for k in dump.kind.values() if k == 'register')}; tree cells {len(main_result['tree'])}; "
          f"clock gates {len(main_result['gates'])}; sinks {len(main_result['sinks'])}")
    print()
    print(f"{'Unit':22s} {'Group':34s} {'Cells':>6s} {'Internal':>9s} {'Switch':>8s} {'Leak':>7s} "
          f"{'Total':>8s} {'ClockPin':>8s} {'Other':>8s} {'Rises':>6s}")
    units_total = {}
    for owner in order:
        keys = [key for key in main_result["table"] if key[0] == owner]
        if not keys:
            continue
        for key in sorted(keys, key=lambda k: -sum(main_result["table"][k])):
            internal, switching, leakage = milliwatts(main_result["table"][key])
            pin = main_result["clock_pin"].get(key, 0.0) * 1e3
            other_total = sum(other["table"].get(key, (0.0, 0.0, 0.0))) * 1e3
            rise = rises.get(key)
            rise_text = f"{sum(rise) / len(rise):6.3f}" if rise else ""
            pin_text = f"{pin:8.3f}" if key in main_result["clock_pin"] else ""
            print(f"{owner:22s} {key[1]:34s} {main_result['counts'][key]:6d} {internal:9.3f} {switching:8.3f} "
                  f"{leakage:7.4f} {internal + switching + leakage:8.3f} {pin_text:>8s} {other_total:8.3f} "
                  f"{rise_text:>6s}")
        main_sum = sum(sum(main_result["table"][key]) for key in keys) * 1e3
        other_sum = sum(sum(other["table"].get(key, (0, 0, 0))) for key in keys) * 1e3
        units_total[owner] = (main_sum, other_sum)
        share = tree_share.get(owner, 0.0) * 1e3
        busy_text = f", busy {busy_table[owner]['fraction']:.4f}" if owner in busy_table else ""
        print(f"{owner:22s} {'UNIT TOTAL':34s} {'':6s} {'':9s} {'':8s} {'':7s} {main_sum:8.3f} {'':8s} "
              f"{other_sum:8.3f}   tree share {share:.3f}{busy_text}")
    print()
    for key, label in (("main", "main"), ("other", "other")):
        result = results[key]
        print(f"Sum of parts, {label} timer: " + ", ".join(
            f"{field} {value * 1e3:.4f}" for field, value in zip(FIELDS, result["total"]))
            + f", total {sum(result['total']) * 1e3:.4f} mW; timer's total "
            f"{result['reported'][3] * 1e3:.4f} mW")
    signoff = None
    if args.signoff:
        figures = json.load(open(args.signoff))["figures"]
        signoff = {name: figures[name] for name in ("power_mw", "internal_power_mw", "switching_power_mw",
                                                    "leakage_power_mw", "sequential_power_mw",
                                                    "clock_power_mw", "combinational_power_mw",
                                                    "macro_power_mw")}
        print("Sign-off report: " + ", ".join(f"{name} {value:.4f}" for name, value in signoff.items()))
    print("Timer groups (mW, main / other): " + ", ".join(
        f"{row} {dump.groups[row][3] * 1e3:.3f} / {dumps['other'].groups[row][3] * 1e3:.3f}"
        for row in ("Sequential", "Combinational", "Clock", "Macro", "Total")))
    print()
    for owner, entry in busy_table.items():
        print(f"BUSY {owner:10s} {entry['fraction']:.4f} ({entry['cycles']} cycles; {entry['meaning']})")

    with open(args.json, "w") as file:
        json.dump(dict(
            rows=[dict(unit=key[0], group=key[1], cells=main_result["counts"][key],
                       main_mw=milliwatts(main_result["table"][key]),
                       clock_pin_mw=main_result["clock_pin"].get(key, 0.0) * 1e3,
                       other_mw=milliwatts(other["table"].get(key, (0.0, 0.0, 0.0))),
                       clock_rises_per_cycle=(sum(rises[key]) / len(rises[key]) if key in rises else None))
                  for key in main_result["table"]],
            units={owner: dict(main_mw=value[0], other_mw=value[1],
                               tree_share_mw=tree_share.get(owner, 0.0) * 1e3)
                   for owner, value in units_total.items()},
            busy=busy_table,
            totals=dict(main=[value * 1e3 for value in main_result["total"]],
                        other=[value * 1e3 for value in other["total"]],
                        main_reported=main_result["reported"][3] * 1e3,
                        other_reported=other["reported"][3] * 1e3),
            groups=dict(main={row: value[3] * 1e3 for row, value in dump.groups.items()},
                        other={row: value[3] * 1e3 for row, value in dumps["other"].groups.items()}),
            signoff=signoff,
            gates={gate: dict(clock=clock, sinks=sum(1 for sink in main_result["sinks"]
                                                     if main_result["parent"].get(sink) == gate))
                   for gate, clock in main_result["gates"].items()},
        ), file, indent=1)
    print("PASS power_breakdown: parts add up to each timer's total within "
          f"{args.tolerance * 100:.1f}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# timing_figures.py   Slack per clock and interface of a run
# ==============================================================================

import argparse
import math
import os
import sys
import textwrap

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CLOCKS = ("clk", "hclk")

SETUP_ROLES = {"setup": "setup", "output setup": "setup", "recovery": "recovery"}
HOLD_ROLES = {"hold": "hold", "output hold": "hold", "removal": "removal"}

# Record kinds of the slack table that carry nothing used here
TABLE_KINDS = {"call", "cell", "cell_arc", "clock", "diode", "loaded", "macro_pin", "nearest",
               "reference", "register", "width", "worst", "warning", "included", "pin_latency",
               "no_view", "unannotated", "derived", "pad", "end"}
AUDIT_KINDS = {"after-hold", "after-inside", "after-port", "before-hold", "before-inside",
               "before-pair", "before-port", "between", "covers", "data_pin", "port_register",
               "sdc", "start", "timed", "unconstrained", "blocked", "unstitched", "end"}

INTERFACES = (
    ("west", "West stream"),
    ("east", "East stream"),
    ("ahb", "AHB-Lite"),
    ("test", "Test ports"),
    ("rst_n", "Main reset"),
)


class Unreadable(Exception):
    pass


def interface_of(port):
    if port.startswith("s_axis_"):
        return "west"
    if port.startswith("m_axis_"):
        return "east"
    if port.startswith("ahb_") or port == "hresetn":
        return "ahb"
    if port in ("scan_en", "test_mode") or port.startswith(("scan_in[", "scan_out[")):
        return "test"
    if port == "rst_n":
        return "rst_n"
    raise Unreadable(f"port {port} belongs to no interface")


def instance_of(pin):
    if "/" not in pin:
        raise Unreadable(f"pin {pin} has no instance")
    return pin.rsplit("/", 1)[0]


def number(text, path, line_number):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line_number}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{path}:{line_number}: {text!r} is not a finite number")
    return value


def lines_of(path, kinds):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    ended = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if ended:
                raise Unreadable(f"{path}:{line_number}: line after the end record")
            if fields[0] == "end":
                ended = True
            elif fields[0] not in kinds:
                raise Unreadable(f"{path}:{line_number}: cannot parse {line.strip()[:80]!r}")
            yield line_number, fields
    if not ended:
        raise Unreadable(f"{path} ends without its end record")


# ------------------------------------------------------------------------------
# Slack table
# ------------------------------------------------------------------------------

def sdc_clock(fields, path, line_number):
    if "-clock" not in fields or not fields[-1].startswith("ports:"):
        raise Unreadable(f"{path}:{line_number}: cannot parse {fields[1]} line")
    clock = fields[fields.index("-clock") + 1]
    if not clock.startswith("clocks:"):
        raise Unreadable(f"{path}:{line_number}: cannot parse {fields[1]} clock {clock!r}")
    return fields[-1][len("ports:"):], clock[len("clocks:"):]


def read_table(path):
    table = {"slacks": [], "sinks": {}, "inputs": {}, "outputs": {}, "ports": {}}
    kinds = TABLE_KINDS | {"slack", "sink", "sdc", "port"}
    for line_number, fields in lines_of(path, kinds):
        kind = fields[0]
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                raise Unreadable(f"{path}:{line_number}: cannot parse slack line")
            roles = SETUP_ROLES if fields[1] == "max" else HOLD_ROLES
            if fields[2] not in roles or not fields[5] or not fields[6]:
                raise Unreadable(f"{path}:{line_number}: cannot parse slack line")
            table["slacks"].append({
                "check": roles[fields[2]],
                "side": fields[1],
                "at_port": fields[3] == "1",
                "slack": number(fields[4], path, line_number),
                "end": fields[5],
                "start": fields[6],
            })
        elif kind == "sink":
            if len(fields) != 4 or fields[1] not in CLOCKS:
                raise Unreadable(f"{path}:{line_number}: cannot parse sink line")
            number(fields[3], path, line_number)
            table["sinks"][instance_of(fields[2])] = fields[1]
        elif kind == "sdc" and len(fields) > 1 and fields[1] in ("set_input_delay", "set_output_delay"):
            port, clock = sdc_clock(fields, path, line_number)
            side = "inputs" if fields[1] == "set_input_delay" else "outputs"
            table[side][port] = clock
        elif kind == "port":
            if len(fields) < 6 or fields[2] not in ("input", "output"):
                raise Unreadable(f"{path}:{line_number}: cannot parse port line")
            # A port that drives or loads nothing ends after the clock flag.
            table["ports"][fields[1]] = {
                "direction": fields[2],
                "clock": fields[5] == "1",
                "live": fields[4] == "0" and len(fields) > 6,
            }
    if not table["slacks"]:
        raise Unreadable(f"{path} holds no slack line")
    return table


# The slack table names no clock at macro pins and clock-gate enables. The
# mode's audit lists every endpoint under the clocks that launch and capture
# it, and the netlist and SDC are the same at every corner.
def read_pairs(path):
    clocks = {}
    for line_number, fields in lines_of(path, AUDIT_KINDS | {"after-pair"}):
        if fields[0] != "after-pair":
            continue
        if len(fields) < 4 or fields[1] not in CLOCKS or fields[2] not in CLOCKS:
            raise Unreadable(f"{path}:{line_number}: cannot parse after-pair line")
        for pin in fields[3:]:
            instance = instance_of(pin)
            if clocks.setdefault(instance, fields[2]) != fields[2]:
                raise Unreadable(f"{path}:{line_number}: {instance} captured by two clocks")
    if not clocks:
        raise Unreadable(f"{path} holds no after-pair line")
    return clocks


def read_groups(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    worst = {}
    group = None
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if line.startswith("Path Group:"):
                group = line.split(":", 1)[1].strip()
            elif line.rstrip().endswith(("slack (MET)", "slack (VIOLATED)")):
                if group is None:
                    raise Unreadable(f"{path}:{line_number}: slack outside a path group")
                value = number(line.split()[0], path, line_number)
                worst[group] = min(value, worst.get(group, value))
                group = None
    return worst


# ------------------------------------------------------------------------------
# Clocks of each path
# ------------------------------------------------------------------------------

def clock_of_pin(pin, table, pairs):
    if pin in table["ports"]:
        return None
    instance = instance_of(pin)
    return table["sinks"].get(instance) or pairs.get(instance)


def launch_clock(row, table, pairs):
    if row["start"] in table["ports"]:
        return table["inputs"].get(row["start"])
    clock = clock_of_pin(row["start"], table, pairs)
    if clock is None:
        raise Unreadable(f"no clock found for startpoint {row['start']}")
    return clock


def capture_clock(row, table, pairs):
    if row["at_port"]:
        if row["end"] not in table["outputs"]:
            raise Unreadable(f"output {row['end']} has no output delay")
        return table["outputs"][row["end"]]
    return clock_of_pin(row["end"], table, pairs)


def lower(store, key, value, where):
    if key not in store or value < store[key][0]:
        store[key] = (value, where)


def collect(run):
    per_clock = {}
    per_interface = {}
    seen = {}
    ports = {}
    for mode in MODES:
        pairs = read_pairs(os.path.join(run, "timing", mode, CORNERS[0], "audit.tsv"))
        for corner in CORNERS:
            folder = os.path.join(run, "timing", mode, corner)
            table = read_table(os.path.join(folder, "sta.tsv"))
            for name, port in table["ports"].items():
                if port["clock"]:
                    continue
                live = port["live"] or ports.get(name, {"live": False})["live"]
                ports[name] = dict(port, live=live)
            for row in table["slacks"]:
                launch = launch_clock(row, table, pairs)
                capture = capture_clock(row, table, pairs)
                if launch is not None and capture is None:
                    raise Unreadable(f"{folder}: no capture clock for {row['end']}")
                check = row["check"]
                if launch is not None and launch != capture:
                    lower(per_clock, (mode, corner, f"{launch} to {capture}", check), row["slack"], row)
                elif launch is not None:
                    lower(per_clock, (mode, corner, capture, check), row["slack"], row)

                port = row["end"] if row["at_port"] else row["start"] if row["start"] in table["ports"] else None
                if port is None:
                    continue
                side = "setup" if row["side"] == "max" else "hold"
                lower(per_interface, (interface_of(port), side), row["slack"], (mode, corner, port))
                seen.setdefault((interface_of(port), side), set()).add(port)

            groups = {name: read_groups(os.path.join(folder, f"{name}.rpt")) for name in ("setup", "hold")}
            for clock in CLOCKS:
                for check in ("setup", "hold"):
                    reported = groups[check].get(clock)
                    found = per_clock.get((mode, corner, clock, check), (None,))[0]
                    if reported is None or found is None or abs(reported - found) > 6e-5:
                        raise Unreadable(f"{folder}: worst {check} of {clock} is {found} in sta.tsv "
                                         f"but {reported} in {check}.rpt")
    for name in ports:
        interface_of(name)
    return per_clock, per_interface, seen, ports


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def signed(entry):
    return "not timed" if entry is None else f"{entry[0]:+.3f}"


def rst_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def clock_table(per_clock):
    rows = []
    labels = list(CLOCKS) + [f"{launch} to {capture}" for launch in CLOCKS for capture in CLOCKS if launch != capture]
    for mode in MODES:
        for corner in CORNERS:
            for label in labels:
                cells = [signed(per_clock.get((mode, corner, label, check)))
                         for check in ("setup", "hold", "recovery", "removal")]
                # Hold between the clocks is cut in the SDC, and no reset crosses.
                if label not in CLOCKS:
                    cells[1:] = ["cut", "none", "none"]
                rows.append([mode, corner, label] + cells)
    return rst_table(["Mode", "Corner", "Clock", "Setup (ns)", "Hold (ns)", "Recovery (ns)", "Removal (ns)"], rows)


def interface_table(per_interface, seen, ports):
    rows = []
    for key, title in INTERFACES:
        inputs = {name for name, port in ports.items()
                  if interface_of(name) == key and port["direction"] == "input" and port["live"]}
        cells = [title]
        for side in ("setup", "hold"):
            entry = per_interface.get((key, side))
            if entry is None:
                cells += ["not reported", ""]
                continue
            mode, corner, port = entry[1]
            cells += [signed(entry), f"{mode} {corner.split('_')[0]}, {port}"]
        counts = [len(inputs & seen.get((key, side), set())) for side in ("setup", "hold")]
        cells.append(f"{counts[0]}, {counts[1]} of {len(inputs)}")
        rows.append(cells)
    return rst_table(["Interface", "Setup (ns)", "Worst setup at", "Hold (ns)", "Worst hold at",
                      "Inputs in table"], rows)


def main():
    parser = argparse.ArgumentParser(description="Slack per clock and interface of a sign-off run")
    parser.add_argument("run", nargs="?", default="build/signoff_a_rec")
    arguments = parser.parse_args()

    try:
        per_clock, per_interface, seen, ports = collect(arguments.run)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"timing_figures: {error}", file=sys.stderr)
        return 1

    source = (f"The table is generated by ``scripts/timing_figures.py`` from the run folder "
              f"``{arguments.run.rstrip('/')}``.")
    print(textwrap.fill(f"The worst slack of each clock in each mode and corner is listed below. {source}", 78))
    print()
    print(clock_table(per_clock))
    print()
    print(textwrap.fill(f"The worst slack at the ports of each interface, over both modes and the three "
                        f"corners, is listed below. {source}", 78))
    print()
    print(interface_table(per_interface, seen, ports))
    return 0


if __name__ == "__main__":
    sys.exit(main())

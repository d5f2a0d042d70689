#!/usr/bin/env python3
# ==============================================================================
# handoff_compare.py   Hand-off views against flat timing and sign-off
# ==============================================================================

import argparse
import bisect
import collections
import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CLOCKS = ("clk", "hclk")
HCLK_PERIOD = 16.667
OUTPUTS = {"m_axis_tvalid": ("clk", 0.020), "ahb_hrdata[0]": ("hclk", 0.010), "s_axis_tready": ("clk", 0.010)}
INPUTS = {"ahb_haddr[0]": "hclk", "ahb_haddr[10]": "hclk", "s_axis_tdata[0]": "clk"}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class Missing(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Missing(f"{path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Liberty views
# ------------------------------------------------------------------------------

class Liberty:
    def __init__(self, path):
        self.path = path
        self.text = read(path)
        self.templates = {}
        for match in re.finditer(r"lu_table_template\((\w+)\) \{(.*?)\}", self.text, re.S):
            self.templates[match.group(1)] = [
                [float(value) for value in index.split(",")]
                for index in re.findall(r'index_\d\("([^"]+)"\)', match.group(2))]
        self.pins = {}
        for match in re.finditer(r'^    pin\("([^"]+)"\) \{(.*?)^    \}', self.text, re.M | re.S):
            self.pins[match.group(1)] = match.group(2)
        if not self.pins:
            raise Missing(f"{path}: no pin groups")

    def capacitance(self, pin):
        return float(re.search(r"^\s*capacitance : ([\d.]+)", self.pins[pin], re.M).group(1))

    def arcs(self, pin):
        """Timing groups of a pin: related pin, type, early side and tables."""
        for match in re.finditer(r"timing\(\) \{(.*?)\n      \}", self.pins[pin], re.S):
            block = match.group(1)
            related = re.search(r'related_pin : "(\w+)"', block)
            kind = re.search(r"timing_type : (\w+)", block)
            tables = {}
            for table in TABLES:
                found = re.search(r"%s\((\w+)\) \{\s*values\((.*?)\);" % table, block, re.S)
                if found:
                    rows = [[float(value) for value in row.split(",")]
                            for row in re.findall(r'"([^"]+)"', found.group(2))]
                    tables[table] = (found.group(1), rows)
            yield (related.group(1) if related else "-", kind.group(1) if kind else "-",
                   "sdf_cond" in block, tables)

    def value(self, template, rows, load=None):
        """First row at zero transition, interpolated to a load if given."""
        row = rows[0]
        index = self.templates.get(template, [])
        if template == "scalar" or load is None or len(index) < 2:
            return row[0]
        loads = index[1]
        j = max(1, min(len(loads) - 1, bisect.bisect_left(loads, load)))
        return row[j - 1] + (row[j] - row[j - 1]) * (load - loads[j - 1]) / (loads[j] - loads[j - 1])

    def values(self, pin, kind, early=None, load=None):
        found = [self.value(template, rows, load)
                 for _, arc_kind, arc_early, tables in self.arcs(pin)
                 if arc_kind == kind and (early is None or arc_early == early)
                 for template, rows in tables.values()]
        if not found:
            raise Missing(f"{self.path}: no {kind} arc on {pin}")
        return found

    def firsts(self):
        """First table value of every arc, keyed by pin, related pin, type, side and table."""
        result = {}
        for pin in self.pins:
            for related, kind, early, tables in self.arcs(pin):
                for table, (_, rows) in tables.items():
                    result[(pin, related, kind, early, table)] = rows[0][0]
        return result


# ------------------------------------------------------------------------------
# Session logs
# ------------------------------------------------------------------------------

def session(path):
    """Port slacks, worst slacks and clock figures of a flat timing log."""
    figures = {}
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("OUT", "IN"):
            figures[words[1]] = tuple(None if word == "NA" else float(word) for word in words[2:4])
        elif words[0] == "WORST":
            figures["WORST"] = (float(words[1]), float(words[2]))
        elif words[0] in ("SINK", "REGISTERS", "REG"):
            figures[f"{words[0]} {words[1]}"] = {key: float(value) for key, value in
                                                  (word.split("=") for word in words[2:])}
        elif words[0] == "REF":
            figures[f"REF {words[1]}"] = float(words[3])
        elif words[0] == "SLEW":
            figures[f"SLEW {words[1]}"] = (float(words[2]), words[3])
    if "WORST" not in figures and not any(key.startswith("REG") for key in figures):
        raise Missing(f"{path}: no figures")
    return figures


def worst_slacks(path):
    text = read(path)
    found = dict(re.findall(r"worst slack (max|min) (-?[\d.]+)", text))
    if len(found) != 2:
        raise Missing(f"{path}: no worst slacks")
    return float(found["max"]), float(found["min"])


def signoff_table(path):
    rows = [line.split("\t") for line in read(path).splitlines()]
    if not any(row[0] == "worst" for row in rows):
        raise Missing(f"{path}: no worst slacks")
    return rows


# ------------------------------------------------------------------------------
# Revision reports
# ------------------------------------------------------------------------------

def view_period(args, clock):
    text = read(f"{args.views}/sccd_func.sdc")
    match = re.search(rf"^create_clock -name {re.escape(clock)} -period (\S+)", text, re.M)
    if not match:
        raise Missing(f"{args.views}/sccd_func.sdc: no clock {clock}")
    return float(match.group(1))


def models_report(args, out, failures):
    """Timing models against flat timing on the same parasitics (ns)."""
    periods = {"clk": args.period, "hclk": HCLK_PERIOD}
    out.append("Timing models against flat timing, Liberty / flat (ns)")
    largest = (0.0, "", "")
    for corner in CORNERS:
        model = Liberty(f"{args.views}/sccd_{corner}.lib")
        nominal = session(f"{args.work}/flat_ideal_{corner}.log")
        derated = session(f"{args.work}/flat_derated_{corner}.log")
        undriven = session(f"{args.work}/flat_undriven_{corner}.log")
        rows = []
        for clock in CLOCKS:
            sinks = undriven[f"SINK {clock}"]
            rows.append((f"{clock} insertion, latest sink",
                         model.values(clock, "max_clock_tree_path", False)[0], sinks["max"]))
            rows.append((f"{clock} insertion, earliest sink",
                         model.values(clock, "min_clock_tree_path", False)[0], sinks["min"]))
        for port, (clock, load) in OUTPUTS.items():
            load += model.capacitance(port)
            rows.append((f"{port} clock-to-output, late",
                         max(model.values(port, "rising_edge", False, load)),
                         periods[clock] - nominal[port][0]))
            rows.append((f"{port} clock-to-output, early",
                         min(model.values(port, "rising_edge", True, load)), nominal[port][1]))
        for port, clock in INPUTS.items():
            rows.append((f"{port} setup to {clock}", max(model.values(port, "setup_rising", False)),
                         periods[clock] - derated[port][0]))
            rows.append((f"{port} hold to {clock}", max(model.values(port, "hold_rising", False)),
                         -derated[port][1]))
        out.append(f"== {corner}")
        for name, liberty, flat in rows:
            difference = liberty - flat
            out.append(f"  {name:40s} {liberty:8.4f} / {flat:8.4f}   {1000 * difference:+6.1f} ps")
            if abs(difference) > args.tolerance:
                failures.append(f"{corner} {name}: Liberty {liberty:.4f} against flat {flat:.4f} ns")
            largest = max(largest, (abs(difference), corner, name))
    out.append(f"largest difference {1000 * largest[0]:.1f} ps, {largest[2]}, {largest[1]}")


def signoff_report(args, out):
    """Latest sink and slacks against the sign-off run."""
    out.append("")
    out.append("Latest clk register sink against sign-off (ns)")
    out.append(f"  {'corner':16s} {'Liberty':>8s} {'sign-off':>8s} {'diff':>8s} {'driver':>8s} {'rest':>8s}")
    for corner in CORNERS:
        model = Liberty(f"{args.views}/sccd_{corner}.lib")
        liberty = model.values("clk", "max_clock_tree_path", False)[0]
        rows = signoff_table(f"{args.signoff}/timing/func/{corner}/sta.tsv")
        latest = max(float(row[3]) for row in rows if row[0] == "sink" and row[1] == "clk")
        driver = (session(f"{args.work}/flat_undriven_{corner}.log")["SINK clk"]["max"]
                  - session(f"{args.work}/flat_block_{corner}.log")["SINK clk"]["max"])
        difference = liberty - latest
        out.append(f"  {corner:16s} {liberty:8.4f} {latest:8.4f} {difference:+8.4f} {driver:+8.4f} "
                   f"{difference - driver:+8.4f}")

    out.append("")
    out.append("Slacks at the slow corner with sign-off's constraints (ns)")
    corner = CORNERS[0]
    rows = signoff_table(f"{args.signoff}/timing/func/{corner}/sta.tsv")
    worst = {row[1]: float(row[2]) for row in rows if row[0] == "worst"}
    own = session(f"{args.work}/openroad_signoff_{corner}.log")
    views = session(f"{args.work}/openroad_views_{corner}.log")
    router = session(f"{args.work}/flat_effective_{corner}.log")

    def recorded(port, delay, side):
        found = [float(row[4]) for row in rows if row[0] == "slack" and row[1] == delay
                 and ((side == "OUT" and row[5] == port) or (side == "IN" and row[6] == port))]
        return min(found) if found else None

    checks = [("m_axis_tvalid", 0, "OUT", "output setup"), ("m_axis_tvalid", 1, "OUT", "output hold"),
              ("ahb_hrdata[0]", 0, "OUT", "output setup"), ("s_axis_tready", 0, "OUT", "output setup"),
              ("ahb_haddr[0]", 0, "IN", "setup"), ("ahb_haddr[10]", 1, "IN", "hold"),
              ("s_axis_tdata[0]", 0, "IN", "setup"), ("m_axis_tready", 0, "IN", "setup"),
              ("WORST", 0, "", "worst setup"), ("WORST", 1, "", "worst hold")]
    out.append(f"  {'endpoint':32s} {'sta.tsv':>8s} {'sign-off':>8s} {'views':>8s} {'router':>8s}"
               f"   (sign-off and views parasitics in OpenROAD, views parasitics in the router)")
    for port, index, side, check in checks:
        table = worst["max" if index == 0 else "min"] if port == "WORST" else \
            recorded(port, "max" if index == 0 else "min", side)
        text = "NA" if table is None else f"{table:8.4f}"
        out.append(f"  {port + ', ' + check:32s} {text:>8s} {own[port][index]:8.4f} {views[port][index]:8.4f} "
                   f"{router[port][index]:8.4f}")


def clock_report(args, out):
    """Register clock figures on the views' and sign-off's parasitics."""
    out.append("")
    out.append("Register clock figures with the block's constraints (ns)")
    for corner in CORNERS:
        for source in ("block", "signoff_parasitics"):
            figures = session(f"{args.work}/flat_{source}_{corner}.log")
            for clock in CLOCKS:
                registers = figures[f"REGISTERS {clock}"]
                slew, pin = figures[f"SLEW {clock}"]
                out.append(f"  {corner:16s} {source:18s} {clock:4s} n {registers['n']:5.0f} "
                           f"mean {registers['mean']:.4f} min {registers['min']:.4f} max {registers['max']:.4f} "
                           f"skew {registers['skew']:.4f} worst slew {slew:.4f} {pin}")


def arrival_report(args, out):
    """Netlist-view clock arrival and sign-off's reference arrival."""
    out.append("")
    out.append("Clock arrival on the netlist and parasitics views, ideal edge, no derate (ns)")
    for corner in CORNERS:
        figures = session(f"{args.work}/arrival_{corner}.log")
        model = Liberty(f"{args.views}/sccd_{corner}.lib")
        rows = signoff_table(f"{args.signoff}/timing/func/{corner}/sta.tsv")
        reference = {row[1]: float(row[3]) for row in rows if row[0] == "reference"}
        for clock in CLOCKS:
            registers = figures[f"REG {clock}"]
            out.append(f"  {corner:16s} {clock:4s} registers {registers['n']:5.0f} mean {registers['mean']:.4f} "
                       f"min {registers['min']:.4f} max {registers['max']:.4f} "
                       f"reference {figures[f'REF {clock}']:.4f} "
                       f"latest {model.values(clock, 'max_clock_tree_path', False)[0]:.4f} "
                       f"earliest {model.values(clock, 'min_clock_tree_path', False)[0]:.4f} "
                       f"sign-off mean {reference[clock]:.4f}")


def ports_report(args, out):
    """Fast-corner hold and earliest clock-to-output at the ports (ns)."""
    model = Liberty(f"{args.views}/sccd_fast_1p32V_m40C.lib")
    hold, output = {}, {}
    for pin in model.pins:
        holds = [value for _, kind, _, tables in model.arcs(pin) if kind == "hold_rising"
                 for _, rows in tables.values() for value in [rows[0][0]]]
        delays = [value for _, kind, _, tables in model.arcs(pin) if kind == "rising_edge"
                  for _, rows in tables.values() for value in [rows[0][0]]]
        if holds:
            hold[pin] = max(holds)
        if delays:
            output[pin] = min(delays)

    def span(figures, select):
        chosen = [value for pin, value in figures.items() if select(pin)]
        return f"{min(chosen):.3f} to {max(chosen):.3f} ({len(chosen)} pins)"

    bus_outputs = lambda pin: pin.startswith("ahb_hrdata") or pin in ("ahb_hreadyout", "ahb_hresp")
    bus_inputs = lambda pin: (pin.startswith("ahb_h") and not bus_outputs(pin)) or pin == "hresetn"
    scan_inputs = lambda pin: re.fullmatch(r"scan_in\[[0-7]\]", pin)
    scan_outputs = lambda pin: re.fullmatch(r"scan_out\[[0-7]\]", pin)
    out.append("")
    out.append("Hold and clock-to-output at the fast corner, zero transition, lightest load (ns)")
    out.append(f"  s_axis_tdata hold                 {span(hold, lambda pin: pin.startswith('s_axis_tdata'))}")
    out.append(f"  s_axis_tvalid, s_axis_tlast hold  {hold['s_axis_tvalid']:.3f}, {hold['s_axis_tlast']:.3f}")
    out.append(f"  m_axis_tready hold                {hold['m_axis_tready']:.3f}")
    out.append(f"  AHB-Lite inputs, hresetn hold     {span(hold, bus_inputs)}")
    out.append(f"  scan_in[7:0] hold                 "
               f"{span(hold, scan_inputs)}, scan_in[8] {hold['scan_in[8]']:.3f}")
    out.append(f"  m_axis_* clock to output          "
               f"{span(output, lambda pin: pin.startswith('m_axis_') and pin != 'm_axis_tready')}")
    out.append(f"  s_axis_tready clock to output     {output['s_axis_tready']:.3f}")
    out.append(f"  AHB-Lite outputs clock to output  {span(output, bus_outputs)}")
    out.append(f"  scan_out[7:0] clock to output     "
               f"{span(output, scan_outputs)}, "
               f"scan_out[8] {output['scan_out[8]']:.3f}")


def components(path):
    text = read(path)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Missing(f"{path}: no COMPONENTS section")
    return collections.Counter(match.group(1) for match in
                               re.finditer(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def layout_report(args, out):
    """Netlist counts, placed area and abstract pins."""
    masters = components(f"{args.views}/work/sccd.def")
    filler = lambda master: master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")
    out.append("")
    out.append("Layout and netlists")
    out.append(f"  DEF components {sum(masters.values())}, fill {sum(n for m, n in masters.items() if filler(m))}, "
               f"others {sum(n for m, n in masters.items() if not filler(m))}, "
               f"SRAMs {sum(n for m, n in masters.items() if m.startswith('RM_'))}, "
               f"diodes {masters.get('sg13g2_antennanp', 0)}, "
               f"ties {sum(n for m, n in masters.items() if m.startswith('sg13g2_tie'))}")
    for name, expected in (("sccd.v", collections.Counter({m: n for m, n in masters.items() if not filler(m)})),
                           ("sccd_pg.v", masters)):
        body = read(f"{args.views}/{name}")
        body = body[body.index("module sccd"):]
        counts = collections.Counter(match.group(1) for match in
                                     re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+\S+\s*\(", body, re.M))
        verdict = "equal to the DEF master by master" if counts == expected else "DIFFERS from the DEF"
        out.append(f"  {name:10s} instances {sum(counts.values())}, {verdict}")

    sizes = {}
    for lef in args.lef:
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read(lef), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))
    area = collections.defaultdict(float)
    count = collections.Counter()
    for master, number in masters.items():
        group = "macros" if master.startswith("RM_") else "fill" if filler(master) else "cells"
        area[group] += number * sizes[master]
        count[group] += number
    for group in ("cells", "macros", "fill"):
        out.append(f"  placed {group:6s} {count[group]:7d} {area[group]:14.3f} um2")

    abstract = read(f"{args.views}/sccd.lef")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", abstract).groups()
    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", abstract, re.S | re.M)
    kinds = collections.Counter()
    gates, outputs, diodes, unread = [], set(), [], []
    signal_layers = set()
    for name, body in pins:
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            layers = " ".join(sorted(set(re.findall(r"LAYER (\S+) ;", body))))
            shapes = len(re.findall(r"^\s*RECT\s", body, re.M))
            out.append(f"  abstract {name} {shapes} shapes on {layers}")
            continue
        gate = re.findall(r"ANTENNAGATEAREA ([\d.]+)", body)
        diffusion = re.findall(r"ANTENNADIFFAREA ([\d.]+)", body)
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        kinds[direction] += 1
        signal_layers.update(re.findall(r"^\s*LAYER (\S+) ;", body, re.M))
        if direction == "INPUT":
            if gate:
                gates.append(float(gate[0]))
            if diffusion:
                diodes.append(name)
            if not gate and not diffusion:
                unread.append(name)
        elif diffusion:
            outputs.add(diffusion[0])
    out.append(f"  abstract size {size[0]} x {size[1]} um, pins {len(pins)}, inputs {kinds['INPUT']}, "
               f"outputs {kinds['OUTPUT']}, signal pins on {' '.join(sorted(signal_layers))}, "
               f"TopMetal2 shapes {'yes' if 'TopMetal2' in abstract else 'none'}")
    out.append(f"  inputs with a gate area {len(gates)}, {min(gates):.4f} to {max(gates):.4f} um2")
    out.append(f"  outputs with a diffusion area {sum(1 for n, b in pins if 'OUTPUT' in b and 'ANTENNADIFF' in b)}, "
               f"{' or '.join(sorted(outputs))} um2")
    out.append(f"  inputs with a diode {len(diodes)}: {' '.join(diodes)}")
    out.append(f"  unread inputs {len(unread)}: {' '.join(unread)}")


def constraints_report(args, out):
    """SDC views in standalone OpenSTA against the sign-off run."""
    out.append("")
    out.append("SDC views read alone, worst setup / hold against sign-off (ns)")
    for mode in ("func", "shift"):
        for corner in CORNERS:
            views = worst_slacks(f"{args.work}/read_{mode}_{corner}.log")
            rows = signoff_table(f"{args.signoff}/timing/{mode}/{corner}/sta.tsv")
            worst = {row[1]: float(row[2]) for row in rows if row[0] == "worst"}
            out.append(f"  {mode:5s} {corner:16s} views {views[0]:.3f} / {views[1]:.3f}   "
                       f"sign-off {worst['max']:.3f} / {worst['min']:.3f}")


def revision(args):
    out, failures = [], []

    # The flat sessions' ideal clock must be the one that the views were built for
    stated = view_period(args, "clk")
    if abs(stated - args.period) > 5e-4:
        return out, [f"clk period {args.period} ns given, {stated} ns in the views' functional SDC"]

    models_report(args, out, failures)
    signoff_report(args, out)
    clock_report(args, out)
    arrival_report(args, out)
    ports_report(args, out)
    layout_report(args, out)
    constraints_report(args, out)
    return out, failures


# ------------------------------------------------------------------------------
# Revision against revision
# ------------------------------------------------------------------------------

def spef_net(path, driver):
    """Total capacitance (pF) of the net that a given instance pin drives."""
    instance, pin = driver.split(":")
    text = read(path)
    mapped = re.search(r"^(\*\d+) %s$" % re.escape(instance), text, re.M)
    name = mapped.group(1) if mapped else instance
    net = None
    for line in text.splitlines():
        if line.startswith("*D_NET"):
            net = float(line.split()[2])
        elif line.startswith(f"*I {name}:{pin} O"):
            return net
    raise Missing(f"{path}: no net driven by {driver}")


def revisions(args):
    out, failures = [], []
    special = ("s_axis_tvalid", "s_axis_tlast", "s_axis_tready", "scan_in[8]")
    out.append("Revision B's timing models against revision A's, first table values (ns)")
    for corner in CORNERS:
        first = Liberty(f"{args.first}/sccd_{corner}.lib")
        second = Liberty(f"{args.second}/sccd_{corner}.lib")
        a, b = first.firsts(), second.firsts()
        largest = collections.defaultdict(float)
        for key in a.keys() & b.keys():
            largest[(key[0], key[2])] = max(largest[(key[0], key[2])], abs(a[key] - b[key]))
        out.append(f"== {corner}, arcs {len(a)} and {len(b)}, in one only {len(a.keys() ^ b.keys())}")
        for pin in ("s_axis_tvalid", "s_axis_tlast"):
            for kind in ("setup_rising", "hold_rising"):
                out.append(f"  {pin:14s} {kind:13s} A {max(first.values(pin, kind, False)):.3f}  "
                           f"B {max(second.values(pin, kind, False)):.3f}")
        for (pin, kind), difference in sorted(largest.items(), key=lambda item: -item[1])[:8]:
            out.append(f"  {1000 * difference:7.1f} ps  {pin} {kind}")
        others = [difference for (pin, kind), difference in largest.items() if pin not in special]
        out.append(f"  largest on every other pin {1000 * max(others):.1f} ps")
        out.append(f"  s_axis_tready earliest clock-to-output A {min(first.values('s_axis_tready', 'rising_edge')):.3f}"
                   f"  B {min(second.values('s_axis_tready', 'rising_edge')):.3f}")
    for driver in args.net:
        first = spef_net(f"{args.first}/sccd_nominal.spef", driver)
        second = spef_net(f"{args.second}/sccd_nominal.spef", driver)
        out.append(f"net driven by {driver}, nominal: A {1000 * first:.2f} fF, B {1000 * second:.2f} fF, "
                   f"B more by {1000 * (second - first):.2f} fF")
    return out, failures


# ------------------------------------------------------------------------------
# Revision with change C against its released counterpart
# ------------------------------------------------------------------------------

GROUPS = {"stream": r"[sm]_axis_\w+(\[\d+\])?",
          "bus": r"ahb_\w+(\[\d+\])?|hresetn",
          "clocks": r"clk|hclk",
          "test": r"rst_n|scan_en|test_mode|scan_(in|out)\[\d+\]"}


def group(pin):
    return next((name for name, pattern in GROUPS.items() if re.fullmatch(pattern, pin)), "other")


def leakage(model):
    found = re.search(r"^\s*cell_leakage_power\s*:\s*(\S+)\s*;", model.text, re.M)
    if not found:
        raise Missing(f"{model.path}: no leakage")
    return float(found.group(1)) * 1e-6


def change(args):
    out, failures = [], []
    first_name, second_name = args.names
    periods = [re.search(r"^create_clock -name clk -period (\S+)", read(f"{folder}/sccd_func.sdc"), re.M)
               for folder in (args.first, args.second)]
    if not all(periods):
        raise Missing("no clk in a functional SDC view")
    periods = [float(period.group(1)) for period in periods]
    if abs(periods[0] - periods[1]) > 5e-4:
        return out, [f"clk period {periods[0]:g} ns in {first_name}, {periods[1]:g} ns in {second_name}"]

    out.append(f"Timing models of {second_name} against those of {first_name}, "
               f"first table values, clk at {periods[0]:g} ns")
    out.append(f"  an arc moves when it differs by {1000 * args.moved:.2f} ps or more")
    for mode in ("func", "shift"):
        for corner in CORNERS:
            library = f"sccd_{'' if mode == 'func' else 'shift_'}{corner}.lib"
            first = Liberty(f"{args.first}/{library}")
            second = Liberty(f"{args.second}/{library}")
            a, b = first.firsts(), second.firsts()
            only = a.keys() ^ b.keys()
            out.append(f"== {mode} {corner}, arcs {len(a)} and {len(b)}, in one only {len(only)}, "
                       f"leakage {leakage(first):.3f} and {leakage(second):.3f} uW")
            for key in sorted(only):
                text = f"{mode} {corner} arc in one revision only: {' '.join(map(str, key))}"
                if f"{mode} {key[0]} {key[1]}" in args.new_arc:
                    out.append(f"  expected, {text}")
                else:
                    failures.append(text)
            largest = {}
            for key in a.keys() & b.keys():
                difference = b[key] - a[key]
                pin_kind = (key[0], key[2])
                if abs(difference) >= abs(largest.get(pin_kind, 0.0)):
                    largest[pin_kind] = difference
            for name in list(GROUPS) + ["other"]:
                members = {pin_kind: value for pin_kind, value in largest.items() if group(pin_kind[0]) == name}
                if not members:
                    continue
                moved = sorted((pin_kind for pin_kind, value in members.items() if abs(value) >= args.moved),
                               key=lambda pin_kind: (-abs(members[pin_kind]), pin_kind))
                widest = max(abs(value) for value in members.values())
                out.append(f"  {name:7s} pins {len({pin for pin, _ in members}):3d}, arcs by pin and type "
                           f"{len(members):4d}, moved {len(moved):3d}, largest {1000 * widest:6.2f} ps")
                for pin, kind in moved[:args.largest]:
                    out.append(f"    {pin:18s} {kind:22s} {1000 * members[(pin, kind)]:+7.2f} ps")
                if len(moved) > args.largest:
                    out.append(f"    and {len(moved) - args.largest} more")
                if name in args.still and widest > args.tolerance:
                    failures.append(f"{mode} {corner} {name} moved by {1000 * widest:.2f} ps, "
                                    f"more than {1000 * args.tolerance:.2f} ps")

    out.append("")
    abstracts = [read(f"{folder}/sccd.lef") for folder in (args.first, args.second)]
    if args.outline:
        frame_out, frame_failures = compare_frames(abstracts, args.names)
        return out + frame_out, failures + frame_failures
    if args.layout:
        # A layout of its own wires each pin anew, so only the antenna figures may differ
        abstracts = [re.sub(r"^\s*ANTENNA\S+ .*\n", "", text, flags=re.M) for text in abstracts]
    same = abstracts[0] == abstracts[1]
    out.append(f"abstracts {'identical' if same else 'DIFFER'}{' but for antenna figures' if args.layout else ''}")
    if not same:
        failures.append("the abstracts differ")
    return out, failures


def abstract_frame(text):
    """Size of an abstract and, for each pin, its direction, use, layers and edge."""
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise Missing("no SIZE in an abstract")
    width, height = map(float, size.groups())
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\S+)", body)
        use = re.search(r"USE (\S+)", body)
        layers = sorted(set(re.findall(r"^\s*LAYER (\S+) ;", body, re.M)))
        rects = [tuple(map(float, rect)) for rect in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)]
        if not direction or not rects:
            raise Missing(f"pin {name} has no direction or no shape")
        x0, y0, x1, y1 = rects[0]
        if len(rects) > 1:
            edge = "straps"
        elif x0 <= 0.01:
            edge = "west"
        elif x1 >= width - 0.01:
            edge = "east"
        elif y0 <= 0.01:
            edge = "south"
        elif y1 >= height - 0.01:
            edge = "north"
        else:
            edge = "inside"
        pins[name] = (direction.group(1), use.group(1) if use else "SIGNAL", " ".join(layers), edge)
    return width, height, pins


def compare_frames(abstracts, names):
    """Two layouts with outlines of their own: same pins, directions, layers and edges."""
    out, failures = [], []
    frames = [abstract_frame(text) for text in abstracts]
    for name, (width, height, pins) in zip(names, frames):
        edges = collections.Counter(edge for *_, edge in pins.values())
        out.append(f"abstract {name}: {width:.2f} x {height:.2f} um, {len(pins)} pins, "
                   + ", ".join(f"{edge} {edges[edge]}" for edge in sorted(edges)))
    first, second = frames[0][2], frames[1][2]
    only = sorted(first.keys() ^ second.keys())
    for pin in only:
        failures.append(f"pin {pin} in one abstract only")
    differ = sorted(pin for pin in first.keys() & second.keys() if first[pin] != second[pin])
    for pin in differ:
        failures.append(f"pin {pin}: {' / '.join(first[pin])} in {names[0]}, "
                        f"{' / '.join(second[pin])} in {names[1]}")
    out.append(f"pins with the same direction, use, layers and edge: "
               f"{len(first.keys() & second.keys()) - len(differ)} of {len(first.keys() | second.keys())}")
    return out, failures


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare hand-off views with flat timing and sign-off")
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("revision", help="one revision against its flat sessions and sign-off run")
    one.add_argument("views")
    one.add_argument("signoff")
    one.add_argument("work", help="folder of the comparison sessions' logs")
    one.add_argument("--lef", action="append", required=True)
    one.add_argument("--period", type=float, required=True,
                     help="main-clock period in ns of the flat sessions' ideal clock")
    one.add_argument("--tolerance", type=float, default=0.005,
                     help="largest difference in ns between a model arc and flat timing")
    two = commands.add_parser("revisions", help="revision B's models against revision A's")
    two.add_argument("first")
    two.add_argument("second")
    two.add_argument("--net", action="append", default=[], help="INSTANCE:PIN driving a net to compare")
    three = commands.add_parser("change", help="a revision with change C against its released counterpart")
    three.add_argument("first")
    three.add_argument("second")
    three.add_argument("--names", nargs=2, default=("A", "A1"), help="names of the two revisions")
    three.add_argument("--still", action="append", default=[], choices=list(GROUPS) + ["other"],
                       help="port group whose arcs must not move")
    three.add_argument("--tolerance", type=float, default=0.0001,
                       help="largest move in ns of an arc of those groups")
    three.add_argument("--moved", type=float, default=0.00005, help="smallest difference in ns listed as a move")
    three.add_argument("--largest", type=int, default=12, help="moved arcs listed per group")
    three.add_argument("--new-arc", action="append", default=[], metavar="'MODE PIN CLOCK'",
                       help="arc allowed in one revision only")
    three.add_argument("--layout", action="store_true",
                       help="the second revision is a layout of its own, so antenna figures may differ")
    three.add_argument("--outline", action="store_true",
                       help="the second revision has an outline of its own: its abstract must keep every "
                            "pin's direction, use, layers and edge, and its size and positions are listed")
    args = parser.parse_args()

    try:
        out, failures = {"revision": revision, "revisions": revisions, "change": change}[args.command](args)
    except (Missing, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        return 1
    if out:
        print("\n".join(out))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

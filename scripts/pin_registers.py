#!/usr/bin/env python3
# ==============================================================================
# pin_registers.py   Registers at the SRAM pins of a netlist
# ==============================================================================
"""Check the registers that drive the SRAM macros of a flat netlist.

Every driven input of a macro must come from a register or a tie cell, with
only buffers, delay cells or inverter pairs between. A register may drive pins of one macro
only, except write data, which the two macros of one channel share. Register
groups named with --full must keep every bit.

    pin_registers.py NETLIST [--full NAME:BITS ...]
"""

import argparse
import collections
import re
import sys

import netlist

CLOCK_PINS = {"A_CLK", "B_CLK"}
SHARED_PINS = re.compile(r"[AB]_DIN$")

# Macros that face one channel
CHANNELS = [{"fs_lo0", "fs_lo1"}, {"fs_hi0", "fs_hi1"}, {"xb0", "xb1"}, {"xb2", "xb3"}]


def source(design, net):
    """Register, tie or other driver of a net, behind buffers, delay cells and
    pairs of inverters, which placement repair inserts."""
    inverted = False
    last = None
    while True:
        if design.is_constant(net):
            return "constant", net
        found = design.driver.get(net)
        if found is None:
            return "port" if net.split("[")[0] in design.ports else "undriven", net
        inst, pin = found
        if netlist.BUFFER.match(inst.cell) or netlist.INVERTER.match(inst.cell):
            inverted ^= bool(netlist.INVERTER.match(inst.cell))
            last = inst.name
            net = inst.net("A")
            continue
        if netlist.TIE.match(inst.cell):
            return "constant", inst.name
        if netlist.REGISTER.match(inst.cell) and pin == "Q" and not inverted:
            return "register", inst.name
        return "logic", last if inverted else inst.name


def register_name(instance):
    return re.sub(r"\$_\w+$", "", instance)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--full", action="append", default=[], metavar="NAME:BITS",
                        help="register group that must keep bits 0 to BITS-1")
    arguments = parser.parse_args()

    with open(arguments.netlist) as text:
        design = netlist.Netlist(text.read())

    problems = []
    uses = collections.defaultdict(set)
    own = collections.Counter()
    for inst in design.instances:
        if not netlist.MACRO.match(inst.cell):
            continue
        macro = inst.name.split(".")[-2]
        for pin, nets in inst.pins.items():
            if pin in CLOCK_PINS or pin in netlist.OUTPUT_PINS:
                continue
            for net in nets:
                kind, name = source(design, net)
                if kind == "register":
                    uses[name].add((macro, pin))
                elif kind != "constant":
                    problems.append("%s.%s is driven by %s %s" % (macro, pin, kind, name))

    for register, pins in sorted(uses.items()):
        macros = {macro for macro, _ in pins}
        if len(macros) == 1:
            own[next(iter(macros))] += 1
            continue
        shared = all(SHARED_PINS.match(pin) for _, pin in pins)
        if not (shared and any(macros <= channel for channel in CHANNELS)):
            problems.append("%s drives %s" % (register, ", ".join(sorted("%s.%s" % use for use in pins))))

    registers = {register_name(inst.name) for inst in design.instances if netlist.REGISTER.match(inst.cell)}
    for item in arguments.full:
        name, bits = item.rsplit(":", 1)
        missing = [bit for bit in range(int(bits)) if "%s[%d]" % (name, bit) not in registers]
        if missing:
            problems.append("%s lacks bits %s" % (name, ", ".join(map(str, missing))))
        print("%-24s %d of %s bits" % (name, int(bits) - len(missing), bits))

    for macro in sorted(own):
        print("%-24s %d registers of its own" % (macro, own[macro]))
    for problem in problems:
        print("FAIL " + problem)
    if problems:
        sys.exit(1)
    print("PASS every macro pin from its own register or a tie")


if __name__ == "__main__":
    main()

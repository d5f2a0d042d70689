#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py   Scan chain lengths of a stitched netlist
# ==============================================================================
"""Trace each scan chain of a flat netlist back from its scan output.

The trace passes buffers, delay cells and inverters, and counts every scan
flip-flop whose output feeds the chain. It ends at an input port or at the
first cell that is neither. The lengths and polarities are written as
plusargs for the shift testbench. The trace only measures: a chain that does
not start at its own scan input is reported, and the shift simulation fails
on it.

    scan_chains.py NETLIST --chains 9 -o chains.f
"""

import argparse
import sys

import netlist


def trace(design, port):
    net = design.canonical(port)
    registers = 0
    inverted = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        if design.is_constant(net):
            return registers, inverted, "constant " + net
        found = design.driver.get(net)
        if found is None:
            return registers, inverted, net
        inst, pin = found
        if netlist.BUFFER.match(inst.cell) or netlist.INVERTER.match(inst.cell):
            inverted ^= int(bool(netlist.INVERTER.match(inst.cell)))
            net = inst.net("A")
        elif "SCD" in inst.pins and pin in ("Q", "Q_N"):
            registers += 1
            inverted ^= int(pin == "Q_N")
            net = inst.net("SCD")
        else:
            return registers, inverted, "%s (%s)" % (inst.name, inst.cell)
        if net is None:
            return registers, inverted, "an open pin of " + inst.name
    return registers, inverted, "a loop at " + net


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("-o", "--output", required=True, help="plusargs file")
    arguments = parser.parse_args()

    with open(arguments.netlist) as text:
        design = netlist.Netlist(text.read())

    plusargs = []
    print("chain  registers  inverted  starts at")
    for chain in range(arguments.chains):
        registers, inverted, start = trace(design, "scan_out[%d]" % chain)
        print("%5d  %9d  %8d  %s" % (chain, registers, inverted, start))
        if start != "scan_in[%d]" % chain:
            print("chain %d does not start at scan_in[%d]" % (chain, chain), file=sys.stderr)
        plusargs.append("+chain_length_%d=%d" % (chain, registers))
        plusargs.append("+chain_inverted_%d=%d" % (chain, inverted))

    with open(arguments.output, "w") as output:
        output.write("\n".join(plusargs) + "\n")


if __name__ == "__main__":
    main()

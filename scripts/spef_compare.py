#!/usr/bin/env python3
# ==============================================================================
# spef_compare.py   Net-by-net comparison of two SPEF files
# ==============================================================================

import argparse
import collections
import re
import sys

import numpy

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6}


def read_spef(path):
    """Per net: total, ground and coupling capacitance in pF, resistance in ohms."""
    names = {}
    nets = {}
    scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = float(words[1]) * UNITS[words[2].upper()] / 1e-12
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                net = nets[name] = {"total": float(words[2]) * scale, "ground": 0.0,
                                    "coupling": 0.0, "couplings": 0, "resistance": 0.0}
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif section == "map" and re.match(r"^\*\d+\s", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                words = line.split()
                if len(words) == 3:
                    net["ground"] += float(words[2]) * scale
                else:
                    net["coupling"] += float(words[3]) * scale
                    net["couplings"] += 1
            elif section == "res" and line.strip():
                net["resistance"] += float(line.split()[3])
    if scale is None or not nets:
        sys.exit(f"{path}: no capacitance unit or no net")
    return nets


def read_wiring(path):
    """Per net: routed length on each layer in um and the number of each via."""
    nets = {}
    inside = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if words and words[0] == "-":
                net = nets[words[1].replace("\\", "")] = collections.Counter()
            for keyword in ("ROUTED", "NEW"):
                if keyword not in words:
                    continue
                start = words.index(keyword)
                layer = words[start + 1]
                points = []
                index = start + 2
                while index < len(words):
                    if words[index] == "(":
                        points.append(words[index + 1:index + 3])
                        index += 4
                    elif words[index] == "RECT":
                        index += 6
                    else:
                        if "Via" in words[index]:
                            net["via " + words[index].split("_")[0]] += 1
                        index += 1
                x = y = None
                for previous, (next_x, next_y) in zip([None] + points, points):
                    new_x = x if next_x == "*" else int(next_x)
                    new_y = y if next_y == "*" else int(next_y)
                    if previous is not None:
                        net[layer] += (abs(new_x - x) + abs(new_y - y)) / 1000.0
                    x, y = new_x, new_y
    return nets


def fit(first, second, wiring):
    """Least-squares share of the difference per um of each layer and per via."""
    names = [name for name in first if name in second and name in wiring]
    keys = sorted({key for name in names for key in wiring[name]})
    matrix = numpy.array([[wiring[name].get(key, 0.0) for key in keys] + [1.0] for name in names])
    difference = numpy.array([(first[name]["total"] - second[name]["total"]) * 1e3 for name in names])
    weights, _, _, _ = numpy.linalg.lstsq(matrix, difference, rcond=None)
    residual = difference - matrix @ weights
    explained = 1 - (residual ** 2).sum() / ((difference - difference.mean()) ** 2).sum()
    print(f"fit of the net difference over {len(names)} nets, R2 {explained:.3f}")
    for index, key in enumerate(keys + ["per net"]):
        unit = "fF/um" if not key.startswith("via") and key != "per net" else "fF each"
        share = weights[index] * matrix[:, index].sum() / 1e3
        print(f"  {key:14} {weights[index]:+9.5f} {unit:8} {share:+8.3f} pF")


def main():
    parser = argparse.ArgumentParser(description="Compare the parasitics of two SPEF files net by net")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--largest", type=int, default=10)
    parser.add_argument("--def", dest="layout", help="DEF whose wiring the difference is fitted to")
    arguments = parser.parse_args()

    first = read_spef(arguments.first)
    second = read_spef(arguments.second)
    common = sorted(set(first) & set(second))

    print(f"{'':28} {'first':>14} {'second':>14} {'ratio':>8}")
    print(f"{'nets':28} {len(first):14d} {len(second):14d}")
    for key, label in (("total", "capacitance (pF)"), ("ground", "to ground (pF)"),
                       ("coupling", "coupling (pF)"), ("resistance", "resistance (kOhm)")):
        divisor = 1e3 if key == "resistance" else 1.0
        one = sum(net[key] for net in first.values()) / divisor
        two = sum(net[key] for net in second.values()) / divisor
        print(f"{label:28} {one:14.3f} {two:14.3f} {one / two:8.4f}")
    print(f"{'coupling entries':28} {sum(n['couplings'] for n in first.values()):14d} "
          f"{sum(n['couplings'] for n in second.values()):14d}")

    ratios = sorted(first[name]["total"] / second[name]["total"]
                    for name in common if second[name]["total"] > 0)
    quantiles = [ratios[int(share * (len(ratios) - 1))] for share in (0.01, 0.1, 0.5, 0.9, 0.99)]
    print("net ratio at 1, 10, 50, 90, 99%: " + ", ".join(f"{value:.4f}" for value in quantiles))
    differences = [abs(first[name]["total"] - second[name]["total"]) for name in common]
    print(f"largest net difference (fF): {max(differences) * 1e3:.4f}, nets that differ "
          f"by over 0.01 fF: {sum(1 for value in differences if value > 1e-5)} of {len(common)}")
    print(f"only in first: {len(set(first) - set(second))}, only in second: {len(set(second) - set(first))}")

    ranked = sorted(common, key=lambda name: first[name]["total"] - second[name]["total"], reverse=True)
    for name in ranked[:arguments.largest]:
        print(f"  {name:50} {first[name]['total'] * 1e3:9.3f} {second[name]['total'] * 1e3:9.3f} fF")

    if arguments.layout:
        fit(first, second, read_wiring(arguments.layout))
    return 0


if __name__ == "__main__":
    sys.exit(main())

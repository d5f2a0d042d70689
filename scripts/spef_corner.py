#!/usr/bin/env python3
# ==============================================================================
# spef_corner.py   Capacitance corner of a nominal SPEF
# ==============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file")
    parser.add_argument("nominal")
    parser.add_argument("output")
    parser.add_argument("--scale", type=float, required=True)
    arguments = parser.parse_args()

    nets = 0
    section = None
    with open(arguments.nominal) as source, open(arguments.output, "w") as target:
        for line in source:
            if line.startswith("*D_NET"):
                words = line.split()
                words[2] = f"{float(words[2]) * arguments.scale:.6g}"
                line = " ".join(words) + "\n"
                nets += 1
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                # Ground capacitance has three fields, coupling four
                words = line.split()
                if len(words) not in (3, 4):
                    sys.exit(f"unexpected capacitance line: {line.strip()}")
                words[-1] = f"{float(words[-1]) * arguments.scale:.6g}"
                line = " ".join(words) + "\n"
            target.write(line)

    if not nets:
        sys.exit(f"{arguments.nominal}: no net")
    print(f"{arguments.output}: {nets} nets, capacitance x {arguments.scale}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

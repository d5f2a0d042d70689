#!/usr/bin/env python3
# ==============================================================================
# eco_slack.py   Slack at a change's endpoints across sign-off runs
# ==============================================================================
"""Prints, for each sign-off timing folder given, the worst setup slack at the
slow corner and the worst hold slack over all corners of the functional mode,
overall and at the endpoints that contain each given text. A folder without
its path facts, or a text that matches no endpoint, is an error."""

import argparse
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


def read_facts(folder):
    setup, hold = [], []
    for corner in CORNERS:
        facts = Path(folder) / "timing" / "func" / corner / "sta.tsv"
        if not facts.is_file():
            raise SystemExit(f"FAIL no path facts in {facts}")
        with open(facts) as lines:
            for line in lines:
                field = line.rstrip("\n").split("\t")
                if field[0] != "slack" or len(field) < 7:
                    continue
                entry = (float(field[4]), field[5], field[6])
                if field[2] == "setup" and corner == CORNERS[0]:
                    setup.append(entry)
                elif field[2] == "hold":
                    hold.append(entry)
    return setup, hold


def worst(entries, text):
    chosen = [entry for entry in entries if text in entry[1]]
    return min(chosen) if chosen else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("endpoints", nargs="*", help="texts that select endpoints")
    args = parser.parse_args()

    status = 0
    for name, folder in args.run:
        setup, hold = read_facts(folder)
        print(f"run {name} ({folder})")
        for text in [""] + args.endpoints:
            label = text or "all endpoints"
            late, early = worst(setup, text), worst(hold, text)
            if late is None or early is None:
                print(f"FAIL {label}: no endpoint matches")
                status = 1
                continue
            print(f"  {label:32s} setup {late[0]:+.3f} {late[2]} -> {late[1]}")
            print(f"  {'':32s} hold  {early[0]:+.3f} {early[2]} -> {early[1]}")
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# port_slack.py   Worst setup slack from given input ports, from a timing run
# ==============================================================================
"""Reads the path facts (sta.tsv) that a sign-off timing run leaves for one
mode and corner, and prints the worst setup slack of the paths that start at
each named port, with the endpoint. Exits 1 when a port has no path, or when
a bound is given and a slack lies under it."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="sta.tsv of one mode and corner")
    parser.add_argument("ports", nargs="+")
    parser.add_argument("--endpoint", default="", help="only endpoints that contain this text")
    parser.add_argument("--least", type=float, help="smallest slack allowed (ns)")
    args = parser.parse_args()

    worst = {}
    with open(args.facts) as facts:
        for line in facts:
            field = line.rstrip("\n").split("\t")
            if field[:3] != ["slack", "max", "setup"] or len(field) < 7:
                continue
            slack, endpoint, start = float(field[4]), field[5], field[6]
            if start in args.ports and args.endpoint in endpoint:
                if start not in worst or slack < worst[start][0]:
                    worst[start] = (slack, endpoint)

    status = 0
    for port in args.ports:
        if port not in worst:
            print(f"FAIL {port}: no setup path found")
            status = 1
            continue
        slack, endpoint = worst[port]
        low = args.least is not None and slack < args.least
        print(f"{'FAIL' if low else 'PASS'} {port} {slack:+.3f} ns to {endpoint}")
        status |= low
    return status


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================================
# handoff_check.py   Presence and completeness of the hand-off views
# ==============================================================================

import argparse
import os
import re
import sys


def last_line(text):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    return lines[-1] if lines else ""


def fault(path, top):
    if not os.path.isfile(path):
        return "missing"
    if os.path.getsize(path) == 0:
        return "empty"

    # Stream records: HEADER first, ENDLIB last
    if path.endswith(".gds"):
        with open(path, "rb") as handle:
            head = handle.read(4)
            handle.seek(-4, os.SEEK_END)
            tail = handle.read(4)
        if head[2:4] != b"\x00\x02" or tail != b"\x00\x04\x04\x00":
            return "not a whole GDS stream"
        return None

    with open(path, errors="replace") as handle:
        text = handle.read()
    if path.endswith(".lef"):
        if not re.search(rf"^MACRO {top}$", text, re.M) or last_line(text) != "END LIBRARY":
            return "no whole macro"
    elif path.endswith(".lib"):
        if f'cell ("{top}")' not in text or last_line(text) != "}":
            return "no whole library"
    elif path.endswith(".v"):
        if not re.search(rf"^module {top}\b", text, re.M) or last_line(text) != "endmodule":
            return "no whole module"
    elif path.endswith(".spef"):
        if f'*DESIGN "{top}"' not in text or "*D_NET" not in text or last_line(text) != "*END":
            return "no whole net list"
    elif path.endswith(".sdc"):
        if "create_clock" not in text:
            return "no clock"
    else:
        return "unknown kind of view"
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that every hand-off view is there and whole")
    parser.add_argument("folder")
    parser.add_argument("views", nargs="+")
    parser.add_argument("--top", default="sccd")
    arguments = parser.parse_args()

    failed = 0
    for view in arguments.views:
        problem = fault(os.path.join(arguments.folder, view), arguments.top)
        if problem:
            print(f"FAIL {view}: {problem}")
            failed += 1
    print(f"{len(arguments.views) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

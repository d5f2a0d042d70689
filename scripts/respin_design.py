#!/usr/bin/env python3
# ==============================================================================
# respin_design.py   Design description of a patched copy
# ==============================================================================

"""Rewrites the design description of a patched copy (design.json, or the one
named second) so that its paths, read from the project's root, name the
copy's files, and tells the testbench where the copy's cases are."""

import json
import sys
from pathlib import Path


def main() -> int:
    tree = Path(sys.argv[1])
    path = tree / (sys.argv[2] if len(sys.argv) > 2 else "design.json")
    design = json.loads(path.read_text())
    prefix = tree.as_posix().rstrip("/") + "/"

    def moved(name: str) -> str:
        return prefix + name

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [moved(name) for name in bench["data"]]
    bench["plusargs"] = [f"{args} +cases={prefix}tests/cases/" for args in bench["plusargs"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])

    path.write_text(json.dumps(design, indent=2) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

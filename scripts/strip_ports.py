#!/usr/bin/env python3
# ==============================================================================
# strip_ports.py   Remove output ports from a flat gate netlist
# ==============================================================================
"""Copy a flat structural netlist without the named output ports.

The ports leave the module header and declarations, and every cell whose
output drives one of them goes too. Used where a port exists only for test
and has no counterpart in the RTL.

    strip_ports.py PORT [PORT ...] < in.v > out.v
"""

import re
import sys


def strip(text, ports):
    port_pattern = "|".join(re.escape(port) for port in ports)
    bit = re.compile(r"\\?(?:%s)(?:\s*\[\d+\])?\s*$" % port_pattern)

    header = re.compile(r"(module\s+\w+\s*\()(.*?)(\);)", re.S)
    match = header.search(text)
    names = [name.strip() for name in match.group(2).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[: match.start(2)] + ", ".join(kept) + text[match.end(2):]

    declaration = re.compile(r"^\s*output\s+(\[[^\]]*\]\s*)?(%s)\s*;\s*\n" % port_pattern, re.M)
    text = declaration.sub("", text)

    assign = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=.*?;\s*\n", re.M)
    text = assign.sub(lambda m: "" if bit.match(m.group(1)) else m.group(0), text)

    # Instances are written as "cell name ( .PIN(net), ... );".
    instance = re.compile(r"^\s*\S+\s+\S+\s*\((?:[^;]*?)\);\s*\n", re.M | re.S)
    connection = re.compile(r"\.\w+\s*\(\s*([^()]*?)\s*\)")

    def keep(found):
        nets = connection.findall(found.group(0))
        return "" if any(bit.match(net) for net in nets) else found.group(0)

    return instance.sub(keep, text)


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1:]))


if __name__ == "__main__":
    main()

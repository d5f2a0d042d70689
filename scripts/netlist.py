# ==============================================================================
# netlist.py   Reader for flat gate-level Verilog netlists
# ==============================================================================
"""Cells, nets and ports of one flat structural Verilog module.

Net names are kept as written, without the backslash of an escaped name, so
that an escaped name with brackets and a bit of a bus read alike.
"""

import re

# Output pins of the standard cells and SRAM macros of the kit
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "A_DOUT", "B_DOUT"}

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
REGISTER = re.compile(r"sg13g2_s?df\w*$")
MACRO = re.compile(r"RM_IHPSG13_\w+$")

TOKEN = re.compile(
    r"\\\S+"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+"
    r"|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?"
    r"|\d+"
    r"|\[\s*\d+\s*:\s*\d+\s*\]"
    r"|[{}(),.;=]"
)
CONSTANT = re.compile(r"\d*'[sS]?[bBoOdDhH]([0-9a-fA-FxXzZ_]+)$")


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins

    def net(self, pin):
        nets = self.pins.get(pin)
        return nets[0] if nets and len(nets) == 1 else None


class Netlist:
    def __init__(self, text):
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.alias = {}
        self._parse(text)
        self.driver = {}
        for inst in self.instances:
            inst.pins = {pin: [self.canonical(net) for net in nets] for pin, nets in inst.pins.items()}
            for pin, nets in inst.pins.items():
                if pin in OUTPUT_PINS:
                    for net in nets:
                        self.driver[net] = (inst, pin)

    def canonical(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_constant(self, net):
        return CONSTANT.match(net) is not None

    def _bits(self, name):
        name = re.sub(r"\s+", "", name.lstrip("\\"))
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]
        return [name]

    def _expression(self, tokens):
        if tokens and tokens[0] == "{":
            bits = []
            for token in tokens[1:-1]:
                if token != ",":
                    bits.extend(self._expression([token]))
            return bits
        if not tokens:
            return []
        if CONSTANT.match(tokens[0]):
            return [tokens[0]]
        return self._bits(tokens[0])

    def _parse(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in re.split(r";", text):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] == "endmodule":
                tokens = tokens[1:]
                if not tokens:
                    continue
            head = tokens[0]
            if head == "module":
                continue
            if head in ("input", "output", "inout", "wire"):
                width = None
                names = []
                for token in tokens[1:]:
                    if token.startswith("["):
                        msb, lsb = re.findall(r"\d+", token)
                        width = (int(msb), int(lsb))
                    elif token != ",":
                        names.append(re.sub(r"\s+", "", token.lstrip("\\")))
                for name in names:
                    if width:
                        self.widths[name] = width
                    if head != "wire":
                        self.ports[name] = head
                continue
            if head == "assign":
                split = tokens.index("=")
                left = self._expression(tokens[1:split])
                right = self._expression(tokens[split + 1:])
                for bit_left, bit_right in zip(left, right):
                    self.alias[bit_left] = bit_right
                continue
            if len(tokens) > 2 and tokens[2] == "(":
                self.instances.append(Instance(head, tokens[1].lstrip("\\"), self._connections(tokens[3:])))

    def _connections(self, tokens):
        pins = {}
        index = 0
        while index < len(tokens):
            if tokens[index] == "." and index + 2 < len(tokens):
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(tokens):
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self._expression(tokens[start:end])
                index = end + 1
            else:
                index += 1
        return pins

import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;:.=])
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


class Netlist:
    """A flat structural Verilog module, expanded to single bits."""

    def __init__(self, path):
        self.path = path
        self.top = None
        self.ports = {}              # bit name: input or output
        self.instances = {}          # name: master
        self.pins = {}               # name: {pin bit: net bit or constant}
        self.aliases = {}
        text = open(path).read()
        self.tokens = list(self._tokenize(text))
        self.index = 0
        self._parse()
        self._index_nets()

    # READING
    def _tokenize(self, text):
        position = 0
        line = 1
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{self.path}:{line}: cannot read {text[position:position + 30]!r}")
            kind = match.lastgroup
            value = match.group(0)
            if kind not in ("space", "comment"):
                if kind == "escaped":
                    kind, value = "name", value[1:]
                yield kind, value, line
            line += value.count("\n") if kind in ("space", "comment") else 0
            position = match.end()

    def _peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            return (None, None, None)
        return self.tokens[self.index + offset]

    def _take(self, expected=None):
        token = self._peek()
        if token[0] is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        self.index += 1
        return token

    def _fail(self, what):
        token = self._peek()
        raise NetlistError(f"{self.path}:{token[2]}: {what} at {token[1]!r}")

    def _parse(self):
        while self._peek()[0] is not None:
            kind, value, _ = self._take()
            if value != "module":
                self._fail("only modules are read")
            if self.top is not None:
                self._fail("a flat netlist has one module")
            self._module()

    def _module(self):
        self.top = self._take()[1]
        self.widths = {}
        if self._peek()[1] == "(":
            self._take("(")
            while self._peek()[1] != ")":
                self._take()
            self._take(")")
        self._take(";")
        while self._peek()[1] != "endmodule":
            keyword = self._peek()[1]
            if keyword in DECLARATIONS:
                self._declaration()
            elif keyword == "assign":
                self._assign()
            elif self._peek()[0] == "name":
                self._instance()
            else:
                self._fail("not a declaration, assignment or instance")
        self._take("endmodule")

    def _range(self):
        if self._peek()[1] != "[":
            return None
        self._take("[")
        msb = int(self._take()[1])
        self._take(":")
        lsb = int(self._take()[1])
        self._take("]")
        return msb, lsb

    def _declaration(self):
        keyword = self._take()[1]
        bits = self._range()
        while True:
            name = self._take()[1]
            self.widths[name] = bits
            if keyword in ("input", "output", "inout"):
                for bit in self._bits(name, bits):
                    self.ports[bit] = keyword
            if self._peek()[1] == ",":
                self._take(",")
                continue
            self._take(";")
            return

    @staticmethod
    def _bits(name, bits):
        if bits is None:
            return [name]
        msb, lsb = bits
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def _expression(self):
        """A net, a bit of a bus, a whole bus, a constant or a concatenation, as a list of bits from the left."""
        kind, value, line = self._peek()
        if value == "{":
            self._take("{")
            bits = []
            while True:
                bits.extend(self._expression())
                if self._peek()[1] == ",":
                    self._take(",")
                    continue
                self._take("}")
                return bits
        if kind == "number":
            self._take()
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01xXzZ_]+)", value)
            if not match:
                raise NetlistError(f"{self.path}:{line}: constant {value} is not binary")
            digits = match.group(3).replace("_", "").lower()
            width = int(match.group(1)) if match.group(1) else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"1'b{digit}" for digit in digits]
        if kind == "name":
            self._take()
            if self._peek()[1] == "[":
                self._take("[")
                high = int(self._take()[1])
                if self._peek()[1] == ":":
                    self._take(":")
                    low = int(self._take()[1])
                    self._take("]")
                    return self._bits(value, (high, low))
                self._take("]")
                return [f"{value}[{high}]"]
            if self.widths.get(value) is not None:
                return self._bits(value, self.widths[value])
            return [value]
        self._fail("not a connection")

    def _assign(self):
        self._take("assign")
        left = self._expression()
        self._take("=")
        right = self._expression()
        self._take(";")
        if len(left) != len(right):
            self._fail("assignment of unequal widths")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self):
        master = self._take()[1]
        if self._peek()[1] == "#":
            self._fail("parameters in a netlist")
        name = self._take()[1]
        self._take("(")
        pins = {}
        while self._peek()[1] != ")":
            self._take(".")
            pin = self._take()[1]
            self._take("(")
            bits = [] if self._peek()[1] == ")" else self._expression()
            self._take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for position, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
            if self._peek()[1] == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        self.instances[name] = master
        self.pins[name] = pins

    # CONNECTIVITY
    def net_of(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit

    def _index_nets(self):
        self.loads = {}              # net: [(instance, pin)]
        for name, pins in self.pins.items():
            for pin, bit in pins.items():
                self.loads.setdefault(self.net_of(bit), []).append((name, pin))

    def connected(self, net):
        return self.loads.get(self.net_of(net), [])


def load(path):
    try:
        return Netlist(path)
    except (OSError, NetlistError, ValueError) as error:
        sys.exit(f"netlist: {error}")

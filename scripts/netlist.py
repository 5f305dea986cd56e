"""Flat structural Verilog netlist"""
import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    """One flat module: declarations, assigns and cell instances with named connections"""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
        self.text = text
        self.tokens = [(m.lastindex, m.group(m.lastindex), m.start(), m.end()) for m in TOKEN.finditer(text)]
        self.name = None
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.declarations = []
        self.assigns = []
        self.instances = []
        self._parse()

    def _fail(self, index, message):
        start = self.tokens[min(index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, start) + 1
        raise ValueError(f"netlist line {line}: {message}")

    def _parse(self):
        tokens = self.tokens
        i = 0
        modules = 0
        while i < len(tokens):
            kind, value, start, _ = tokens[i]
            if value == "module":
                modules += 1
                if modules > 1:
                    self._fail(i, "a second module; the netlist must be flat")
                self.name = tokens[i + 1][1]
                i = self._skip_to(i, ";") + 1
            elif value == "endmodule":
                i += 1
            elif value in DECLARATIONS:
                end = self._skip_to(i, ";")
                self._declare(i, end)
                self.declarations.append(self.text[start:tokens[end][3]])
                i = end + 1
            elif value == "assign":
                end = self._skip_to(i, ";")
                equals = self._skip_to(i, "=")
                lhs, _ = self.expression(i + 1)
                rhs, _ = self.expression(equals + 1)
                if len(lhs) != len(rhs):
                    self._fail(i, "assign of unequal widths")
                self.assigns.append((lhs, rhs, self.text[start:tokens[end][3]]))
                i = end + 1
            elif kind in (1, 2):
                i = self._instance(i)
            else:
                self._fail(i, f"unexpected '{value}'")
        if self.name is None:
            raise ValueError("no module in the netlist")

    def _skip_to(self, i, symbol):
        while self.tokens[i][1] != symbol:
            i += 1
        return i

    def _declare(self, i, end):
        keyword = self.tokens[i][1]
        i += 1
        msb = lsb = None
        while i < end:
            value = self.tokens[i][1]
            if value == "[":
                msb = int(self.tokens[i + 1][1])
                lsb = int(self.tokens[i + 3][1])
                i += 5
                continue
            if value in ("wire", "reg", "logic", "signed"):
                i += 1
                continue
            if value != ",":
                if msb is not None:
                    self.ranges[value] = (msb, lsb)
                if keyword in ("input", "output", "inout"):
                    self.directions[value] = keyword
                    if value not in self.ports:
                        self.ports.append(value)
            i += 1

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expression(self, i):
        """Bits of the expression at token i, most significant first, and the next token's index"""
        kind, value = self.tokens[i][0], self.tokens[i][1]
        if value == "{":
            if self.tokens[i + 1][0] == 3 and self.tokens[i + 2][1] == "{":
                count = int(self.tokens[i + 1][1])
                inner, i = self.expression(i + 2)
                return inner * count, i + 1
            result = []
            i += 1
            while True:
                part, i = self.expression(i)
                result += part
                if self.tokens[i][1] == "}":
                    return result, i + 1
                i += 1
        if kind == 3:
            return self._constant(value), i + 1
        if kind in (1, 2):
            if self.tokens[i + 1][1] == "[":
                first = int(self.tokens[i + 2][1])
                if self.tokens[i + 3][1] == ":":
                    last = int(self.tokens[i + 4][1])
                    step = -1 if first >= last else 1
                    return [f"{value}[{index}]" for index in range(first, last + step, step)], i + 6
                return [f"{value}[{first}]"], i + 4
            return self.bits(value), i + 1
        self._fail(i, f"unexpected '{value}' in an expression")

    @staticmethod
    def _constant(value):
        if "'" not in value:
            return [f"'{bit}" for bit in format(int(value), "032b")]
        size, rest = value.split("'")
        base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "").lower()
        width = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
        if width:
            text = "".join(digit * width if digit in "xz?" else format(int(digit, 16), f"0{width}b") for digit in digits)
        else:
            text = format(int(digits), "b")
        size = int(size) if size else len(text)
        text = text.rjust(size, text[0] if text[0] in "xz" else "0")[-size:]
        return [f"'{bit}" for bit in text]

    def _instance(self, i):
        tokens = self.tokens
        cell = tokens[i][1]
        i += 1
        if tokens[i][1] == "#":
            depth = 0
            i += 1
            while True:
                depth += {"(": 1, ")": -1}.get(tokens[i][1], 0)
                i += 1
                if depth == 0:
                    break
        instance = Instance(cell, tokens[i][1])
        i += 1
        if tokens[i][1] != "(":
            self._fail(i, f"instance {instance.name} has no connection list")
        i += 1
        while tokens[i][1] != ")":
            if tokens[i][1] == ",":
                i += 1
                continue
            if tokens[i][1] != ".":
                self._fail(i, f"instance {instance.name} connects by position")
            pin = tokens[i + 1][1]
            i += 3
            if tokens[i][1] == ")":
                instance.pins[pin] = ([], "")
                i += 1
                continue
            start = tokens[i][2]
            bits, i = self.expression(i)
            instance.pins[pin] = (bits, self.text[start:tokens[i - 1][3]] + " ")
            if tokens[i][1] != ")":
                self._fail(i, f"instance {instance.name} pin {pin} is not closed")
            i += 1
        self.instances.append(instance)
        return self._skip_to(i, ";") + 1


def verilog_name(name):
    """The name as a Verilog identifier"""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "

"""Gate-level simulation helpers, with ASAP7 kit cell models in the L and SL flavours and a structural netlist reader."""

import pathlib
import re

KIT_MODELS = pathlib.Path("/opt/orfs/flow/platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ("L", "SL")


def write_kit_models(out_dir, clock_to_q="0.1"):
    """Writes one renamed copy of every kit file per flavour and returns the paths.

    The kit's flops switch in zero time, so a flop behind a deeper clock tree
    or a clock gate would see its neighbour's new value in the same time step.
    Every flop and latch output is delayed by clock_to_q (ns) to avoid that.
    """
    out_dir = pathlib.Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for name in KIT_FILES:
        source = KIT_MODELS / name
        if not source.is_file():
            raise FileNotFoundError(f"kit model {source} is missing")
        text = source.read_text()
        if "SEQ" in name:
            text, count = re.subn(r"\bbuf \((QN?), ", rf"buf #({clock_to_q}) (\1, ", text)
            if count == 0:
                raise RuntimeError(f"no flop output found in {source}")
        # Physical cells can come in the kit's own flavour too.
        for flavour in FLAVOURS + (("R",) if name == "empty.v" else ()):
            target = out_dir / name.replace("RVT", f"{flavour}VT").replace("empty", f"empty_{flavour}")
            target.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            written.append(target)
    return written


# Structural netlist reader for the Verilog that yosys and OpenROAD write

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|"[^"]*")
  | \\(?P<escaped>\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.S | re.X)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "signed", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.nets = set()
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]

    def port_bit(self, name, index):
        """Position of bit index in an MSB-first list of the port's bits."""
        msb, lsb = self.ranges[name]
        return msb - index if msb >= lsb else index - msb


class Instance:
    def __init__(self, master, name, pins, line):
        self.master = master
        self.name = name
        self.pins = pins
        self.line = line


def constant_bits(text):
    width, _, value = text.replace(" ", "").partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d == "x" else "zzzz" if d == "z" else format(int(d, 16), "04b") for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits[-width:].rjust(width, "x" if bits[0] == "x" else "z" if bits[0] == "z" else "0")
    return [("$const", bit) for bit in bits]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        line = 1
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise SyntaxError(f"{path}:{line}: unexpected text {text[position:match.start()][:40]!r}")
            line += text.count("\n", position, match.start())
            position = match.end()
            kind = match.lastgroup
            if kind != "skip":
                self.tokens.append((kind, match.group(kind), line))
            line += match.group(0).count("\n")
        if position != len(text):
            raise SyntaxError(f"{path}:{line}: unexpected text {text[position:position + 40]!r}")
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise SyntaxError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def line(self):
        return self.tokens[self.index][2]

    def number(self):
        return int(self.take())

    def identifier(self):
        kind, value, line = self.tokens[self.index]
        if kind not in ("name", "escaped"):
            raise SyntaxError(f"{self.path}:{line}: expected a name, found {value!r}")
        self.index += 1
        return value

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if self.tokens[self.index][0] == "number":
            text = self.take()
            return constant_bits(text) if "'" in text else constant_bits(f"32'd{text}")
        name = self.identifier()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take(":")
            low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        self.take("]")
        return [(name, high)]

    def declaration(self, module, kind):
        while self.peek() in ("reg", "signed", "wire"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            module.nets.add(name)
            if kind != "wire":
                module.ports[name] = kind
            if self.take() == ";":
                return

    def instance(self, module):
        line = self.line()
        master = self.identifier()
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins, line))

    def modules(self):
        found = {}
        module = None
        while self.index < len(self.tokens):
            word = self.peek()
            if word == "module":
                self.take()
                module = Module(self.identifier())
                if self.peek() == "(":
                    self.take("(")
                    while self.peek() != ")":
                        token = self.take()
                        if token != ",":
                            module.port_order.append(token)
                    self.take(")")
                self.take(";")
            elif word == "endmodule":
                self.take()
                found[module.name] = module
                module = None
            elif module is None:
                raise SyntaxError(f"{self.path}:{self.line()}: {word!r} outside a module")
            elif word in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(module, word)
            elif word == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise SyntaxError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.assigns.append((target, source))
            else:
                self.instance(module)
        return found


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    return Parser(text, str(path)).modules()

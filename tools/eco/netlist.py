# ============================================================================
# netlist.py
# Gate netlists, Liberty functions and random simulation
# ============================================================================

import gzip
import random
import re
from dataclasses import dataclass, field
from pathlib import Path


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
@dataclass
class Cell:
    name: str
    inputs: list = field(default_factory=list)
    outputs: dict = field(default_factory=dict)   # pin -> function text, or None
    kind: str = "comb"                            # comb, ff, latch, macro
    next_state: str = ""
    state_names: list = field(default_factory=list)
    state_pins: dict = field(default_factory=dict)  # output pin -> "IQ" or "IQN"
    data_pins: list = field(default_factory=list)


def _open(path):
    path = Path(path)
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


LIBERTY_ITEM = re.compile(
    r"\b(cell|pin|bus|ff|latch)\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{"
    r"|\b(direction|function|next_state|data_in)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    """Cells of the Liberty files, with their pins' directions and functions.

    The files are read as a stream of groups and attributes: a pin's
    direction and function follow its own group's header, and a cell's ff or
    latch comes after its pins, which holds for the kit's and OpenROAD's
    Liberty."""
    cells = {}
    for path in paths:
        with _open(path) as stream:
            text = stream.read()
        cell = pin = None
        state = None
        for match in LIBERTY_ITEM.finditer(text):
            group, name, key, value = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, Cell(name)) if name not in cells else None
                if cell is not None and cell.outputs:
                    cell = None
                pin = state = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name.split(",")[0].strip()
                state = None
            elif group in ("ff", "latch"):
                cell.kind = group
                state = [part.strip() for part in name.split(",")]
                pin = None
            elif key == "direction" and pin is not None:
                if value == "output":
                    cell.outputs.setdefault(pin, None)
                elif value in ("input", "inout") and pin not in cell.inputs:
                    cell.inputs.append(pin)
            elif key == "function" and pin is not None and pin in cell.outputs:
                cell.outputs[pin] = value
            elif key in ("next_state", "data_in") and state is not None:
                cell.next_state = value
                cell.state_names = state
    for cell in cells.values():
        if cell.kind in ("ff", "latch"):
            for pin, function in cell.outputs.items():
                cell.state_pins[pin] = (function or "").strip()
            cell.data_pins = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", cell.next_state)))
            if set(cell.state_pins.values()) - set(cell.state_names):
                raise NetlistError(f"{cell.name}: outputs {cell.state_pins} are not its state")
        elif not cell.outputs or any(function is None for function in cell.outputs.values()):
            cell.kind = "macro"
    return cells


def _block(text, start):
    """The text inside the braces that open at text[start]."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise NetlistError("unbalanced braces in Liberty")


def _groups(body, kinds):
    """Groups of these kinds at the body's own level, with their names."""
    pattern = re.compile(r"\b(" + "|".join(kinds) + r")\s*\(\s*\"?([\w$\[\]:]+)\"?\s*\)\s*\{")
    depth = 0
    index = 0
    while index < len(body):
        char = body[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0 and char in "pb":
            match = pattern.match(body, index)
            if match and (index == 0 or not (body[index - 1].isalnum() or body[index - 1] == "_")):
                inner = _block(body, match.end() - 1)
                yield match.group(1), match.group(2), inner
                index = match.end() + len(inner) + 1
                continue
        index += 1


def compile_function(text, mask):
    """A Python function of a dict of pin values for a Liberty function."""
    expression = text.strip()
    if expression in ("0", "1"):
        value = mask if expression == "1" else 0
        return (lambda values: value), []
    pins = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", expression)))
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    code = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", code)
    try:
        function = eval(f"lambda v: ({code}) & {mask}")
    except SyntaxError as error:
        raise NetlistError(f"function '{text}': {error}") from error
    return function, pins


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bhdBHD][0-9a-fA-FxzXZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)


def tokens(text):
    position = 0
    out = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"netlist: cannot read at '{text[position:position + 40]}'")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        out.append((match.lastgroup, value))
    return out


@dataclass
class Inst:
    name: str
    master: str
    pins: dict = field(default_factory=dict)   # pin bit -> net


class Netlist:
    """One flat module: ports, instances and their bit-level connections."""

    def __init__(self, path, module=None):
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.assigns = []
        self.widths = {}
        toks = tokens(Path(path).read_text())
        modules = self._split(toks)
        if module is None:
            if len(modules) != 1:
                raise NetlistError(f"{path}: {len(modules)} modules, name the top")
            module = next(iter(modules))
        if module not in modules:
            raise NetlistError(f"{path}: no module {module}")
        self.module = module
        self._read(modules[module])

    @staticmethod
    def _split(toks):
        modules = {}
        index = 0
        while index < len(toks):
            if toks[index] == ("name", "module"):
                name = toks[index + 1][1]
                end = index
                while toks[end] != ("name", "endmodule"):
                    end += 1
                modules[name] = toks[index + 2:end]
                index = end
            index += 1
        return modules

    def _read(self, toks):
        # Header port list
        index = 0
        while toks[index][1] != ";":
            index += 1
        index += 1
        statements = []
        current = []
        for token in toks[index:]:
            current.append(token)
            if token[1] == ";":
                statements.append(current)
                current = []
        for statement in statements:
            head = statement[0][1]
            if head in ("input", "output", "inout", "wire"):
                self._declare(statement)
            elif head == "assign":
                equal = [t[1] for t in statement].index("=")
                lhs = self._bits(statement[1:equal])
                rhs = self._bits(statement[equal + 1:-1])
                if len(lhs) != len(rhs):
                    raise NetlistError(f"assign of {len(rhs)} bits to {len(lhs)}")
                self.assigns.extend(zip(lhs, rhs))
            else:
                self._instance(statement)

    def _declare(self, statement):
        kind = statement[0][1]
        rest = statement[1:-1]
        msb = lsb = None
        if rest and rest[0][1] == "[":
            msb, lsb = int(rest[1][1]), int(rest[3][1])
            rest = rest[5:]
        for token in rest:
            if token[1] == ",":
                continue
            name = token[1]
            bits = [name] if msb is None else [f"{name}[{i}]" for i in _range(msb, lsb)]
            if msb is not None:
                self.widths[name] = (msb, lsb)
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            elif kind == "inout":
                raise NetlistError(f"inout port {name}")

    def _bits(self, toks):
        """Net bits of an expression, most significant first."""
        toks = [t for t in toks]
        if not toks:
            return []
        if toks[0][1] == "{":
            bits = []
            depth = 0
            part = []
            for token in toks[1:-1]:
                if token[1] == "{":
                    depth += 1
                elif token[1] == "}":
                    depth -= 1
                if token[1] == "," and depth == 0:
                    bits.extend(self._bits(part))
                    part = []
                else:
                    part.append(token)
            bits.extend(self._bits(part))
            return bits
        kind, value = toks[0]
        if kind == "number":
            if "'" not in value:
                raise NetlistError(f"bare number {value} in a connection")
            width, literal = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[literal[0].lower()]
            digits = literal[1:].replace("_", "")
            if any(c in "xzXZ" for c in digits):
                raise NetlistError(f"constant {value} is not two-valued")
            number = int(digits, base)
            return ["1'b1" if (number >> i) & 1 else "1'b0" for i in reversed(range(int(width)))]
        if len(toks) == 1:
            if value in self.widths and kind == "name":
                msb, lsb = self.widths[value]
                return [f"{value}[{i}]" for i in _range(msb, lsb)]
            return [value]
        if toks[1][1] == "[":
            if len(toks) == 4:
                return [f"{value}[{toks[2][1]}]"]
            msb, lsb = int(toks[2][1]), int(toks[4][1])
            return [f"{value}[{i}]" for i in _range(msb, lsb)]
        raise NetlistError(f"cannot read expression {' '.join(t[1] for t in toks)}")

    def _instance(self, statement):
        master = statement[0][1]
        name = statement[1][1]
        if statement[2][1] != "(":
            raise NetlistError(f"instance {name} of {master}: parameters or arrays are not read")
        inst = Inst(name, master)
        index = 3
        while index < len(statement) - 2:
            if statement[index][1] == ",":
                index += 1
                continue
            if statement[index][1] != ".":
                raise NetlistError(f"instance {name}: positional connection")
            pin = statement[index + 1][1]
            depth = 0
            start = index + 2
            end = start
            while True:
                if statement[end][1] == "(":
                    depth += 1
                elif statement[end][1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self._bits(statement[start + 1:end])
            if len(bits) == 1 and "[" not in pin:
                inst.pins[pin] = bits[0]
            elif len(bits) > 1:
                for offset, bit in enumerate(bits):
                    inst.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            elif len(bits) == 1:
                inst.pins[pin] = bits[0]
            index = end + 1
        self.insts[name] = inst


def _range(msb, lsb):
    return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)


# ----------------------------------------------------------------------------
# Connectivity and simulation
# ----------------------------------------------------------------------------
def norm(name):
    return name.replace("\\", "")


class Design:
    """A netlist bound to its Liberty cells, with drivers and loads."""

    def __init__(self, netlist, cells, width=1024, seed=1):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.functions = {}
        self.alias = {}
        for lhs, rhs in netlist.assigns:
            self.alias[lhs] = rhs
        self.rebuild()

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def cell(self, inst):
        cell = self.cells.get(inst.master)
        if cell is None:
            raise NetlistError(f"no Liberty cell {inst.master} for {inst.name}")
        return cell

    def is_output(self, inst, pin):
        cell = self.cell(inst)
        return pin in cell.outputs or pin.split("[")[0] in cell.outputs

    def rebuild(self):
        self.driver = {}
        self.loads = {}
        for port in self.netlist.inputs:
            self.driver[port] = ("port", port)
        for inst in self.netlist.insts.values():
            if not inst.pins:
                continue
            for pin, net in inst.pins.items():
                net = self.net(net)
                if self.is_output(inst, pin):
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (inst.name, pin)
                else:
                    self.loads.setdefault(net, []).append((inst.name, pin))
        self.values = {}

    # ---- boundary values
    # Per block, a bus takes one mode: a density of ones (even odds, one in
    # 2**k, or the complement) or a small integer (below 4, 16 or 64) on its
    # low bits with the rest zero, as addresses and counts are.
    MODES = (("density", 0), ("density", 1), ("density", 3), ("density", 5),
             ("density", -1), ("density", -3), ("integer", 4), ("integer", 16),
             ("integer", 64))

    def _mode(self, bus, block):
        cache = self.__dict__.setdefault("_modes", {})
        if (bus, block) not in cache:
            generator = random.Random(f"{self.seed}:{bus}:{block}")
            mode = generator.choice(self.MODES)
            values = [generator.randrange(mode[1]) for _ in range(64)] if mode[0] == "integer" else None
            cache[(bus, block)] = (mode, values)
        return cache[(bus, block)]

    def variable(self, *key):
        """Random bits in blocks of 64 patterns, each block in its bus's mode
        for that block, so that decodes of small values and rare terms are
        hit while other buses sit in other modes."""
        name = norm(key[-1])
        base = name.split("$")[0]
        indices = re.findall(r"\[(\d+)\]", base)
        bit = int(indices[-1]) if indices else 0
        bus = re.sub(r"\[\d+\]$", "", base)
        bus = re.sub(r"\[\d+\]", "", bus) if not indices else bus
        generator = random.Random(f"{self.seed}:" + "|".join(norm(k) for k in key))
        value = 0
        for block in range(self.width // 64):
            (kind, amount), values = self._mode(bus, block)
            if kind == "integer":
                word = sum(((v >> bit) & 1) << position for position, v in enumerate(values))
            else:
                word = generator.getrandbits(64)
                for _ in range(abs(amount)):
                    word = word & generator.getrandbits(64) if amount > 0 else word | generator.getrandbits(64)
            value |= word << (64 * block)
        return value

    def state_value(self, inst, pin, variables):
        cell = self.cell(inst)
        key = norm(inst.name)
        value = variables.get(key)
        if value is None:
            value = self.variable("state", key)
        return value if cell.state_pins[pin] in ("IQ",) else value ^ self.mask

    def value(self, net, variables=None, overrides=None):
        """Signature of a net; variables give states by register name."""
        variables = variables or {}
        memo = {} if (variables or overrides) else self.values
        stack = [self.net(net)]
        while stack:
            name = stack[-1]
            if name in memo:
                stack.pop()
                continue
            if overrides and name in overrides:
                memo[name] = overrides[name]
                stack.pop()
                continue
            if name in ("1'b0", "1'b1"):
                memo[name] = self.mask if name == "1'b1" else 0
                stack.pop()
                continue
            source = self.driver.get(name)
            if source is None:
                memo[name] = 0
                stack.pop()
                continue
            inst_name, pin = source
            if inst_name == "port":
                memo[name] = self.variable("port", pin)
                stack.pop()
                continue
            inst = self.netlist.insts[inst_name]
            cell = self.cell(inst)
            if cell.kind in ("ff", "latch"):
                memo[name] = self.state_value(inst, pin, variables)
                stack.pop()
                continue
            if cell.kind == "macro":
                memo[name] = self.variable("macro", inst.name, pin)
                stack.pop()
                continue
            key = (cell.name, pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell.outputs[pin], self.mask)
            function, pins = self.functions[key]
            missing = [self.net(inst.pins.get(p, "1'b0")) for p in pins]
            missing = [m for m in missing if m not in memo]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: memo[self.net(inst.pins.get(p, "1'b0"))] for p in pins}
            memo[name] = function(inputs)
            stack.pop()
            if len(stack) > 100000:
                raise NetlistError("combinational loop")
        return memo[self.net(net)]

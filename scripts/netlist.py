import gzip
import os
import re
from pathlib import Path

TOKEN = re.compile(r"""
    \\\S+                       # escaped identifier
  | [A-Za-z_][A-Za-z0-9_$]*     # identifier
  | \d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+
  | \d+
  | \S
""", re.VERBOSE)

PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins  # pin name to a list of bit nets, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []  # (left bit, right bit)

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def strip_name(name):
    return name[1:] if name.startswith("\\") else name


def read_text(path):
    path = Path(path)
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return text


def tokens_of(text):
    return TOKEN.findall(text)


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def statement(self):
        words = []
        while self.peek() != ";":
            words.append(self.take())
        self.take(";")
        return words

    def range_of(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def bit_list(self, module):
        """One connection, as bit nets, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.bit_list(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token == ")":
            return []
        token = self.take()
        constant = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", token)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "").rjust(width, "0")
            return [f"1'b{digit}" for digit in digits[-width:]]
        if re.fullmatch(r"\d+'.*", token):
            raise NetlistError(f"{self.source}: constant {token} is not binary")
        name = strip_name(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(strip_name(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(strip_name(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                width = (None, None)
                if self.peek() == "[":
                    width = self.range_of()
                names = [strip_name(word) for word in self.statement() if word != ","]
                for name in names:
                    if width[0] is not None:
                        module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                continue
            if token == "assign":
                self.take()
                left = self.bit_list(module)
                self.take("=")
                right = self.bit_list(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
                continue
            cell = self.take()
            if not re.fullmatch(r"\\?[A-Za-z_][\w$]*", cell) and not cell.startswith("\\"):
                raise NetlistError(f"{self.source}: cannot read statement starting '{cell}' in {module.name}")
            if self.peek() == "#":
                raise NetlistError(f"{self.source}: parameterised instance of {cell} in {module.name}")
            name = strip_name(self.take())
            pins = {}
            self.take("(")
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                if self.peek() != ".":
                    raise NetlistError(f"{self.source}: instance {name} connects by order")
                self.take(".")
                pin = strip_name(self.take())
                self.take("(")
                pins[pin] = self.bit_list(module)
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append(Instance(strip_name(cell), name, pins))


def read_netlists(paths):
    """All modules of the given files, by name."""
    modules = {}
    for path in paths:
        parser = Parser(tokens_of(read_text(path)), str(path))
        while parser.peek() is not None:
            token = parser.peek()
            if token == "module":
                module = parser.module()
                if module.name in modules:
                    raise NetlistError(f"{path}: module {module.name} is defined twice")
                modules[module.name] = module
            elif token.startswith("`"):
                parser.take()
                parser.take()
            else:
                raise NetlistError(f"{path}: cannot read '{token}' outside a module")
    return modules


def vt_of(cell):
    match = VT_SUFFIX.search(cell)
    return match.group(1) if match else None


def is_physical(cell):
    return bool(PHYSICAL_CELLS.match(cell))


def read_lef_pins(paths):
    """Pin directions of every macro in the given LEF files."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Connectivity:
    """Drivers and loads of every bit net of one module, assigns resolved."""

    def __init__(self, module, cell_pins, modules=None):
        self.module = module
        alias = {}

        def root(net):
            while net in alias:
                net = alias[net]
            return net

        for left, right in module.assigns:
            left_root, right_root = root(left), root(right)
            if left_root != right_root:
                alias[left_root] = right_root
        self.root = root
        self.driver = {}
        self.loads = {}
        for port in module.ports:
            for bit in module.bits(port):
                if module.directions.get(port) == "input":
                    self.driver[root(bit)] = ("port", bit)
                else:
                    self.loads.setdefault(root(bit), []).append(("port", bit))
        for instance in module.instances:
            directions = self.directions_of(instance.cell, cell_pins, modules)
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{module.name}: cell {instance.cell} has no pin {pin} in the LEF")
                for index, bit in enumerate(bits):
                    bit_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = root(bit)
                    if direction == "output":
                        self.driver[net] = (instance, bit_pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, bit_pin))
        self.by_name = {instance.name: instance for instance in module.instances}

    @staticmethod
    def directions_of(cell, cell_pins, modules):
        if cell in cell_pins:
            return cell_pins[cell]
        if modules and cell in modules:
            return modules[cell].directions
        raise NetlistError(f"cell {cell} is neither in the LEF nor a module of the netlists")

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits:
            return None
        return self.root(bits[0])


def kit_lefs():
    platform = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef"))
    paths = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    missing = [str(path) for path in paths if not path.exists()]
    if missing:
        raise NetlistError(f"kit LEF missing: {' '.join(missing)}")
    return paths


def read_chains(path):
    """Chain number to its instances in shift order."""
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            raise NetlistError(f"{path}: header is not chain, position, instance")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 3 or not fields[0].isdigit() or not fields[1].isdigit():
                raise NetlistError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chain = chains.setdefault(int(fields[0]), [])
            if int(fields[1]) != len(chain):
                raise NetlistError(f"{path}:{number}: position {fields[1]} out of order")
            chain.append(fields[2])
    return chains


def verilog_name(module, net):
    """A bit net as it must be written back into the module's text."""
    if net.startswith("1'b"):
        return net
    match = re.fullmatch(r"([A-Za-z_]\w*)\[(\d+)\]", net)
    if match and match.group(1) in module.widths:
        return net
    if re.fullmatch(r"[A-Za-z_]\w*", net):
        return net
    return f"\\{net} "


def replace_pin(text, instance_name, pin, net_text):
    """The text with one pin of one instance connected elsewhere."""
    block = re.search(re.escape("\\" + instance_name) + r"\s+\(.*?\);", text, flags=re.S)
    if block is None:
        block = re.search(r"\b" + re.escape(instance_name) + r"\s+\(.*?\);", text, flags=re.S)
    if block is None:
        raise NetlistError(f"instance {instance_name} not found in the text")
    new_block, count = re.subn(r"\." + pin + r"\((?:[^()]|\\\S+ )*?\)", f".{pin}({net_text})", block.group(0), count=1)
    if count != 1:
        raise NetlistError(f"instance {instance_name} has no pin {pin} in the text")
    return text[:block.start()] + new_block + text[block.end():]

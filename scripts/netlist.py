"""Reader of the structural Verilog that the layout tools write, and scan chain tracing."""

import re

# cells that a chain may pass through
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_")
INVERTER = re.compile(r"^INV\w*_ASAP7_")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:;=]")


class ReadError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name: (direction, msb, lsb) with msb None for a scalar
        self.nets = {}        # name: (msb, lsb)
        self.instances = []   # (cell, name, {pin: [bits]})
        self.assigns = []     # (lhs bits, rhs bits)

    def bits(self, name):
        declared = self.ports.get(name)
        width = (declared[1], declared[2]) if declared else self.nets.get(name)
        if width is None or width[0] is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base != "b":
        number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
        digits = format(number, "b")
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


def expression_bits(module, tokens):
    """Bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise ReadError(f"concatenation without end in {module.name}")
        parts, depth, current = [], 0, []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            if token in ("{", "["):
                depth += 1
            elif token in ("}", "]"):
                depth -= 1
            current.append(token)
        parts.append(current)
        return [bit for part in parts for bit in expression_bits(module, part)]
    if "'" in tokens[0]:
        return constant_bits(tokens[0])
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and tokens[-1] == "]":
        if len(tokens) == 4:
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) == 6 and tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise ReadError(f"cannot read connection {' '.join(tokens)} in {module.name}")


def read_verilog(path, skip=PHYSICAL):
    """Returns {module name: Module} of a structural netlist.

    A statement that cannot be read, such as one cut off at the end of a
    truncated file, is a ReadError."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")
    try:
        return parse_verilog(path, text, skip)
    except (IndexError, ValueError, KeyError) as error:
        raise ReadError(f"{path}: a statement cannot be read ({type(error).__name__}: {error})")


def parse_verilog(path, text, skip):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    module = None
    for statement in text.split(";"):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        if tokens[0] == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
        key = tokens[0]
        if key == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            continue
        if module is None:
            raise ReadError(f"{path}: statement outside a module: {' '.join(tokens[:6])}")
        if key in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            msb = lsb = None
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in [token for token in rest if token != ","]:
                if key == "wire":
                    module.nets.setdefault(name, (msb, lsb))
                else:
                    module.ports[name] = (key, msb, lsb)
        elif key == "assign":
            equals = tokens.index("=")
            module.assigns.append((expression_bits(module, tokens[1:equals]),
                                   expression_bits(module, tokens[equals + 1:])))
        else:
            cell, name = tokens[0], tokens[1]
            if skip and skip.match(cell):
                continue
            if tokens[2] != "(" or tokens[-1] != ")":
                raise ReadError(f"{path}: cannot read instance {' '.join(tokens[:6])}")
            pins = {}
            index = 3
            while index < len(tokens) - 1:
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    raise ReadError(f"{path}: cannot read the pins of {name}")
                pin = tokens[index + 1]
                depth, end = 0, index + 2
                while True:
                    depth += tokens[end] == "("
                    depth -= tokens[end] == ")"
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = expression_bits(module, tokens[index + 3:end])
                index = end + 1
            module.instances.append((cell, name, pins))
    if module is not None:
        raise ReadError(f"{path}: module {module.name} has no endmodule")
    if not modules:
        raise ReadError(f"{path}: no module")
    return modules


class Nets:
    """Connectivity of one module, with assigned nets merged."""

    def __init__(self, module):
        self.parent = {}
        for lhs, rhs in module.assigns:
            if len(lhs) != len(rhs):
                raise ReadError(f"{module.name}: assign of {len(rhs)} bits to {len(lhs)}")
            for left, right in zip(lhs, rhs):
                self.join(left, right)
        self.loads = {}
        self.pins = {}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    net = self.find(bit)
                    self.loads.setdefault(net, []).append((name, cell, pin_bit))
                    self.pins[(name, pin_bit)] = net

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def trace_chains(module, chain_count, block_chains=None):
    """Follows each chain from scan_in[i] through scan flops, buffers, inverters and blocks.

    Returns a list of {flops, inverters, blocks, end, problem} in chain order. block_chains gives,
    for a block cell, {chain index: (flops, inverters)} of the chains inside it."""
    nets = Nets(module)
    block_chains = block_chains or {}
    outputs = {nets.find(bit): bit for name, (direction, _, _) in module.ports.items()
               if direction == "output" for bit in module.bits(name) if bit.startswith("scan_out")}
    chains = []
    for index in range(chain_count):
        chain = {"flops": [], "inverters": 0, "blocks": [], "end": None, "problem": None}
        net = nets.find(f"scan_in[{index}]")
        visited = set()
        while chain["problem"] is None and chain["end"] is None:
            # The next stop lies behind any number of buffers and inverters.
            stops, frontier = [], [(net, 0)]
            while frontier:
                current, inversions = frontier.pop()
                if current in visited:
                    stops.append(("loop", current, inversions))
                    continue
                visited.add(current)
                if current in outputs:
                    stops.append(("port", outputs[current], inversions))
                for name, cell, pin in nets.loads.get(current, []):
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        stops.append(("flop", name, inversions))
                    elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                        frontier.append((nets.pins.get((name, "Y")), inversions + bool(INVERTER.match(cell))))
                    elif cell in block_chains and pin.startswith("scan_in["):
                        stops.append(("block", (name, cell, int(pin[8:-1])), inversions))
            if len(stops) != 1:
                found = ", ".join(f"{kind} {what}" for kind, what, _ in stops[:3]) or "nothing"
                chain["problem"] = f"after {len(chain['flops'])} flops the chain reaches {found}"
                break
            kind, what, inversions = stops[0]
            chain["inverters"] += inversions
            if kind == "port":
                chain["end"] = what
            elif kind == "loop":
                chain["problem"] = f"after {len(chain['flops'])} flops the chain loops back"
            elif kind == "flop":
                chain["flops"].append(what)
                net = nets.pins.get((what, "QN"))
            else:
                name, cell, inner = what
                flops, inverters = block_chains[cell][inner]
                chain["blocks"].append((name, inner, flops))
                chain["flops"].extend(f"{name}/{inner}:{position}" for position in range(flops))
                chain["inverters"] += inverters
                net = nets.pins.get((name, f"scan_out[{inner}]"))
            if net is None:
                chain["problem"] = f"after {len(chain['flops'])} flops the chain has no next net"
        if chain["end"] is not None and chain["end"] != f"scan_out[{index}]":
            chain["problem"] = f"chain ends at {chain['end']}"
        chains.append(chain)
    return chains, nets

# Structural Verilog netlists: reader, cell pin directions and scan chain tracing
import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\],;.:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name: (direction, msb, lsb)
        self.widths = {}  # bus name: (msb, lsb)
        self.instances = []  # (master, name, {pin: [bits, msb first]})
        self.assigns = []  # (left bits, right bits)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None, None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            width, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width or 32)))]
        if token.startswith("\\"):
            return [token]
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{token}[{msb}]"]
        if token in module.widths:
            msb, lsb = module.widths[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{i}]" for i in range(msb, lsb + step, step)]
        return [token]

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                msb, lsb = self.range()
                while True:
                    name = self.take()
                    if token != "wire":
                        module.ports[name] = (token, msb, lsb)
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((token, name, pins))


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            parser = Parser(handle.read())
        while parser.peek() is not None:
            token = parser.take()
            if token == "module":
                module = parser.module()
                modules[module.name] = module
    return modules


def model_directions(paths):
    """Output pin names of every module or primitive in simulation model files."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            tokens = re.findall(r"[A-Za-z_]\w*|\[[^\]]*\]|[;,()]", COMMENT.sub(" ", handle.read()))
        name = None
        direction = None
        for index, token in enumerate(tokens):
            if token in ("module", "primitive"):
                name = tokens[index + 1]
                outputs[name] = set()
                direction = None
            elif token in ("input", "output", "inout"):
                direction = token
            elif token in (";", ")") or token in ("endmodule", "endprimitive"):
                direction = None
            elif direction == "output" and name and token not in ("reg", "wire", "logic") and not token.startswith("["):
                if token != ",":
                    outputs[name].add(token)
    return outputs


class Connectivity:
    """Nets of one module, with assign aliases merged, as loads and drivers."""

    def __init__(self, module, outputs):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.cells = {}
        for master, name, pins in module.instances:
            self.cells[name] = (master, pins)
            cell_outputs = outputs.get(master, set())
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    entry = (name, pin, len(bits) - 1 - index)
                    if pin in cell_outputs:
                        self.drivers[self.net(bit)].append(entry)
                    else:
                        self.loads[self.net(bit)].append(entry)
        self.port_of = defaultdict(list)
        for port, (direction, msb, lsb) in module.ports.items():
            for bit in module.port_bits(port):
                self.port_of[self.net(bit)].append((direction, bit))

    def root(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.root(a), self.root(b)
        if a != b:
            self.parent[a] = b

    def net(self, bit):
        return self.root(bit)

    def pin_net(self, instance, pin, index=0):
        bits = self.cells[instance][1].get(pin, [])
        return self.net(bits[len(bits) - 1 - index]) if bits else None


SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^D[HL]Lx\d")


def follow(connectivity, start, terminal, limit=64):
    """Terminals reached from a net through buffers and inverters, with their inversion."""
    found = []
    queue = [(start, 0, 0)]
    seen = {start}
    while queue:
        net, parity, depth = queue.pop()
        for name, pin, index in connectivity.loads[net]:
            master = connectivity.cells[name][0]
            stop = terminal(master, pin)
            if stop:
                found.append((name, pin, index, parity))
            elif depth < limit:
                # Lockup latches pass the data within the cycle, like buffers.
                if BUFFER.match(master) or INVERTER.match(master):
                    after = connectivity.pin_net(name, "Y")
                elif LATCH.match(master) and pin == "D":
                    after = connectivity.pin_net(name, "Q")
                else:
                    continue
                if after is not None and after not in seen:
                    seen.add(after)
                    queue.append((after, parity ^ bool(INVERTER.match(master)), depth + 1))
        for direction, bit in connectivity.port_of[net]:
            if direction == "output" and bit.startswith("scan_out["):
                found.append((None, bit, 0, parity))
    return found


def trace_chains(module, outputs, blocks=None, chains=None):
    """Each scan chain from scan_in[i] to scan_out[i]: flop count, inversion and faults.

    blocks maps a hardened block's module name to its own traced chains, so
    that a chain passing through an instance of it adds that chain's flops.
    """
    blocks = blocks or {}
    connectivity = Connectivity(module, outputs)
    scan_ins = module.port_bits("scan_in")
    count = len(scan_ins) if chains is None else chains

    def terminal(master, pin):
        return (SCAN_FLOP.match(master) and pin == "SI") or (master in blocks and pin == "scan_in")

    results = []
    visited = defaultdict(int)
    for chain in range(count):
        net = connectivity.net(f"scan_in[{chain}]")
        flops = 0
        parity = 0
        fault = None
        members = []
        block_names = []
        for step in range(100000):
            reached = follow(connectivity, net, terminal)
            if len(reached) != 1:
                where = "scan_in" if step == 0 else "the last flop"
                if not reached:
                    fault = f"broken after {flops} flops: {where} reaches no scan input or scan_out"
                else:
                    names = ", ".join(f"{n or 'port'}/{p}" for n, p, _, _ in reached[:4])
                    fault = f"forks after {flops} flops into {len(reached)} ends ({names})"
                break
            name, pin, index, inversion = reached[0]
            parity ^= inversion
            if name is None:
                if pin != f"scan_out[{chain}]":
                    fault = f"ends on {pin} after {flops} flops"
                break
            visited[name] += 1
            master = connectivity.cells[name][0]
            if master in blocks:
                block_names.append(name)
                inner = blocks[master][index]
                if inner["fault"]:
                    fault = f"inside {name} chain {index}: {inner['fault']}"
                    break
                flops += inner["length"]
                parity ^= inner["parity"]
                net = connectivity.pin_net(name, "scan_out", index)
            else:
                flops += 1
                parity ^= 1
                members.append(name)
                net = connectivity.pin_net(name, "QN")
            if net is None:
                fault = f"broken after {flops} flops: {name} output is open"
                break
        else:
            fault = "loops"
        results.append({"chain": chain, "length": flops, "parity": parity, "fault": fault, "members": members,
                        "blocks": block_names})

    # Every scan flop on exactly one chain, every block chain used once
    faults = []
    stray = defaultdict(list)
    for name, (master, pins) in connectivity.cells.items():
        uses = visited.get(name, 0)
        if SCAN_FLOP.match(master) and uses != 1:
            stray[uses].append(name)
        if master in blocks and uses != len(blocks[master]):
            faults.append(f"{name} has {len(blocks[master])} chains, {uses} of them stitched")
    for uses, names in sorted(stray.items()):
        faults.append(f"{len(names)} scan flops on {uses} chains, such as {', '.join(names[:3])}")
    return results, faults


def scan_enable_faults(module, outputs, blocks=()):
    """Scan flops and blocks whose SE or scan_en pin does not come from scan_en."""
    connectivity = Connectivity(module, outputs)
    faults = []

    def terminal(master, pin):
        return (SCAN_FLOP.match(master) and pin == "SE") or (master in blocks and pin == "scan_en")

    reached = {name for name, _, _, parity in follow(connectivity, connectivity.net("scan_en"), terminal) if parity == 0}
    for name, (master, pins) in connectivity.cells.items():
        if (SCAN_FLOP.match(master) or master in blocks) and name not in reached:
            faults.append(f"{name} ({master}) has its scan enable off scan_en")
    return faults


def clock_source(connectivity, net, limit=64):
    """The input port behind a clock net, through buffers, inverters and clock gates."""
    for _ in range(limit):
        ports = [bit for direction, bit in connectivity.port_of[net] if direction == "input"]
        if ports:
            return ports[0]
        drivers = connectivity.drivers[net]
        if len(drivers) != 1:
            return None
        name = drivers[0][0]
        master = connectivity.cells[name][0]
        if BUFFER.match(master) or INVERTER.match(master):
            net = connectivity.pin_net(name, "A")
        elif master.startswith("ICG"):
            net = connectivity.pin_net(name, "CLK")
        else:
            return None
    return None


def chain_clocks(module, outputs, chains, blocks=()):
    """The clock ports of each chain's flops, and of the blocks it passes through."""
    connectivity = Connectivity(module, outputs)
    clocks = {}
    for entry in chains:
        ports = set()
        for name in entry["members"]:
            ports.add(clock_source(connectivity, connectivity.pin_net(name, "CLK")))
        for name in entry.get("blocks", []):
            ports.add(clock_source(connectivity, connectivity.pin_net(name, "core_clk")))
        clocks[entry["chain"]] = ports
    return clocks

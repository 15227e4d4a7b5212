"""A reader for the structural Verilog that Yosys and OpenROAD write, and the scan chain trace on it."""

import re

from check_common import CheckError

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
TRANSPARENT = re.compile(r"^(BUF|INV|HB[0-9])")
SCAN_FLOP = re.compile(r"^SDF[HL]x")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


def parse(paths):
    """Modules of the given netlists by name."""
    modules = {}
    for path in paths:
        with open(path) as source:
            stream = list(tokens(strip_comments(source.read())))
        position = 0
        while position < len(stream):
            if stream[position] != "module":
                position += 1
                continue
            module, position = parse_module(stream, position + 1)
            modules[module.name] = module
    return modules


def parse_range(stream, position):
    if stream[position] != "[":
        return None, position
    msb = int(stream[position + 1])
    lsb = int(stream[position + 3])
    return (msb, lsb), position + 5


def parse_module(stream, position):
    module = Module(stream[position])
    position += 1
    while stream[position] != ";":
        if stream[position] not in "(),":
            module.ports.append(stream[position])
        position += 1
    position += 1
    while stream[position] != "endmodule":
        keyword = stream[position]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            position += 1
            width, position = parse_range(stream, position)
            while stream[position] != ";":
                if stream[position] != ",":
                    module.ranges[stream[position]] = width
                    if keyword in ("input", "output", "inout"):
                        module.directions[stream[position]] = keyword
                position += 1
            position += 1
        elif keyword == "assign":
            end = stream.index(";", position)
            equal = stream.index("=", position)
            module.assigns.append((stream[position + 1:equal], stream[equal + 1:end]))
            position = end + 1
        else:
            cell = keyword
            position += 1
            if stream[position] == "#":
                depth = 0
                while True:
                    position += 1
                    depth += {"(": 1, ")": -1}.get(stream[position], 0)
                    if depth == 0:
                        break
                position += 1
            name = stream[position]
            position += 1
            connections = {}
            end = position
            depth = 0
            while True:
                token = stream[end]
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0 and token == ";":
                    break
                end += 1
            body = stream[position + 1:end - 1]
            index = 0
            while index < len(body):
                if body[index] == ".":
                    pin = body[index + 1]
                    depth = 0
                    start = index + 2
                    index = start
                    while True:
                        depth += {"(": 1, ")": -1}.get(body[index], 0)
                        if depth == 0:
                            break
                        index += 1
                    connections[pin] = body[start + 1:index]
                index += 1
            module.instances.append((cell, name, connections))
            position = end + 1
    return module, position + 1


def expression_bits(module, expression):
    """Bits of an expression, most significant first; constants as '0' and '1'."""
    bits = []
    index = 0
    items = [token for token in expression if token not in ("{", "}")]
    while index < len(items):
        token = items[index]
        if token == ",":
            index += 1
            continue
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", token)
        if constant:
            value = constant.group(2).replace("_", "")
            bits += list(value.rjust(int(constant.group(1)), value[0] if value[0] in "xXzZ" else "0"))
            index += 1
            continue
        constant = re.fullmatch(r"(\d+)'[hHdD]([0-9a-fA-F_]+)", token)
        if constant:
            base = 16 if "h" in token.lower() else 10
            value = bin(int(constant.group(2).replace("_", ""), base))[2:].rjust(int(constant.group(1)), "0")
            bits += list(value[-int(constant.group(1)):])
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1] == "[":
            first = int(items[index + 2])
            if items[index + 3] == ":":
                last = int(items[index + 4])
                step = -1 if first >= last else 1
                bits += [f"{token}[{bit}]" for bit in range(first, last + step, step)]
                index += 6
            else:
                bits.append(f"{token}[{first}]")
                index += 4
            continue
        width = module.ranges.get(token)
        if width:
            step = -1 if width[0] >= width[1] else 1
            bits += [f"{token}[{bit}]" for bit in range(width[0], width[1] + step, step)]
        else:
            bits.append(token)
        index += 1
    return bits


def port_bits(module, port):
    width = module.ranges.get(port)
    if not width:
        return [port]
    step = -1 if width[0] >= width[1] else 1
    return [f"{port}[{bit}]" for bit in range(width[0], width[1] + step, step)]


class Connectivity:
    """Bit-level nets of one module: aliases from assigns, loads and drivers of each bit."""

    def __init__(self, module, modules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(expression_bits(module, left), expression_bits(module, right)):
                self.union(a, b)
        self.loads = {}
        self.pins = {}
        for cell, name, connections in module.instances:
            sub = modules.get(cell)
            for pin, expression in connections.items():
                bits = expression_bits(module, expression)
                if sub is not None:
                    names = port_bits(sub, pin)
                elif len(bits) == 1:
                    names = [pin]
                else:
                    names = [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    self.pins[(name, pin_bit)] = net
                    self.loads.setdefault(net, []).append((cell, name, pin_bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


class Chain:
    """One traced chain: its length and inversion, its own flops and the block chains it passes, or its fault."""

    def __init__(self):
        self.length = 0
        self.inverted = 0
        self.flops = []
        self.blocks = []
        self.fault = None


def trace_chains(modules, top, chains, traced=None):
    """For each chain index, the Chain from scan_in to scan_out through the scan flops of top and of its
    partitions. A chain that ends, forks or reaches another chain's scan_out keeps its fault."""
    if top not in modules:
        raise CheckError(f"module {top} not in the netlists")
    traced = {} if traced is None else traced
    module = modules[top]
    nets = Connectivity(module, modules)
    outputs = {nets.find(bit): bit for port in module.ports if module.directions.get(port) == "output"
               for bit in port_bits(module, port)}
    results = {}
    for index in chains:
        chain = Chain()
        results[index] = chain
        net = nets.find(f"scan_in[{index}]")
        visited = set()
        while True:
            candidates = []
            pending = [(net, chain.inverted)]
            seen = set()
            while pending:
                current, parity = pending.pop()
                if current in seen:
                    continue
                seen.add(current)
                if outputs.get(current, "").startswith("scan_out["):
                    candidates.append(("port", outputs[current], parity))
                for cell, name, pin in nets.loads.get(current, []):
                    if TRANSPARENT.match(cell) and pin == "A":
                        output = nets.pins.get((name, "Y"))
                        if output is not None:
                            pending.append((output, parity ^ int(cell.startswith("INV"))))
                    elif SCAN_FLOP.match(cell) and pin == "SI" and name not in visited:
                        candidates.append(("flop", name, parity))
                    elif cell in modules and pin.startswith("scan_in["):
                        candidates.append(("block", (cell, name, pin), parity))
            last = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
            if len(candidates) != 1:
                chain.fault = (f"{'ends' if not candidates else 'forks'} after {chain.length} flops, "
                               f"behind {last}")
                break
            kind, item, chain.inverted = candidates[0]
            if kind == "port":
                if item != f"scan_out[{index}]":
                    chain.fault = f"ends on {item} after {chain.length} flops, behind {last}"
                break
            if kind == "block":
                cell, name, pin = item
                sub_index = int(pin[pin.index("[") + 1:-1])
                if cell not in traced:
                    sub_ports = port_bits(modules[cell], "scan_in")
                    traced[cell] = trace_chains(modules, cell, range(len(sub_ports)), traced)
                sub_chain = traced[cell][sub_index]
                if sub_chain.fault:
                    chain.fault = f"through {name} chain {sub_index}, which {sub_chain.fault}"
                    break
                chain.blocks.append((name, sub_index))
                chain.length += sub_chain.length
                chain.inverted ^= sub_chain.inverted
                net = nets.pins.get((name, f"scan_out[{sub_index}]"))
                if net is None:
                    chain.fault = f"{name} scan_out[{sub_index}] is open"
                    break
                continue
            visited.add(item)
            chain.flops.append(item)
            chain.length += 1
            chain.inverted ^= 1
            net = nets.pins.get((item, "QN"))
            if net is None:
                chain.fault = f"QN of {item} is open"
                break
    return results


def unchained_flops(modules, top, chains, traced=None):
    """Scan flops of top and of its blocks that no chain passes, and block chains that no chain takes."""
    traced = {} if traced is None else traced
    on_chain = {flop for chain in chains.values() for flop in chain.flops}
    taken = {block for chain in chains.values() for block in chain.blocks}
    left = []
    inside = {}
    for cell, name, _ in modules[top].instances:
        if SCAN_FLOP.match(cell):
            if name not in on_chain:
                left.append(name)
            continue
        if cell not in modules or "scan_in" not in modules[cell].ports:
            continue
        count = len(port_bits(modules[cell], "scan_in"))
        left += [f"{name} chain {index}" for index in range(count) if (name, index) not in taken]
        if cell not in inside:
            if cell not in traced:
                traced[cell] = trace_chains(modules, cell, range(count), traced)
            inside[cell] = unchained_flops(modules, cell, traced[cell], traced)
        left += [f"{name}/{flop}" for flop in inside[cell]]
    return left

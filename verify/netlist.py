import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

SCAN_CELL = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_\w+$")


def clean(name):
    """Escaped names lose their backslash; a trailing blank has already gone."""
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins    # pin name to list of bit nets


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}     # port name to (direction, width)
        self.instances = []
        self.aliases = {}   # net to net, from assign statements

    def bits(self, port):
        direction, width = self.ports[port]
        if width == 1:
            return [port]
        return [f"{port}[{i}]" for i in range(width)]


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def read(path):
    """Modules of a netlist file by name."""
    with open(path) as handle:
        words = tokens(handle.read())
    modules = {}
    position = 0
    while position < len(words):
        if words[position] != "module":
            position += 1
            continue
        module = Module(clean(words[position + 1]))
        modules[module.name] = module
        position = words.index(";", position) + 1
        while words[position] != "endmodule":
            word = words[position]
            end = words.index(";", position)
            statement = words[position:end]
            position = end + 1
            if word in ("input", "output", "inout"):
                width = 1
                rest = statement[1:]
                if rest and rest[0] == "[":
                    width = abs(int(rest[1]) - int(rest[3])) + 1
                    rest = rest[5:]
                for name in rest:
                    if name != ",":
                        module.ports[clean(name)] = (word, width)
            elif word in ("wire", "reg", "supply0", "supply1"):
                continue
            elif word == "assign":
                target, source = net_list(statement[1:statement.index("=")]), \
                    net_list(statement[statement.index("=") + 1:])
                for left, right in zip(target, source):
                    module.aliases[left] = right
            else:
                module.instances.append(instance(statement))
        position += 1
    return modules


def net_list(words):
    """Bit nets of one connection, most significant first as written."""
    nets = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        name = clean(word)
        if index + 1 < len(words) and words[index + 1] == "[":
            name = f"{name}[{words[index + 2]}]"
            index += 4
        else:
            index += 1
        nets.append(name)
    return nets


def instance(words):
    cell = clean(words[0])
    name = clean(words[1])
    pins = {}
    index = 3
    while index < len(words) - 1:
        if words[index] == ".":
            pin = clean(words[index + 1])
            depth = 0
            start = index + 3
            end = start
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            pins[pin] = net_list(words[start:end])
            index = end + 1
        else:
            index += 1
    return Instance(cell, name, pins)


class Connectivity:
    """Loads of every net of one module, with assigns folded in."""

    def __init__(self, module, blocks=()):
        self.module = module
        self.blocks = set(blocks)
        self.loads = {}
        for inst in module.instances:
            for pin, nets in inst.pins.items():
                for bit, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((inst, pin, bit))
        self.forward = {}
        for target, source in module.aliases.items():
            self.forward.setdefault(source, []).append(target)

    def reached(self, net):
        """Scan inputs, block pins and ports reached from a net through buffers and
        inverters, each with the number of inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            pending.extend((target, inversions) for target in self.forward.get(net, []))
            if net in self.module.ports or re.sub(r"\[\d+\]$", "", net) in self.module.ports:
                port = re.sub(r"\[\d+\]$", "", net)
                if port == "scan_out":
                    found.append(("port", net, inversions))
            for inst, pin, bit in self.loads.get(net, []):
                if SCAN_CELL.match(inst.cell):
                    if pin == "SI":
                        found.append(("flop", inst, inversions))
                elif BUFFER_CELL.match(inst.cell) and pin == "A":
                    pending.append((inst.pins["Y"][0], inversions))
                elif INVERTER_CELL.match(inst.cell) and pin == "A":
                    pending.append((inst.pins["Y"][0], inversions + 1))
                elif inst.cell in self.blocks and pin == "scan_in":
                    found.append(("block", (inst, pin), inversions))
        return found


class ChainError(Exception):
    pass


def trace(modules, top, scan_in, scan_out, path=()):
    """Flops of one chain from scan_in to scan_out, nearest the input first, as
    (instance path, inversions from scan_in to the flop's QN), and the
    inversions from scan_in to scan_out."""
    module = modules[top]
    links = Connectivity(module, modules)
    chain = []
    net = scan_in
    inversions = 0
    while True:
        found = links.reached(net)
        if len(found) != 1:
            places = ", ".join(describe(item) for item in found) or "nothing"
            raise ChainError(f"{'.'.join(path) or top}: {net} after {len(chain)} flops reaches {places}")
        kind, item, extra = found[0]
        inversions += extra
        if kind == "port":
            if item != scan_out:
                raise ChainError(f"{'.'.join(path) or top}: chain from {scan_in} ends at {item}, not {scan_out}")
            return chain, inversions
        if kind == "flop":
            inversions += 1
            chain.append((path + (item.name,), inversions))
            net = item.pins["QN"][0]
            continue
        inst, pin = item
        if pin != "scan_in" or inst.cell not in modules:
            raise ChainError(f"{'.'.join(path) or top}: {net} reaches {inst.name}/{pin}")
        inner, inner_inversions = trace(modules, inst.cell, "scan_in", "scan_out", path + (inst.name,))
        chain.extend((name, inversions + parity) for name, parity in inner)
        inversions += inner_inversions
        net = inst.pins["scan_out"][0]


def describe(item):
    kind, thing, _ = item
    if kind == "flop":
        return thing.name
    if kind == "block":
        return f"{thing[0].name}/{thing[1]}"
    return thing


def scan_flops(modules, top, path=()):
    """Every scan flop below top, by instance path. Spare flops, whose clock is
    tied, hold nothing and are left out."""
    tied = {net for inst in modules[top].instances if TIE_CELL.match(inst.cell)
            for nets in inst.pins.values() for net in nets}
    names = []
    for inst in modules[top].instances:
        if SCAN_CELL.match(inst.cell):
            if inst.pins.get("CLK", [None])[0] not in tied:
                names.append(path + (inst.name,))
        elif inst.cell in modules:
            names.extend(scan_flops(modules, inst.cell, path + (inst.name,)))
    return names


def reference(path):
    """An instance path as the simulator takes it, each level escaped where needed."""
    parts = []
    for part in path:
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", part):
            parts.append(part)
        else:
            parts.append("\\" + part + " ")
    return ".".join(parts)


def dut_instance(module, connections):
    """An instance named dut of module, each port tied to the harness signal that
    connections gives, or to 0 for other inputs."""
    lines = []
    for port, (direction, width) in module.ports.items():
        if port in connections:
            lines.append(f"    .{port}({connections[port]})")
        elif direction == "input":
            lines.append(f"    .{port}({width}'d0)")
        else:
            lines.append(f"    .{port}()")
    return f"  {module.name} dut (\n" + ",\n".join(lines) + "\n  );\n"


def physical_cells(modules, models):
    """Cells without a simulation model that every instance leaves unconnected
    (fill and tap cells), as empty modules."""
    empty = set()
    connected = set()
    for module in modules.values():
        for inst in module.instances:
            (connected if inst.pins else empty).add(inst.cell)
    return sorted(empty - connected - set(modules) - set(models))

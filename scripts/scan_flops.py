#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S))")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
LATCHES = re.compile(r"sg13g2_dl[hl]\w*$")
SEQUENTIAL = re.compile(r"sg13g2_\w*(df|dl[hl])\w*$")


def fail(message):
    sys.exit(f"scan_flops: {message}")


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                fail(f"cannot read near: {text[position:position + 60]!r}")
            return
        position = match.end()
        if match[1]:
            name = match[1][1:]
            yield ("name", name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name)
        elif match[2]:
            yield ("name", match[2])
        elif match[3]:
            yield ("number", match[3])
        elif match[4]:
            yield ("symbol", match[4])


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []


def statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token == ("name", "endmodule"):
            if statement:
                yield statement
            yield [token]
            statement = []
        else:
            statement.append(token)
    if statement:
        fail(f"{path} ends inside a statement")


def parse_range(items, index):
    if items[index] != ("symbol", "["):
        return None, index
    msb, colon, lsb, close = items[index + 1:index + 5]
    if colon != ("symbol", ":") or close != ("symbol", "]"):
        fail(f"unexpected range {items[index:index + 5]}")
    return (int(msb[1]), int(lsb[1])), index + 5


def read_modules(paths):
    modules = {}
    for path in paths:
        module = None
        for items in statements(path):
            keyword = items[0][1]
            if keyword == "module":
                module = Module(items[1][1])
                modules[module.name] = module
                module.ports = [value for kind, value in items[2:] if kind == "name"]
            elif keyword == "endmodule":
                module = None
            elif module is None:
                fail(f"{path}: statement outside a module: {items[:4]}")
            elif keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                width, index = parse_range(items, 1)
                for kind, value in items[index:]:
                    if kind == "name":
                        if keyword in ("input", "output", "inout"):
                            module.direction[value] = keyword
                        if width:
                            module.range[value] = width
            elif keyword == "assign":
                if ("symbol", "=") not in items:
                    fail(f"{path}: cannot read {items}")
                equals = items.index(("symbol", "="))
                module.instances.append(("assign", f"assign{len(module.instances)}",
                                         {"Y": items[1:equals], "A": items[equals + 1:]}))
            elif keyword in ("always", "initial", "specify", "endspecify", "timescale"):
                module.instances.append(("behaviour", keyword, {}))
            else:
                module.instances.append(read_instance(items))
    return modules


def read_cells(paths):
    # Only the pin directions of the cell models are needed
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(str(error))
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, flags=re.S | re.M):
            cell = Module(match[1])
            for direction, width, names in re.findall(r"^\s*(input|output|inout)\b\s*(?:\[\s*(\d+)\s*:\s*\d+\s*\])?([^;]*);",
                                                   match[2], flags=re.M):
                for pin in re.findall(r"\w+", names):
                    if pin not in ("wire", "reg", "logic"):
                        cell.direction[pin] = direction
                        cell.ports.append(pin)
                        if width:
                            cell.range[pin] = (int(width), 0)
            cells[cell.name] = cell
    return cells


def read_instance(items):
    cell, index = items[0][1], 1
    if items[index] == ("symbol", "#"):
        fail(f"parameterized instance of {cell} is not expected")
    name = items[index][1]
    index += 1
    if items[index] != ("symbol", "("):
        fail(f"instance {name} of {cell} has no connection list")
    pins = {}
    index += 1
    while items[index] != ("symbol", ")"):
        if items[index] == ("symbol", ","):
            index += 1
            continue
        if items[index] != ("symbol", "."):
            fail(f"instance {name} connects by order")
        pin = items[index + 1][1]
        depth, start, index = 0, index + 3, index + 2
        while True:
            if items[index] == ("symbol", "("):
                depth += 1
            elif items[index] == ("symbol", ")"):
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins[pin] = items[start:index]
        index += 1
    return (cell, name, pins)


def bits_of(module, expression):
    # A connection as single bits, most significant first
    bits, index = [], 0
    while index < len(expression):
        kind, value = expression[index]
        if kind == "symbol" and value in "{},":
            index += 1
        elif kind == "name":
            if index + 1 < len(expression) and expression[index + 1] == ("symbol", "["):
                if expression[index + 3] != ("symbol", "]"):
                    fail(f"part select of {value} is not expected")
                bits.append(f"{value}[{expression[index + 2][1]}]")
                index += 4
            elif value in module.range:
                msb, lsb = module.range[value]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{value}[{bit}]" for bit in range(msb, lsb + step, step))
                index += 1
            else:
                bits.append(value)
                index += 1
        elif kind == "number":
            match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", value)
            if not match:
                fail(f"constant {value} is not expected")
            digits = match[2].replace("_", "")
            bits.extend(f"'{digit}" for digit in digits.rjust(int(match[1]), "0"))
            index += 1
        else:
            fail(f"unexpected connection {expression}")
    return bits


def port_bits(module, port):
    if port in module.range:
        msb, lsb = module.range[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        self.flops = {}
        self.spares = {}

    def model(self, cell):
        if cell in self.cells:
            return self.cells[cell]
        if cell in self.modules:
            return self.modules[cell]
        fail(f"no model for cell {cell}")

    def index(self, name):
        # Driver of every net, the scan flops and the submodules, once per module
        if name in self.drivers:
            return
        module = self.modules[name]
        drivers, flops, spares = {}, [], []
        for cell, instance, pins in module.instances:
            if cell == "behaviour":
                fail(f"{name} holds a {instance} statement, which the trace cannot follow")
            connections = {pin: bits_of(module, expression) for pin, expression in pins.items()}
            if cell == "assign":
                if len(connections["Y"]) != len(connections["A"]):
                    fail(f"{name}: an assignment of {len(connections['A'])} bits to {len(connections['Y'])}")
                for net, source in zip(connections["Y"], connections["A"]):
                    if net in drivers:
                        fail(f"{name}: net {net} has two drivers")
                    drivers[net] = (cell, instance, "Y", {"A": [source]})
                continue
            model = self.model(cell)
            if cell in self.modules:
                self.index(cell)
            elif "SCD" in model.direction:
                # Spare flip-flops have every input tied low and join no chain
                if instance.lstrip("\\").startswith("spare_"):
                    spares.append(instance)
                else:
                    flops.append(instance)
            elif SEQUENTIAL.match(cell) and not LATCHES.match(cell):
                fail(f"{name}.{instance} is a {cell}, a flop without scan")
            for pin in connections:
                if model.direction.get(pin) != "output" or not connections[pin]:
                    continue
                targets = port_bits(model, pin)
                if len(targets) != len(connections[pin]):
                    fail(f"{name}.{instance}.{pin} connects {len(connections[pin])} bits to {len(targets)}")
                for net, target in zip(connections[pin], targets):
                    if net.startswith("'"):
                        continue
                    if net in drivers:
                        fail(f"{name}: net {net} has two drivers")
                    drivers[net] = (cell, instance, target, connections)
        self.drivers[name] = drivers
        self.flops[name] = flops
        self.spares[name] = spares

    def all_flops(self, name, prefix):
        self.index(name)
        paths = [prefix + [flop] for flop in self.flops[name]]
        for cell, instance, _ in self.modules[name].instances:
            if cell != "assign" and cell in self.modules:
                paths.extend(self.all_flops(cell, prefix + [instance]))
        return paths

    def spare_count(self, name):
        self.index(name)
        return len(self.spares[name]) + sum(self.spare_count(cell) for cell, _, _ in self.modules[name].instances
                                            if cell != "assign" and cell in self.modules)

    def trace(self, name, prefix, net, inverted, chain):
        # Walks back from net to an input port of module name, adding each scan flop to chain
        module = self.modules[name]
        while True:
            if net in self.drivers[name]:
                cell, instance, pin, connections = self.drivers[name][net]
            elif net.split("[")[0] in module.direction and module.direction[net.split("[")[0]] == "input":
                return net, inverted
            else:
                fail(f"{'.'.join(prefix) or name}: net {net} has no driver on the scan path")
            if cell in self.modules:
                port, inverted = self.trace(cell, prefix + [instance], pin, inverted, chain)
                net = connection_of(self.modules[cell], connections, port)
            elif cell == "assign":
                net = connections["A"][0]
            elif "SCD" in self.cells[cell].direction:
                chain.append((prefix + [instance], inverted))
                net = input_net(connections, "SCD", prefix + [instance])
            elif LATCHES.match(cell):
                net = input_net(connections, "D", prefix + [instance])
            elif BUFFERS.match(cell):
                net = input_net(connections, "A", prefix + [instance])
            elif INVERTERS.match(cell):
                inverted = not inverted
                net = input_net(connections, "A", prefix + [instance])
            else:
                fail(f"{'.'.join(prefix + [instance])} ({cell}) on the scan path is not expected")
            if net.startswith("'"):
                fail(f"scan path in {'.'.join(prefix) or name} ends at constant {net}")


def input_net(connections, pin, path):
    if len(connections.get(pin, [])) != 1:
        fail(f"pin {pin} of {'.'.join(path)} is not connected")
    return connections[pin][0]


def connection_of(module, connections, port_bit):
    port = port_bit.split("[")[0]
    if port not in connections:
        fail(f"port {port} of {module.name} is not connected")
    targets = port_bits(module, port)
    return connections[port][targets.index(port_bit)]


def path_text(root, path):
    parts = [part + " " if part.startswith("\\") else part for part in path]
    return ".".join([root] + parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--root", required=True, help="hierarchical name of the top's instance in the testbench")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    cells = read_cells(arguments.cells)
    modules = read_modules(arguments.netlists)
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
    design = Design(modules, cells)
    flops = design.all_flops(arguments.top, [])
    if not flops:
        fail(f"{arguments.top} holds no scan flop")
    print(f"scan_flops: {design.spare_count(arguments.top)} spare flip-flops left out")

    # CHAINS
    top = modules[arguments.top]
    order, chain_lengths = [], []
    for chain in range(arguments.chains):
        members = []
        port, inverted = design.trace(arguments.top, [], f"scan_out[{chain}]", False, members)
        if port != f"scan_in[{chain}]":
            fail(f"chain {chain} starts at {port}, not at scan_in[{chain}]")
        order.extend((path, flop_inverted, inverted) for path, flop_inverted in members)
        chain_lengths.append(len(members))
    position = {tuple(path): number for number, path in enumerate(flops)}
    seen = set()
    for path, _, _ in order:
        if tuple(path) not in position:
            fail(f"chain passes through the spare flip-flop {'.'.join(path)}")
        if tuple(path) in seen:
            fail(f"{'.'.join(path)} is in two chains")
        seen.add(tuple(path))
    missing = [path for path in flops if tuple(path) not in seen]
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, the first {'.'.join(missing[0])}")
    if top.range.get("scan_out") and top.range["scan_out"][0] + 1 != arguments.chains:
        fail(f"{arguments.top} has {top.range['scan_out'][0] + 1} scan outputs, {arguments.chains} expected")

    # MODULE
    count = len(flops)
    lines = ["module scan_flops;", "",
             f"  localparam int FLOPS = {count};",
             f"  localparam int CHAINS = {arguments.chains};", "",
             "  logic d_before [FLOPS];",
             "  logic q_before [FLOPS];",
             "  logic clock_before [FLOPS];",
             "  logic clock_high [FLOPS];",
             "  logic q_after [FLOPS];",
             "  string name [FLOPS];",
             "  int chain_length [CHAINS];",
             "  int chain_flop [FLOPS];         // chain after chain, scan_out first",
             "  bit flop_inverted [FLOPS];      // inverted between the flop and scan_out",
             "  bit chain_inverted [FLOPS];     // inverted between scan_in and scan_out", ""]
    pins = [path_text(arguments.root, path) for path in flops]

    lines.append("  task automatic sample_before();")
    for number, pin in enumerate(pins):
        lines.append(f"    d_before[{number}] = {pin}.D; q_before[{number}] = {pin}.Q; clock_before[{number}] = {pin}.CLK;")
    lines += ["  endtask", "", "  task automatic sample_high();"]
    for number, pin in enumerate(pins):
        lines.append(f"    clock_high[{number}] = {pin}.CLK;")
    lines += ["  endtask", "", "  task automatic sample_after();"]
    for number, pin in enumerate(pins):
        lines.append(f"    q_after[{number}] = {pin}.Q;")
    lines += ["  endtask", "", "  task automatic read_tables();"]
    for number, path in enumerate(flops):
        text = ".".join(path).replace("\\", "\\\\")
        lines.append(f'    name[{number}] = "{text}";')
    for chain, length in enumerate(chain_lengths):
        lines.append(f"    chain_length[{chain}] = {length};")
    for number, (path, flop_inverted, inverted) in enumerate(order):
        lines.append(f"    chain_flop[{number}] = {position[tuple(path)]}; flop_inverted[{number}] = {int(flop_inverted)};"
                     f" chain_inverted[{number}] = {int(inverted)};")
    lines += ["  endtask", "", "endmodule", ""]
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines))
    print(f"scan_flops: {count} scan flops in {arguments.chains} chains of {' '.join(map(str, chain_lengths))} cells")


main()

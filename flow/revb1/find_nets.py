#!/usr/bin/env python3
"""Finds the nets of a routed netlist that compute given functions of registers.

usage: find_nets.py NETLIST LIBERTY FUNCTIONS OUTPUT_TCL

Every net in the input cones of the registers that FUNCTIONS names is simulated on
random patterns, with the registers' outputs as inputs, and compared with each
function. A match is then proved over every value of the registers. The Tcl file sets eco_functions, a dict of function name to the nets that
compute it, for the change's stage script.
"""
import random
import re
import sys

PATTERNS = 4096
DEPTH = 16
EXHAUSTIVE_LIMIT = 20


def fail(message):
    print(f"find_nets: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# LIBERTY
# The Boolean function of each combinational output pin
def cell_functions(text):
    functions = {}
    for cell in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M):
        end = text.find("\n  cell", cell.end())
        body = text[cell.end():end if end > 0 else len(text)]
        if re.search(r"^\s*(ff|latch)\s*\(", body, re.M):
            continue
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
            depth = 1
            position = pin.end()
            while depth and position < len(body):
                depth += {"{": 1, "}": -1}.get(body[position], 0)
                position += 1
            function = re.search(r'^\s*function\s*:\s*"([^"]+)"', body[pin.end():position], re.M)
            if function:
                functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def python_expression(function):
    function = function.replace("!", "~").replace("*", "&").replace("+", "|").replace("^", "^")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r'pins["\1"]', function)


# NETLIST
def instances(text):
    found = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)}
        found[name] = (cell, pins)
    return found


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip().splitlines()[0])
    netlist, liberty, functions_path, output = sys.argv[1:]
    functions = cell_functions(read(liberty))
    cells = instances(read(netlist))
    spec = {}
    exec(compile(read(functions_path), functions_path, "exec"), spec)

    drivers = {}
    register_outputs = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if cell in functions and pin in functions[cell]:
                drivers[net] = (name, cell, pin)
            elif pin == "Q":
                register_outputs[name] = net

    # PATTERNS
    # A register that a function names is 1 with a probability of 2 to the minus
    # the weight that it gives, so that rare terms such as an all-zero address
    # occur often.
    generator = random.Random(1)
    mask = (1 << PATTERNS) - 1
    values = {}
    variables = {}
    for register, weight in spec["VARIABLES"].items():
        matches = [name for name in register_outputs if name.startswith(register)]
        if len(matches) != 1:
            fail(f"{len(matches)} registers match {register}")
        value = mask
        for _ in range(weight):
            value &= generator.getrandbits(PATTERNS)
        variables[register] = value
        values[register_outputs[matches[0]]] = value

    def evaluate(net, depth=0):
        if net in values:
            return values[net]
        if net not in drivers or depth > DEPTH:
            values[net] = generator.getrandbits(PATTERNS)
            return values[net]
        name, cell, output_pin = drivers[net]
        pins = {pin: evaluate(other, depth + 1) for pin, other in cells[name][1].items() if pin != output_pin}
        values[net] = eval(python_expression(functions[cell][output_pin])) & mask
        return values[net]

    for register in spec["CONES"]:
        matches = [name for name in cells if name.startswith(register)]
        if not matches:
            fail(f"no register matches {register}")
        for name in matches:
            evaluate(cells[name][1]["D"])

    # MATCHES
    # A net that matches on the random patterns is then proved on every value of the
    # registers, which must be all that its cone reads.
    targets = spec["functions"](variables, mask)
    names = list(variables)
    if len(names) > EXHAUSTIVE_LIMIT:
        fail(f"{len(names)} registers, more than the {EXHAUSTIVE_LIMIT} that are enumerated")
    every = 1 << len(names)
    every_mask = (1 << every) - 1
    exhaustive = {}
    for index, register in enumerate(names):
        word = 0
        for pattern in range(every):
            if pattern >> index & 1:
                word |= 1 << pattern
        exhaustive[register] = word
    every_target = spec["functions"](exhaustive, every_mask)
    leaves = {register_outputs[next(name for name in register_outputs if name.startswith(register))]: register
              for register in names}

    def prove(net, proved):
        if net in proved:
            return proved[net]
        if net in leaves:
            proved[net] = exhaustive[leaves[net]]
        elif net not in drivers:
            raise LookupError(net)
        else:
            name, cell, output_pin = drivers[net]
            pins = {pin: prove(other, proved) for pin, other in cells[name][1].items() if pin != output_pin}
            proved[net] = eval(python_expression(functions[cell][output_pin])) & every_mask
        return proved[net]

    found = {}
    for function, target in targets.items():
        if target in (0, mask):
            fail(f"{function} is constant on the patterns")
        found[function] = []
        for net in sorted(net for net, value in values.items() if value == target and net in drivers):
            try:
                equal = prove(net, {}) == every_target[function]
            except (LookupError, RecursionError):
                print(f"find_nets: {function}: {net} reads other registers, not proved")
                continue
            if equal:
                found[function].append(net)
            else:
                print(f"find_nets: {function}: {net} differs on some of the {every} values")
        if not found[function]:
            fail(f"{function}: no net computes it")
        print(f"find_nets: {function}: {' '.join(found[function])}, proved over all {every} values")
    with open(output, "w") as target:
        target.write("# Written by flow/revb1/find_nets.py\nset eco_functions {\n")
        for function, nets in found.items():
            target.write(f"  {function} {{{' '.join('{' + net + '}' for net in nets)}}}\n")
        target.write("}\n")


if __name__ == "__main__":
    main()

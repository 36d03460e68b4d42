#!/usr/bin/env python3
import argparse
import re
import sys

OWN_CHAIN = re.compile(r"scan: chain (\d+) holds (\d+) cells(?: and \d+ lockup latches)?$")
SLICE_CHAINS = re.compile(r"scan: chains (\d+) and (\d+) run through (\S+)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", flags=re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", flags=re.M)
SCAN_CELL = re.compile(r"sg13g2_sdf\w*$")


def read_log(path):
    own = {}
    through = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"scan_lengths: {error}")
    for line in lines:
        if not line.startswith("scan:"):
            continue
        if match := OWN_CHAIN.match(line):
            chain, length = int(match[1]), int(match[2])
            if chain in own:
                sys.exit(f"scan_lengths: chain {chain} is reported twice in {path}")
            own[chain] = length
        elif match := SLICE_CHAINS.match(line):
            through[int(match[1])] = 0
            through[int(match[2])] = 1
        elif not line.startswith("scan: ") or "flip-flops swapped" not in line:
            sys.exit(f"scan_lengths: unparsed line in {path}: {line}")
    return own, through


# NETLIST COUNT
# Scan flip-flops below the top, every block copy counted, as (chained, spare).
# Spare flip-flops have their scan inputs tied and join no chain.
def count_scan_cells(paths, top):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            sys.exit(f"scan_lengths: {error}")
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        for body in text.split("endmodule")[:-1]:
            module = MODULE.search(body)
            if not module:
                sys.exit(f"scan_lengths: {path} holds an endmodule without a module")
            modules[module[1]] = [(cell, name) for cell, name in INSTANCE.findall(body[module.end():])
                                  if cell not in ("module", "assign")]
    if top not in modules:
        sys.exit(f"scan_lengths: no module {top} in {' '.join(paths)}")
    counts = {}

    def count(name):
        if name not in counts:
            chained = spare = 0
            for cell, instance in modules[name]:
                if cell in modules:
                    below = count(cell)
                    chained += below[0]
                    spare += below[1]
                elif SCAN_CELL.match(cell):
                    if instance.lstrip("\\").startswith("spare_"):
                        spare += 1
                    else:
                        chained += 1
            counts[name] = (chained, spare)
        return counts[name]

    return count(top)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", type=int)
    parser.add_argument("log")
    parser.add_argument("slice_log", nargs="?")
    parser.add_argument("--top", help="with --netlist, the module whose scan flip-flops the chains must hold")
    parser.add_argument("--netlist", action="append", default=[])
    arguments = parser.parse_args()
    if bool(arguments.top) != bool(arguments.netlist):
        sys.exit("scan_lengths: --top and --netlist go together")

    own, through = read_log(arguments.log)
    lengths = dict(own)
    if through:
        if not arguments.slice_log:
            sys.exit("scan_lengths: the level has slice chains, so the slice's log is needed")
        slice_own, _ = read_log(arguments.slice_log)
        for chain, pin in through.items():
            if pin not in slice_own:
                sys.exit(f"scan_lengths: the slice reports no chain {pin}")
            lengths[chain] = slice_own[pin]
    if sorted(lengths) != list(range(arguments.chains)):
        sys.exit(f"scan_lengths: chains {sorted(lengths)} reported, 0 to {arguments.chains - 1} expected")

    if arguments.netlist:
        chained, spare = count_scan_cells(arguments.netlist, arguments.top)
        total = sum(lengths.values())
        print(f"scan_lengths: {chained} scan flip-flops in {arguments.top}, {total} in the chains, "
              f"{spare} spare flip-flops left out", file=sys.stderr)
        if chained != total:
            sys.exit(f"scan_lengths: the chains hold {total} cells, the netlists {chained} scan flip-flops besides spares")

    print(f"+chains={arguments.chains}")
    for chain in range(arguments.chains):
        print(f"+length{chain}={lengths[chain]}")


main()

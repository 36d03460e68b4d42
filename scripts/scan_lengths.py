#!/usr/bin/env python3
import re
import sys

OWN_CHAIN = re.compile(r"scan: chain (\d+) holds (\d+) cells(?: and \d+ lockup latches)?$")
SLICE_CHAINS = re.compile(r"scan: chains (\d+) and (\d+) run through (\S+)$")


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


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: scan_lengths.py CHAINS LOG [SLICE_LOG]")
    chains = int(sys.argv[1])
    own, through = read_log(sys.argv[2])
    lengths = dict(own)
    if through:
        if len(sys.argv) != 4:
            sys.exit("scan_lengths: the level has slice chains, so the slice's log is needed")
        slice_own, _ = read_log(sys.argv[3])
        for chain, pin in through.items():
            if pin not in slice_own:
                sys.exit(f"scan_lengths: the slice reports no chain {pin}")
            lengths[chain] = slice_own[pin]
    if sorted(lengths) != list(range(chains)):
        sys.exit(f"scan_lengths: chains {sorted(lengths)} reported, 0 to {chains - 1} expected")
    print(f"+chains={chains}")
    for chain in range(chains):
        print(f"+length{chain}={lengths[chain]}")


main()

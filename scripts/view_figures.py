#!/usr/bin/env python3
# Usage: view_figures.py LEF LIB_SLOW LIB_TYP LIB_FAST
# Prints each port group's edge, layer and span from the abstract, and each clock
# pin's insertion (min and max clock-tree path at the smallest input slew) from the
# timing views, for the integration notes.
import collections
import re
import sys


def fail(message):
    sys.exit(f"view_figures: {message}")


if len(sys.argv) != 5:
    fail("usage: view_figures.py LEF LIB_SLOW LIB_TYP LIB_FAST")
lef_path, *lib_paths = sys.argv[1:]

# ABSTRACT
lef = open(lef_path).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
if not size:
    fail(f"no SIZE in {lef_path}")
width, height = float(size.group(1)), float(size.group(2))
groups = collections.OrderedDict()
for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", lef, re.M | re.S):
    name, body = match.groups()
    if re.search(r"USE\s+(POWER|GROUND)", body):
        continue
    layer = re.search(r"LAYER\s+(\S+)\s*;\s*\n\s*RECT", body)
    rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)
    if not layer or not rect:
        fail(f"pin {name} has no port shape")
    x0, y0, x1, y1 = map(float, rect.groups())
    gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(gaps, key=gaps.get)
    if gaps[edge] > 1.0:
        fail(f"pin {name} lies off the edges")
    position = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    port = re.sub(r"\[\d+\]$", "", name)
    groups.setdefault((port, edge, layer.group(1)), []).append(position)
if not groups:
    fail(f"no signal pins in {lef_path}")
print(f"abstract {lef_path}: {width} x {height} um")
print(f"{'port':28} {'edge':6} {'layer':8} {'bits':>4}  span (um)")
for (port, edge, layer), positions in groups.items():
    print(f"{port:28} {edge:6} {layer:8} {len(positions):4}  {min(positions):,.1f} to {max(positions):,.1f}")

# TIMING VIEWS
print()
print(f"{'clock pin':12} " + " ".join(f"{path.split('/')[-1]:>24}" for path in lib_paths))
rows = collections.OrderedDict()
for column, path in enumerate(lib_paths):
    text = open(path).read()
    found = 0
    for pin in re.finditer(r'pin\("?(\w+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        name, body = pin.groups()
        if not re.search(r"clock\s*:\s*true", body):
            continue
        values = {}
        for kind in ("min", "max"):
            arc = re.search(kind + r"_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\(\"([-\d.]+)", body)
            if arc:
                values[kind] = float(arc.group(1))
        if len(values) != 2:
            fail(f"{path}: clock pin {name} has no min and max clock-tree path")
        rows.setdefault(name, [None] * len(lib_paths))[column] = values
        found += 1
    if not found:
        fail(f"{path}: no clock pins")
for name, columns in rows.items():
    if None in columns:
        fail(f"clock pin {name} is missing from a view")
    print(f"{name:12} " + " ".join(f"{c['min']:>11.3f} to {c['max']:>6.3f}" for c in columns))

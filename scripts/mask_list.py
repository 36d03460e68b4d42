#!/usr/bin/env python3
import argparse
import os
import re
import resource
import sys
import time
from xml.etree import ElementTree

import klayout.db as db


def fail(message):
    print(f"mask_list: {message}")
    print("mask_list: FAIL")
    sys.exit(2)


# The kit's layer properties give each GDS layer and datatype its name, as
# Metal1.drawing or Metal1.pin. The drawing purpose is dropped.
def layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    for properties in tree.iter("properties"):
        name = properties.findtext("name")
        source = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", properties.findtext("source") or "")
        if name and source:
            names.setdefault((int(source[1]), int(source[2])), name.strip().removesuffix(".drawing"))
    if not names:
        fail(f"{path} names no layer")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            fail(f"{path} has no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])}), name one with --top")
    return layout, tops[0]


def layer_indexes(layout):
    indexes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        indexes[(info.layer, info.datatype)] = index
    return indexes


def write_table(path, rows, before, after):
    try:
        with open(path, "w") as table:
            if path.endswith(".rst"):
                header = ("Layer", "GDS", "XOR area (um2)", "Polygons", "Differs")
                cells = [header] + [(name, gds, f"{area:.4f}", str(count), differs) for name, gds, area, count, differs in rows]
                widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
                rule = "  ".join("=" * width for width in widths)
                title = "Mask layers"
                table.write(f"{title}\n{'=' * len(title)}\n\n")
                table.write(f"Geometry of ``{after}`` against ``{before}``, compared over the whole hierarchy "
                            "layer by layer. Text labels are not compared.\n\n")
                table.write(rule + "\n")
                for number, row in enumerate(cells):
                    table.write("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() + "\n")
                    if number == 0:
                        table.write(rule + "\n")
                table.write(rule + "\n")
            else:
                table.write("layer\tgds\txor_area_um2\tpolygons\tdiffers\n")
                for name, gds, area, count, differs in rows:
                    table.write(f"{name}\t{gds}\t{area:.4f}\t{count}\t{differs}\n")
    except OSError as error:
        fail(f"cannot write {path}: {error.strerror}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True, help="table of the layers, RST for .rst and TSV otherwise")
    parser.add_argument("--layer-names", help="KLayout layer properties of the kit")
    parser.add_argument("--top", help="top cell, where a file has more than one")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    start = time.monotonic()

    names_file = arguments.layer_names
    if not names_file:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set and no --layer-names is given")
        names_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
    names = layer_names(names_file)

    # LAYOUTS
    before, before_top = read_layout(arguments.before, arguments.top)
    after, after_top = read_layout(arguments.after, arguments.top)
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} um and {after.dbu} um")
    if before_top.name != after_top.name:
        print(f"mask_list: top cells differ: {before_top.name} and {after_top.name}")
    print(f"mask_list: read {arguments.before} and {arguments.after} in {time.monotonic() - start:.1f} s")

    # XOR BY LAYER
    # Deep regions keep the XOR inside the hierarchy, so that a cell placed many
    # times is compared once.
    before_layers = layer_indexes(before)
    after_layers = layer_indexes(after)
    store = db.DeepShapeStore()
    store.threads = arguments.threads
    rows = []
    for key in sorted(set(before_layers) | set(after_layers)):
        layer_start = time.monotonic()
        first = db.Region()
        second = db.Region()
        if key in before_layers:
            first = db.Region(before_top.begin_shapes_rec(before_layers[key]), store)
        if key in after_layers:
            second = db.Region(after_top.begin_shapes_rec(after_layers[key]), store)
        difference = first ^ second
        area = difference.area() * before.dbu * before.dbu
        count = 0 if difference.is_empty() else difference.merged().count()
        gds = f"{key[0]}/{key[1]}"
        differs = "yes" if count else "no"
        rows.append((names.get(key, gds), gds, area, count, differs))
        print(f"mask_list: {names.get(key, gds)} {gds}: {area:.4f} um2 in {count} polygons, "
              f"{time.monotonic() - layer_start:.1f} s")
    write_table(arguments.output, rows, arguments.before, arguments.after)

    # SUMMARY
    listed = [f"{name} {gds}" for name, gds, _, _, differs in rows if differs == "yes"]
    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    print(f"mask_list: {len(listed)} of {len(rows)} layers differ{': ' + ', '.join(listed) if listed else ''}")
    print("mask_list: text labels are not compared")
    print(f"mask_list: {time.monotonic() - start:.1f} s, peak memory {memory:.0f} MB, {arguments.threads} threads")
    print(f"mask_list: layers listed in {arguments.output}")


main()

#!/usr/bin/env python3
"""Puts the routing of the changed nets into the edited DEF.

usage: splice_def.py EDITED_DEF ROUTED_DEF CHANGED_NETS OUTPUT_DEF
"""
import re
import sys

ENTRY = re.compile(r"^    - (\S+)", re.M)


def fail(message):
    print(f"splice_def: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def section(text, name):
    start = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not start:
        return None
    end = text.index(f"END {name}\n", start.end())
    return start.start(), start.end(), end


def entries(text, bounds):
    _, body_start, body_end = bounds
    body = text[body_start:body_end]
    found = {}
    starts = [match.start() for match in ENTRY.finditer(body)] + [len(body)]
    for first, last in zip(starts, starts[1:]):
        chunk = body[first:last]
        name = ENTRY.match(chunk).group(1)
        found[name.replace("\\", "")] = chunk
    return found


def main():
    if len(sys.argv) != 5:
        fail(__doc__.strip())
    edited_path, routed_path, changed_path, output_path = sys.argv[1:]
    edited = read(edited_path)
    routed = read(routed_path)
    changed = [line.strip().replace("\\", "") for line in read(changed_path).splitlines() if line.strip()]

    # NETS
    edited_bounds = section(edited, "NETS")
    routed_bounds = section(routed, "NETS")
    if not edited_bounds or not routed_bounds:
        fail("a DEF without a NETS section")
    edited_nets = entries(edited, edited_bounds)
    routed_nets = entries(routed, routed_bounds)
    for name in changed:
        if name not in edited_nets:
            fail(f"changed net {name} is not in {edited_path}")
        if name not in routed_nets:
            fail(f"changed net {name} is not among the routed nets of {routed_path}")
        connections = re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_nets[name].split("+")[0])
        if len(connections) > 1 and "+ ROUTED" not in routed_nets[name]:
            fail(f"changed net {name} has {len(connections)} pins and no wires in {routed_path}")
        if connections != re.findall(r"\(\s*\S+\s+\S+\s*\)", edited_nets[name].split("+")[0]):
            fail(f"changed net {name} connects other pins in the two files")
    _, body_start, body_end = edited_bounds
    body = edited[body_start:body_end]
    spliced = []
    starts = [match.start() for match in ENTRY.finditer(body)] + [len(body)]
    for first, last in zip(starts, starts[1:]):
        chunk = body[first:last]
        name = ENTRY.match(chunk).group(1).replace("\\", "")
        spliced.append(routed_nets[name] if name in changed else chunk)
    text = edited[:body_start] + "".join(spliced) + edited[body_end:]

    # VIAS
    # Vias that the router made for the new wires are added to the design's own.
    routed_vias = section(routed, "VIAS")
    if routed_vias:
        new_vias = entries(routed, routed_vias)
        vias = section(text, "VIAS")
        old_vias = entries(text, vias) if vias else {}
        added = [chunk for name, chunk in new_vias.items() if name not in old_vias]
        if added:
            if not vias:
                fail("the router made vias and the edited DEF has no VIAS section")
            head_start, body_start, body_end = vias
            count = len(old_vias) + len(added)
            text = (text[:head_start] + f"VIAS {count} ;\n" + text[body_start:body_end] + "".join(added)
                    + text[body_end:])
        print(f"splice_def: {len(added)} vias added")

    with open(output_path, "w") as target:
        target.write(text)
    print(f"splice_def: {len(changed)} nets spliced into {output_path}")


if __name__ == "__main__":
    main()

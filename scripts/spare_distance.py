#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys

SPARE = re.compile(r"spare_g(\d+)_(\d+)$")
SPARE_TIE = re.compile(r"spare_g(\d+)_tie_(\d+)$")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
ROTATED = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}
TIE_CELL = "sg13g2_tielo"
TIE_OUTPUT = "L_LO"


def fail(message):
    print(f"spare_distance: {message}")
    print("spare_distance: FAIL")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def logic_cell(name, master, macro):
    return not (master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") or master == "sg13g2_antennanp"
                or name.startswith("spare_") or macro["class"] == "BLOCK")


# LEF
# Size and class of each macro, its input pins, which a spare group's tie cells
# hold, its output pins, which a free spare leaves open, and its bidirectional
# signal pins, which may drive a net
def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        block = None
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "class": None, "size": None, "inputs": [], "outputs": [], "inouts": []}
                continue
            if block is not None:
                if words == ["END"] or words == ["END", block]:
                    block = None
                continue
            if pin is not None:
                if words == ["END", pin["name"]]:
                    if pin["use"] in ("SIGNAL", "CLOCK"):
                        if pin["direction"] == "INPUT":
                            macro["inputs"].append(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            macro["outputs"].append(pin["name"])
                        elif pin["direction"] == "INOUT":
                            macro["inouts"].append(pin["name"])
                    pin = None
                elif words[0] == "DIRECTION" and len(words) >= 2:
                    pin["direction"] = words[1]
                elif words[0] == "USE" and len(words) >= 2:
                    pin["use"] = words[1]
                elif words[0] == "PORT":
                    block = "PORT"
                continue
            if words[0] == "END" and words[1:] == [macro["name"]]:
                if macro["size"] is None or macro["class"] is None:
                    fail(f"{path}: macro {macro['name']} has no SIZE or CLASS")
                macros[macro["name"]] = macro
                macro = None
            elif words[0] == "CLASS" and len(words) >= 2:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                if len(words) < 4 or words[2] != "BY":
                    fail(f"{path}:{number}: unparsed SIZE line")
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    fail(f"{path}:{number}: unparsed SIZE line")
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "OBS":
                block = "OBS"
        if macro is not None:
            fail(f"{path} ends inside macro {macro['name']}")
    return macros


# DEF
# Centre of every placed component, in um, the master of every component, the
# direction of every block pin, and the nets on the spare cells' pins
def read_def(path, macros):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not units:
        fail(f"{path} gives no UNITS DISTANCE MICRONS")
    scale = float(units[1])
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    statements = [statement for statement in section[2].split(";") if statement.strip()]
    if len(statements) != int(section[1]):
        fail(f"{path}: COMPONENTS {section[1]} declared, {len(statements)} found")
    components = []
    masters = {}
    for statement in statements:
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)$", statement, flags=re.S)
        if not match:
            fail(f"{path}: unparsed component: {statement.strip()[:80]}")
        name, master, rest = match[1], match[2], match[3]
        if master not in macros:
            fail(f"{path}: {name} is a {master}, which no LEF gives")
        masters[name] = master
        macro = macros[master]
        placement = PLACEMENT.search(rest)
        if not placement:
            if logic_cell(name, master, macro) or name.startswith("spare_"):
                fail(f"{path}: {name} ({master}) is not placed")
            continue
        width, height = macro["size"]
        if placement[4] in ROTATED:
            width, height = height, width
        x = int(placement[2]) / scale + width / 2
        y = int(placement[3]) / scale + height / 2
        components.append((name, master, x, y))
    return components, masters, read_pins(path, text), read_nets(path, text)


def read_pins(path, text):
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END\s+PINS", text, flags=re.M | re.S)
    if not section:
        return {}
    statements = [statement for statement in section[2].split(";") if statement.strip()]
    if len(statements) != int(section[1]):
        fail(f"{path}: PINS {section[1]} declared, {len(statements)} found")
    directions = {}
    for statement in statements:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            fail(f"{path}: unparsed pin: {statement.strip()[:80]}")
        direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
        directions[match[1]] = direction[1] if direction else "INPUT"
    return directions


# The net of each pin of a spare cell, and every pin of those nets
def read_nets(path, text):
    section = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, flags=re.M | re.S)
    if not section:
        fail(f"{path} has no NETS section")
    statements = [statement for statement in section[2].split(";") if statement.strip()]
    if len(statements) != int(section[1]):
        fail(f"{path}: NETS {section[1]} declared, {len(statements)} found")
    spare_pins = {}
    net_pins = {}
    for statement in statements:
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            fail(f"{path}: unparsed net: {statement.strip()[:80]}")
        net = match[1]
        pins = []
        position = match.end()
        while connection := CONNECTION.match(statement, position):
            pins.append((connection[1], connection[2]))
            position = connection.end()
        rest = statement[position:].strip()
        if rest and not rest.startswith("+"):
            fail(f"{path}: unparsed connection in net {net}: {rest[:80]}")
        if "*" in (instance for instance, _ in pins):
            fail(f"{path}: net {net} connects pins by wildcard")
        spare = [pin for pin in pins if pin[0].startswith("spare_")]
        if not spare:
            continue
        net_pins[net] = pins
        for pin in spare:
            if pin in spare_pins and spare_pins[pin] != net:
                fail(f"{path}: {pin[0]} {pin[1]} is on nets {spare_pins[pin]} and {net}")
            spare_pins[pin] = net
    return spare_pins, net_pins


# SPARE USE
# An input is off its tie net when no tie cell of the group drives its net. A cell
# is used when an input is off its tie net or its output has a load. A used cell
# must have every input on a driven net and, where an input is on a logic net, an
# output with a load.
def spare_state(name, master, ties, macros, spare_pins, net_pins, driven):
    inputs = []
    outputs = []
    faults = []
    reasons = []
    logic_inputs = []
    for pin in macros[master]["inputs"]:
        net = spare_pins.get((name, pin))
        inputs.append((pin, net))
        if net is None:
            reasons.append(f"{name} {pin} is on no net")
            faults.append(f"{name} {pin} is open")
            continue
        if any(instance in ties and terminal == TIE_OUTPUT for instance, terminal in net_pins[net]):
            continue
        reasons.append(f"{name} {pin} is on net {net}, which no tie cell of the group drives")
        logic_inputs.append((pin, net))
        if not driven(net):
            faults.append(f"{name} {pin} is on net {net}, which nothing drives")
    for pin in macros[master]["outputs"]:
        net = spare_pins.get((name, pin))
        loads = net is not None and any(other != (name, pin) for other in net_pins[net])
        outputs.append((pin, net if loads else None))
        if loads:
            reasons.append(f"{name} {pin} drives net {net}")
        elif logic_inputs:
            input_pin, input_net = logic_inputs[0]
            faults.append(f"{name} {pin} drives nothing while {input_pin} is on logic net {input_net}")
    return {"inputs": inputs, "outputs": outputs, "faults": faults, "reasons": reasons}


def read_mix(path):
    mix = {}
    try:
        rows = list(csv.reader(line for line in read_text(path).splitlines() if line.strip() and not line.startswith("#")))
    except csv.Error as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != ["cell", "count", "use"]:
        fail(f"{path} has no header cell,count,use")
    for row in rows[1:]:
        if len(row) != 3 or not row[1].isdigit() or row[2] not in ("gate", "flop"):
            fail(f"unparsed line in {path}: {','.join(row)}")
        mix[row[0]] = mix.get(row[0], 0) + int(row[1])
    if not mix:
        fail(f"{path} lists no cell")
    return mix


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mix", required=True, help="cell,count,use of one group")
    parser.add_argument("--reach", required=True, type=float, help="um, Manhattan")
    parser.add_argument("--tie-pins", type=int, default=8, help="inputs that one tie cell may hold")
    parser.add_argument("--reach-after-eco", action="store_true",
                        help="report the reach of the free groups without requiring it, as after a metal-only ECO")
    parser.add_argument("--output", required=True)
    parser.add_argument("--used", help="table of the used spare cells, by default spare_used.tsv beside --output")
    parser.add_argument("def_file")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    macros = read_lefs(arguments.lefs)
    mix = read_mix(arguments.mix)
    for cell in list(mix) + [TIE_CELL]:
        if cell not in macros:
            fail(f"{cell} of the group is in no LEF")
    components, masters, block_pins, (spare_pins, net_pins) = read_def(arguments.def_file, macros)
    used_path = arguments.used or os.path.join(os.path.dirname(arguments.output), "spare_used.tsv")

    def driver(instance, terminal):
        if instance == "PIN":
            return block_pins.get(terminal) in ("INPUT", "INOUT")
        macro = macros.get(masters.get(instance))
        return macro is not None and (terminal in macro["outputs"] or terminal in macro["inouts"])

    def driven(net):
        return any(driver(instance, terminal) for instance, terminal in net_pins[net])

    # GROUPS
    groups = {}
    logic = []
    for name, master, x, y in components:
        if match := SPARE_TIE.match(name):
            groups.setdefault(match[1], {"cells": [], "ties": []})["ties"].append((name, master, x, y))
        elif match := SPARE.match(name):
            groups.setdefault(match[1], {"cells": [], "ties": []})["cells"].append((name, master, x, y))
        elif name.startswith("spare_"):
            fail(f"{name} is named as a spare cell but belongs to no group")
        elif logic_cell(name, master, macros[master]):
            logic.append((name, master, x, y))
    if not groups:
        fail(f"no spare group in {arguments.def_file}")
    if not logic:
        fail(f"no logic cell in {arguments.def_file}")

    faults = []
    used = []
    complete = []
    rows = ["group\tinstance\tcell\tx_um\ty_um\tdrives"]
    used_rows = ["group\tinstance\tcell\tdrives\tinputs"]
    used_cells = 0
    for key in sorted(groups, key=int):
        group = groups[key]
        label = f"spare_g{key}"
        # Cells in use
        ties = {name for name, master, _, _ in group["ties"] if master == TIE_CELL}
        first_reason = None
        drives_of = {}
        for name, master, _, _ in sorted(group["cells"]):
            state = spare_state(name, master, ties, macros, spare_pins, net_pins, driven)
            faults.extend(state["faults"])
            if not state["reasons"]:
                continue
            first_reason = first_reason or state["reasons"][0]
            used_cells += 1
            drives = ",".join(net for _, net in state["outputs"] if net) or "-"
            inputs = " ".join(f"{pin}={net or '-'}" for pin, net in state["inputs"])
            used_rows.append(f"{label}\t{name}\t{master}\t{drives}\t{inputs}")
            drives_of[name] = drives
        for name, master, x, y in sorted(group["cells"]) + sorted(group["ties"]):
            rows.append(f"{label}\t{name}\t{master}\t{x:.3f}\t{y:.3f}\t{drives_of.get(name, '')}")
        if first_reason:
            used.append(f"{label} is used: {first_reason}")

        counts = {}
        for _, master, _, _ in group["cells"]:
            counts[master] = counts.get(master, 0) + 1
        short = [f"{cell} {counts.get(cell, 0)} of {count}" for cell, count in mix.items() if counts.get(cell, 0) < count]
        inputs = sum(len(macros[master]["inputs"]) for _, master, _, _ in group["cells"])
        ties = [tie for tie in group["ties"] if tie[1] == TIE_CELL]
        needed = math.ceil(inputs / arguments.tie_pins)
        if len(ties) < needed or len(ties) != len(group["ties"]):
            short.append(f"{len(ties)} {TIE_CELL} tie cells of {needed}")
        if short:
            faults.append(f"{label} is incomplete: {', '.join(short)}")
            continue
        if first_reason:
            continue
        # The group's largest x + y, x - y, -x + y and -x - y give its farthest cell from any point
        corners = [max(sx * gx + sy * gy for _, _, gx, gy in group["cells"])
                   for sx, sy in ((1, 1), (1, -1), (-1, 1), (-1, -1))]
        complete.append((label, corners))
    for path, lines in ((arguments.output, rows), (used_path, used_rows)):
        try:
            with open(path, "w") as table:
                table.write("\n".join(lines) + "\n")
        except OSError as error:
            fail(f"cannot write {path}: {error.strerror}")

    # DISTANCE
    worst = None
    beyond = 0
    if complete:
        for name, master, x, y in logic:
            best = None
            for label, corners in complete:
                distance = max(corners[0] - x - y, corners[1] - x + y, corners[2] + x - y, corners[3] + x + y)
                if best is None or distance < best[0]:
                    best = (distance, label)
            if best[0] > arguments.reach:
                beyond += 1
            if worst is None or best[0] > worst[0]:
                worst = (best[0], name, master, best[1], x, y)
    elif not arguments.reach_after_eco:
        faults.append("no spare group is complete")

    # REPORT
    spare_cells = sum(len(group["cells"]) for group in groups.values())
    spare_ties = sum(len(group["ties"]) for group in groups.values())
    print(f"spare_distance: {len(groups)} groups, {len(complete)} complete and free, {len(logic)} logic cells")
    print(f"spare_distance: {spare_cells} spare cells, {100.0 * spare_cells / len(logic):.2f} % of the logic cells; "
          f"{spare_cells + spare_ties} with {spare_ties} tie cells, {100.0 * (spare_cells + spare_ties) / len(logic):.2f} %")
    for line in used:
        print(f"spare_distance: {line}")
    print(f"spare_distance: {used_cells} of {spare_cells} spare cells used, in {len(used)} "
          f"{'group' if len(used) == 1 else 'groups'}, listed in {used_path}")
    if worst:
        distance, name, master, label, x, y = worst
        required = "not required after a metal-only ECO" if arguments.reach_after_eco else "required"
        print(f"spare_distance: worst {distance:.1f} um from {name} ({master} at {x:.1f} {y:.1f} um) to {label}, "
              f"reach {arguments.reach:.1f} um, {required}")
        if distance > arguments.reach:
            message = f"{beyond} logic cells lie beyond the reach, the farthest {name} at {distance:.1f} um"
            if arguments.reach_after_eco:
                print(f"spare_distance: {message}")
            else:
                faults.append(message)
    elif arguments.reach_after_eco:
        print("spare_distance: no whole free group is left, reach not required after a metal-only ECO")
    print(f"spare_distance: groups listed in {arguments.output}")
    if faults:
        for fault in faults[:20]:
            print(f"spare_distance: {fault}")
        print(f"spare_distance: FAIL ({len(faults)} faults)")
        sys.exit(1)
    print("spare_distance: PASS")


main()

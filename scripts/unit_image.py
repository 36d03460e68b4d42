import argparse
import collections
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit("unit_image: " + message)


parser = argparse.ArgumentParser(prog="unit_image.py")
parser.add_argument("def_path", metavar="DEF")
parser.add_argument("image_path", metavar="PNG")
parser.add_argument("lef_paths", metavar="LEF", nargs="+")
parser.add_argument("--eco", nargs=2, action="append", default=[], metavar=("LABEL", "START_DEF"),
                    help="an ECO and the DEF it started from, oldest first")
parser.add_argument("--rewired", nargs=2, metavar=("LABEL", "START_DEF"),
                    help="a metal-only change and the DEF it started from: its rewired spares and rerouted wires")
parser.add_argument("--spares", action="store_true", help="ring the spare groups")
parser.add_argument("--stage", default="routed", help="the layout's stage, for the title")
arguments = parser.parse_args()
def_path = arguments.def_path
image_path = arguments.image_path
lef_paths = arguments.lef_paths

# UNITS BY INSTANCE NAME
# Prefixes come from the RTL's instance and generate-block names. The first match
# wins, so the request queues stand ahead of the rest of the arbiter.
FLOW_ADDED = "clock and repair"
FLOW_PATTERN = re.compile(
    r"^(clkbuf_|clkload|hold\d|rebuffer\d|load_slew\d|fanout\d|input\d|output\d|max_cap\d|"
    r"split\d|wire\d|clone_|clkgate_enable\d|placed_|global_|routed_|reset_delay\d|scan_clk|scan_lockup_|"
    r"clk_adc_port_buffer|\w+_port_buffer|[AB]_CLK_|u_slice\d_)")
UNITS = {
    "downhaul_rsw": [
        ("band packers", r"u_packer_"),
        ("pointer synchronizers", r"u_wptr_sync_"),
        ("pointer routing", r"u_pointer_route\d"),
        ("request queues", r"u_arbiter\.g_queue\\\["),
        ("bank grant and arbiter", r"u_arbiter\."),
        ("crossbar", r"u_crossbar\."),
        ("register-ring node", r"u_ring_node\."),
        ("configuration bridge", r"u_bridge\."),
        ("top registers", r"u_top_regs\."),
        ("clock muxes and reset synchronizers", r"u_(core|adc|ring)_(clock_mux|reset_sync)\."),
    ],
    "rsw_slice": [
        ("contexts", r"g_context\\\["),
        ("picker", r"u_picker\."),
        ("window select", r"u_window\."),
        ("FIR", r"u_fir\."),
        ("output FIFO", r"u_out_fifo\."),
        ("coefficient store", r"u_coef\."),
        ("configuration", r"u_cfg\."),
        ("fetch requester", r"u_requester\."),
        ("band pointer registers", r"wptr_(value|live|filled)\\\["),
        ("clock mux and reset synchronizer", r"u_(clock_mux|reset_sync)\."),
    ],
}
TIE_UNIT = "tie cells"
SPARE_UNIT = "spare cells"
SPARE_NAME = re.compile(r"^spare_")
UNATTRIBUTED = "unattributed"
# Gates that synthesis names by number, and logic that timing repair remapped.
ANONYMOUS = re.compile(r"^(_\d+_|remap\d+)$")
UNDRAWN_MASTER = re.compile(r"^sg13g2_(fill|decap|antenna)")
TIE_MASTER = re.compile(r"^sg13g2_tie(lo|hi)")

# COLOURS
COLOURS = [
    0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b,
    0xe377c2, 0x17becf, 0xbcbd22, 0x393b79, 0x637939,
]
ECO_COLOURS = [0xff00ff, 0x00c000]
SPARE_COLOUR = 0x00a0ff
FLOW_COLOUR = 0xa8a8a8
TIE_COLOUR = 0x6b6b6b
UNATTRIBUTED_COLOUR = 0x000000

# LEF
masters = {}
master = None
pin = None
for path in lef_paths:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and not master["class"]:
                master["class"] = words[1]
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                master["outputs"].add(pin)

# DEF
design = None
scale = 1000
die = None
components = {}
nets = []
net_tokens = {}
section = None
tokens = []
with open(def_path) as definition:
    for line in definition:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] == "UNITS":
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                die = (int(words[2]), int(words[3]), int(words[6]), int(words[7]))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        if words[0] == "-":
            tokens = words
        else:
            tokens.extend(words)
        if tokens[-1] != ";":
            continue
        if section == "COMPONENTS":
            place = next((i for i, word in enumerate(tokens) if word in ("PLACED", "FIXED", "COVER")), None)
            if place is None:
                fail(f"instance {tokens[1]} is not placed")
            components[tokens[1]] = (tokens[2], int(tokens[place + 2]), int(tokens[place + 3]), tokens[place + 5])
        else:
            connections = []
            use = "SIGNAL"
            index = 2
            while index < len(tokens) and tokens[index] == "(":
                connections.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            if "USE" in tokens:
                use = tokens[tokens.index("USE") + 1]
            nets.append((use, connections))
            if arguments.rewired:
                net_tokens[tokens[1]] = tokens
        tokens = []

if design not in UNITS:
    fail(f"no unit rules for design {design}")
if die is None or not components or not nets:
    fail("DEF has no die area, components or nets")
missing = sorted({master for master, _, _, _ in components.values() if master not in masters})
if missing:
    fail("no LEF for " + ", ".join(missing[:5]))

# ECO START DEFS
# A cell belongs to the newest ECO whose start DEF lacks it. Names are compared,
# as sign-off's frozen check does, so repair buffers that the ECO named in the
# flow's own style count as the ECO's.
def start_cells(label, path):
    names = set()
    start_design = None
    declared = None
    section = False
    try:
        with open(path) as definition:
            for line in definition:
                words = line.split()
                if not words:
                    continue
                if not section:
                    if words[0] == "DESIGN":
                        start_design = words[1]
                    elif words[0] == "COMPONENTS":
                        declared = int(words[1])
                        section = True
                    continue
                if words[0] == "END":
                    break
                if words[0] == "-":
                    names.add(words[1])
    except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
        fail(f"can't read the start DEF of {label}: {error}")
    if start_design != design:
        fail(f"start DEF of {label} is of design {start_design}, not {design}: {path}")
    if declared is None or len(names) != declared:
        fail(f"start DEF of {label} lists {len(names)} of {declared} components: {path}")
    return names


if len(ECO_COLOURS) < len(arguments.eco) + bool(arguments.rewired):
    fail(f"colours for {len(ECO_COLOURS)} ECOs only")
eco_units = [label for label, _ in arguments.eco]
if len(set(eco_units)) != len(eco_units):
    fail("ECO labels repeat")
eco_starts = [start_cells(label, path) for label, path in arguments.eco]


def eco_of(name):
    for unit, start in zip(reversed(eco_units[:len(eco_starts)]), reversed(eco_starts)):
        if name not in start:
            return unit
    return None


# REWIRED SPARES
# A metal-only change adds no cell. Its spares are those whose pins sit on other
# nets than in the start DEF, and its wires those of every net whose pins or
# routing differ.
def start_nets(path):
    found = {}
    section = False
    tokens = []
    try:
        with open(path) as definition:
            for line in definition:
                words = line.split()
                if not words:
                    continue
                if not section:
                    section = words[0] == "NETS"
                    continue
                if words[0] == "END":
                    break
                tokens = words if words[0] == "-" else tokens + words
                if tokens[-1] == ";":
                    found[tokens[1]] = tokens
                    tokens = []
    except (OSError, UnicodeDecodeError) as error:
        fail(f"can't read the start DEF of {arguments.rewired[0]}: {error}")
    if not found:
        fail(f"start DEF of {arguments.rewired[0]} has no nets: {path}")
    return found


def pins_of(tokens):
    pins = set()
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        pins.add((tokens[index + 1], tokens[index + 2]))
        index += 4
    return pins


def segments(tokens):
    found = []
    index = next((i for i, word in enumerate(tokens) if word == "ROUTED"), len(tokens))
    last = None
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "NEW"):
            last = None
            index += 2
        elif word == "RECT":
            index += 6
        elif word == "(":
            end = tokens.index(")", index)
            x = last[0] if tokens[index + 1] == "*" else int(tokens[index + 1])
            y = last[1] if tokens[index + 2] == "*" else int(tokens[index + 2])
            if last is not None and (x, y) != last:
                found.append((last, (x, y)))
            last = (x, y)
            index = end + 1
        else:
            index += 1
    return found


rewired_cells = set()
rewired_wires = []
if arguments.rewired:
    rewired_label = arguments.rewired[0]
    before = start_nets(arguments.rewired[1])
    cell_nets = collections.defaultdict(set)
    for name, tokens in list(before.items()):
        for cell, pin in pins_of(tokens):
            cell_nets[cell].add(("before", pin, name))
    for name, tokens in net_tokens.items():
        for cell, pin in pins_of(tokens):
            cell_nets[cell].add(("after", pin, name))
        if name not in before or before[name][2:] != tokens[2:]:
            rewired_wires.extend(segments(tokens))
    for cell, entries in cell_nets.items():
        if not SPARE_NAME.match(cell) or cell not in components or TIE_MASTER.match(components[cell][0]):
            continue
        if {entry[1:] for entry in entries if entry[0] == "before"} != {entry[1:] for entry in entries if entry[0] == "after"}:
            rewired_cells.add(cell)
    if not rewired_cells:
        fail(f"no spare is rewired since {arguments.rewired[1]}")
    eco_units.append(rewired_label)
    print(f"{rewired_label}: {len(rewired_cells)} spares rewired, {len(rewired_wires):,} wire segments")


# UNITS BY NAME
rules = [(unit, re.compile("^" + pattern)) for unit, pattern in UNITS[design]]
unit_of = {}
macros = []
undrawn = []
for name, (master, _, _, _) in components.items():
    if masters[master]["class"] == "BLOCK":
        macros.append(name)
    elif UNDRAWN_MASTER.match(master):
        undrawn.append(name)
    elif eco := eco_of(name):
        unit_of[name] = eco
    elif name in rewired_cells:
        unit_of[name] = rewired_label
    elif arguments.spares and SPARE_NAME.match(name):
        unit_of[name] = SPARE_UNIT
    elif TIE_MASTER.match(master):
        unit_of[name] = TIE_UNIT
    elif FLOW_PATTERN.match(name):
        unit_of[name] = FLOW_ADDED
    elif not ANONYMOUS.match(name):
        unit = next((unit for unit, pattern in rules if pattern.match(name)), None)
        if unit is None:
            fail(f"no unit for instance {name}")
        unit_of[name] = unit

# UNITS BY CONNECTIVITY
# Synthesis names most gates by number. A gate takes the unit of the nearest
# registers that its output reaches, which is the module whose next state it
# computes. Gates that reach no register (SRAM and port inputs) take the unit of
# the nearest registers that drive them. Scan, clock and reset pins and nets of
# more than 32 loads are skipped, since they cross every unit.
SKIPPED_PINS = {"SCD", "SCE", "CLK", "GCLK", "RESET_B", "GATE_N"}
drivers = collections.defaultdict(set)
loads = collections.defaultdict(set)
for use, connections in nets:
    if use != "SIGNAL":
        continue
    cells = [(cell, pin) for cell, pin in connections if cell != "PIN" and cell in components]
    sources = [cell for cell, pin in cells if pin in masters[components[cell][0]]["outputs"]]
    sinks = [cell for cell, pin in cells
             if pin not in masters[components[cell][0]]["outputs"] and pin not in SKIPPED_PINS]
    if len(sinks) > 32:
        continue
    for source in sources:
        for sink in sinks:
            if source != sink:
                drivers[sink].add(source)
                loads[source].add(sink)

# ECO cells seed no unit, since the numbered gates around them belong to the
# frozen design's units.
seeds = {name: unit for name, unit in unit_of.items()
         if unit not in [FLOW_ADDED, TIE_UNIT, SPARE_UNIT, UNATTRIBUTED] + eco_units}
anonymous = [name for name in components if ANONYMOUS.match(name) and name not in unit_of]


def spread(labels, neighbours):
    blocks = set(macros)
    front = list(labels)
    while front:
        votes = collections.defaultdict(collections.Counter)
        for cell in front:
            for other in neighbours[cell]:
                if other not in labels and other not in seeds and other not in blocks:
                    votes[other][labels[cell]] += 1
        for cell, counter in votes.items():
            labels[cell] = max(sorted(counter), key=counter.get)
        front = list(votes)
    return labels


backward = spread(dict(seeds), drivers)
forward = spread(dict(backward), loads)
for name in anonymous:
    unit_of[name] = backward.get(name) or forward.get(name) or UNATTRIBUTED

# TABLE
marked_units = eco_units + ([SPARE_UNIT] if arguments.spares else [])
order = [unit for unit, _ in UNITS[design]] + marked_units + [FLOW_ADDED, TIE_UNIT, UNATTRIBUTED]
count = collections.Counter()
area = collections.Counter()
for name, unit in unit_of.items():
    width, height = masters[components[name][0]]["size"]
    count[unit] += 1
    area[unit] += width * height
order = [unit for unit in order if count[unit] or unit in marked_units]
colour = {FLOW_ADDED: FLOW_COLOUR, TIE_UNIT: TIE_COLOUR, SPARE_UNIT: SPARE_COLOUR, UNATTRIBUTED: UNATTRIBUTED_COLOUR}
colour.update(zip(eco_units, ECO_COLOURS))
for index, unit in enumerate(unit for unit in order if unit not in colour):
    colour[unit] = COLOURS[index % len(COLOURS)]


def footprint_area(names):
    return sum(masters[components[name][0]]["size"][0] * masters[components[name][0]]["size"][1]
               for name in names)


antennas = [name for name in undrawn if "antenna" in components[name][0]]
fills = [name for name in undrawn if "antenna" not in components[name][0]]
by_connectivity = sum(1 for name in anonymous if unit_of[name] != UNATTRIBUTED)
print(f"{design}: {by_connectivity:,} of {len(anonymous):,} numbered gates assigned by connectivity")
for unit, (_, path) in zip(eco_units, arguments.eco):
    print(f"{unit}: {count[unit]:,} cell{'' if count[unit] == 1 else 's'} added after {path}")
print(f"{'unit':<38}{'cells':>8}{'area um2':>12}")
for unit in order:
    print(f"{unit:<38}{count[unit]:>8,}{area[unit]:>12,.0f}")
print(f"{'standard cells drawn':<38}{sum(count.values()):>8,}{sum(area.values()):>12,.0f}")
print(f"{'antenna diodes (not drawn)':<38}{len(antennas):>8,}{footprint_area(antennas):>12,.0f}")
print(f"{'fill (not drawn)':<38}{len(fills):>8,}{footprint_area(fills):>12,.0f}")
print(f"{'macros (outlines)':<38}{len(macros):>8,}{footprint_area(macros):>12,.0f}")

# DRAWING
layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell(design)
unit_layer = {unit: layout.layer(index + 1, 0) for index, unit in enumerate(order)}
die_layer = layout.layer(100, 0)
macro_layer = layout.layer(101, 0)
label_layer = layout.layer(102, 0)
text_layer = layout.layer(103, 0)
halo_layer = layout.layer(104, 0)
mark_layer = {unit: layout.layer(105 + index, 0) for index, unit in enumerate(marked_units)}


def footprint(name):
    master, x, y, orientation = components[name]
    width, height = masters[master]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width * scale), y + round(height * scale))


for name, unit in unit_of.items():
    top.shapes(unit_layer[unit]).insert(footprint(name))
top.shapes(die_layer).insert(db.Box(*die))

# Texts use the view's scalable font, whose width can't be read back. Its glyphs are
# about 0.82 of the text size wide on average and 0.95 in instance names, which are
# full of digits and underscores.
FONT = 2
GLYPH_WIDTH = 0.82
NAME_GLYPH_WIDTH = 0.95


def text(string, x, y, size, layer, halign=db.Text.HAlignLeft, valign=db.Text.VAlignBottom):
    label = db.Text(string, db.Trans(round(x * scale), round(y * scale)))
    label.size = round(size * scale)
    label.font = FONT
    label.halign = halign
    label.valign = valign
    top.shapes(layer).insert(label)


def macro_label(name):
    match = re.search(r"g_bank\\\[(\d+)\\\]", name)
    if match:
        return f"coefficient SRAM {match.group(1)}"
    return name.replace(".u_sram", "")


# LEGEND
# Text is 15 pixels high in the finished image, whose scale depends in turn on the
# legend's width, so the two are settled together.
PIXELS = 1200
die_left, die_bottom, die_right, die_top = (value / scale for value in die)
die_width = die_right - die_left
die_height = die_top - die_bottom
rows = [(unit, f"{count[unit]:,}") for unit in order]
rows.append(("macro outline", f"{len(macros)}"))
title = f"{design} {arguments.stage}, {sum(count.values()):,} cells by unit"
name_length = max(len(unit) for unit, _ in rows)
count_length = max(len(number) for _, number in rows)
size = die_height / 60
for _ in range(20):
    row_width = (2.0 + GLYPH_WIDTH * (name_length + 2 + count_length)) * size
    legend_width = max(row_width, GLYPH_WIDTH * len(title) * 1.1 * size)
    legend_height = (len(rows) + 2) * 1.7 * size
    total_width = die_width + 2.0 * size + legend_width + 3.0 * size
    total_height = max(die_height, legend_height) + 2.0 * size
    pixel = max(total_width, total_height) / PIXELS
    size = 15 * pixel

left = die_right + 2.0 * size
y = die_top - 1.1 * size
text(title, left, y, 1.1 * size, text_layer)
y -= 2.2 * size
for unit, number in rows:
    swatch = db.Box(round(left * scale), round((y - 0.05 * size) * scale),
                    round((left + size) * scale), round((y + 0.95 * size) * scale))
    top.shapes(macro_layer if unit == "macro outline" else unit_layer[unit]).insert(swatch)
    text(unit, left + 2.0 * size, y, size, text_layer)
    text(number, left + row_width, y, size, text_layer, db.Text.HAlignRight)
    y -= 1.7 * size

# MACROS
# Labels stay under twice the legend's text size, where the font is drawn in
# outline and looks hollow.
taken = []
for name in macros:
    box = footprint(name)
    top.shapes(macro_layer).insert(box)
    label = macro_label(name)
    label_size = min(0.4 * box.height() / scale, 0.8 * box.width() / scale / (NAME_GLYPH_WIDTH * len(label)), 1.8 * size)
    x, y = box.center().x / scale, box.center().y / scale
    text(label, x, y, label_size, label_layer, db.Text.HAlignCenter, db.Text.VAlignCenter)
    half_width = NAME_GLYPH_WIDTH * len(label) * label_size / 2
    taken.append(db.DBox(x - half_width, y - 0.7 * label_size, x + half_width, y + 0.7 * label_size))


# ECO MARKS
# A single added cell is a pixel or two wide, so each group of an ECO's cells
# within 30 pixels of one another gets a ring, cross-hair ticks and a label in the
# ECO's colour, edged in white. A label takes the first place east, north, south
# or west of its ring that is clear of macro labels and other marks. The stroke
# font has capitals only, so labels drop "release ".
MARK_REACH = 30
RING_MARGIN = 8
RING_MINIMUM = 12
RING_WIDTH = 2.5
TICK_LENGTH = 8
HALO = 1.5
glyphs = db.TextGenerator.default_generator()


def groups(names):
    boxes = [footprint(name).to_dtype(layout.dbu) for name in names]
    parent = list(range(len(boxes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    reach = MARK_REACH * pixel
    for first in range(len(boxes)):
        for second in range(first + 1, len(boxes)):
            if boxes[first].enlarged(reach / 2, reach / 2).overlaps(boxes[second].enlarged(reach / 2, reach / 2)):
                parent[root(first)] = root(second)
    merged = {}
    for index, box in enumerate(boxes):
        merged[root(index)] = merged.get(root(index), db.DBox()) + box
    return sorted(merged.values(), key=lambda box: (-box.center().y, box.center().x))


def rounded(x, y, half_width, half_height):
    box = db.DPolygon(db.DBox(x - half_width, y - half_height, x + half_width, y + half_height))
    radius = min(half_width, half_height)
    return db.Region(box.round_corners(0, radius, 96).to_itype(layout.dbu))


def bar(left, bottom, right, top):
    return db.Region(db.DBox(left, bottom, right, top).to_itype(layout.dbu))


width = RING_WIDTH * pixel
tick = TICK_LENGTH * pixel
gap = 4 * pixel
rings = []
for unit in marked_units:
    for box in groups([name for name, owner in unit_of.items() if owner == unit]):
        # Rounding cuts the corners by 0.29 of the radius, so the ring grows by that.
        corner = (1 - 1 / math.sqrt(2)) * (min(box.width(), box.height()) / 2 + RING_MARGIN * pixel)
        half_width = max(box.width() / 2 + RING_MARGIN * pixel + corner, RING_MINIMUM * pixel)
        half_height = max(box.height() / 2 + RING_MARGIN * pixel + corner, RING_MINIMUM * pixel)
        rings.append((unit, box.center().x, box.center().y, half_width, half_height))
        taken.append(box.enlarged(half_width + tick - box.width() / 2, half_height + tick - box.height() / 2))

marks = {unit: db.Region() for unit in marked_units}
die_box = db.DBox(die_left, die_bottom, die_right, die_top)
for unit, x, y, half_width, half_height in rings:
    ring = rounded(x, y, half_width, half_height) - rounded(x, y, half_width - width, half_height - width)
    ring += bar(x - half_width - tick, y - width / 2, x - half_width + width, y + width / 2)
    ring += bar(x + half_width - width, y - width / 2, x + half_width + tick, y + width / 2)
    ring += bar(x - width / 2, y - half_height - tick, x + width / 2, y - half_height + width)
    ring += bar(x - width / 2, y + half_height - width, x + width / 2, y + half_height + tick)
    marks[unit] += ring
    if unit == SPARE_UNIT:
        continue

    label = glyphs.text(unit.removeprefix("release "), layout.dbu, size / glyphs.dheight())
    label_width = label.bbox().width() * layout.dbu
    east = x + half_width + tick + gap
    west = x - half_width - tick - gap - label_width
    north = y + half_height + tick + gap
    south = y - half_height - tick - gap - size
    places = [(east, y - size / 2), (x + width, north), (x + width, south),
              (west, y - size / 2), (x - width - label_width, north), (x - width - label_width, south)]
    for label_x, label_y in places + [places[0]]:
        place = db.DBox(label_x - gap / 2, label_y - gap / 2, label_x + label_width + gap / 2, label_y + size + gap / 2)
        if die_box.contains(place.p1) and die_box.contains(place.p2) \
                and not any(place.overlaps(other) for other in taken):
            break
    taken.append(place)
    marks[unit] += label.moved(round(label_x * scale), round(label_y * scale))

# Rerouted wires are drawn two pixels wide in the change's colour.
if arguments.rewired:
    wires = db.Region()
    half = round(pixel * scale)
    for (x1, y1), (x2, y2) in rewired_wires:
        wires.insert(db.Box(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    marks[rewired_label] += wires

halo = db.Region()
for unit in marked_units:
    top.shapes(mark_layer[unit]).insert(marks[unit].merged())
    halo += marks[unit].sized(round(HALO * pixel * scale))
top.shapes(halo_layer).insert(halo.merged())

# VIEW
# Later layers are drawn on top. The view marks each text's origin with a dot in
# the layer's frame colour, so the text layers take the colour of what lies behind
# them.
MACRO_FILL = 0xf0f0f0
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", "#000000")
view.set_config("drawing-workers", "2")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame, pattern, width):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)


show(die_layer, 0x000000, 0x000000, 1, 1)
show(macro_layer, MACRO_FILL, 0x202020, 0, 2)
for unit in order:
    show(unit_layer[unit], colour[unit], colour[unit], 0, 0)
show(halo_layer, 0xffffff, 0xffffff, 0, 0)
for unit in marked_units:
    show(mark_layer[unit], colour[unit], colour[unit], 0, 0)
show(label_layer, MACRO_FILL, MACRO_FILL, 1, 1)
show(text_layer, 0xffffff, 0xffffff, 1, 1)

image_box = db.DBox(die_left - size, die_bottom - size,
                    die_left - size + total_width, die_bottom - size + total_height)
width = round(total_width / pixel)
height = round(total_height / pixel)
view.save_image_with_options(image_path, width, height, 0, 2, 0, image_box, False)
print(f"{image_path}: {width} x {height} pixels")

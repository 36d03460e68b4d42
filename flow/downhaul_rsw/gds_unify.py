import re
import sys

import pya

# The merge resolves the cells inside the slice's GDS by name against the cells it
# has already read, so the slice's 1P macro ends up built from the 2P macro's leaf
# cells of the same names. The slice's cell is therefore rebuilt here from its own
# GDS, where every name that the top still uses gets a suffix (NAME$1). The SRAM
# macros keep their own names, which the decks know as the kit's black boxes. Each such copy that is
# drawn exactly like the cell of that name is then replaced by it, so that every
# standard cell is the kit's. The leaf cells of the two SRAM macros share names but
# differ in drawing, so those copies stay apart. A differing standard cell is an error.
# Passed with -rd: source_file, gds_file, block_file, block.
layout = pya.Layout()
layout.read(source_file)
top = layout.top_cell()
suffix = re.compile(r"^(.*)\$\d+$")

# BLOCK
block_layout = pya.Layout()
block_layout.read(block_file)
target = layout.cell(block)
if target is None or block_layout.cell(block) is None:
    print("gds_unify: no cell %s in both layouts" % block)
    sys.exit(1)
target.clear()
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)
target.copy_tree(block_layout.cell(block))


def base_name(name):
    match = suffix.match(name)
    return match.group(1) if match else name


def drawing(cell):
    shapes = []
    for layer in layout.layer_indexes():
        region = pya.Region(cell.shapes(layer))
        texts = sorted(str(shape.text) for shape in cell.shapes(layer).each() if shape.is_text())
        shapes.append((layer, region, texts))
    children = sorted((base_name(layout.cell(inst.cell_index).name), str(inst.cplx_trans), inst.size())
                      for inst in cell.each_inst())
    return shapes, children


def same(first, second):
    first_shapes, first_children = drawing(first)
    second_shapes, second_children = drawing(second)
    if first_children != second_children:
        return False
    for (layer, first_region, first_texts), (_, second_region, second_texts) in zip(first_shapes, second_shapes):
        if first_texts != second_texts or not (first_region ^ second_region).is_empty():
            return False
    return True


replaced = 0
differing = []
for index in list(layout.each_cell_bottom_up()):
    copy = layout.cell(index)
    match = suffix.match(copy.name)
    if not match:
        continue
    original = layout.cell(match.group(1))
    if original is None:
        continue
    if not same(copy, original):
        differing.append(copy.name)
        continue
    for parent_index in list(copy.each_parent_cell()):
        for inst in list(layout.cell(parent_index).each_inst()):
            if inst.cell_index == index:
                inst.cell_index = original.cell_index()
    if copy.parent_cells():
        print("gds_unify: %s is still placed after its replacement" % copy.name)
        sys.exit(1)
    layout.delete_cell(index)
    replaced += 1

kit_cells = sorted(name for name in differing if name.startswith("sg13g2_"))
if kit_cells:
    print("gds_unify: standard cells drawn unlike the kit's: %s" % ", ".join(kit_cells[:10]))
    sys.exit(1)
layout.write(gds_file)
print("gds_unify: replaced %d copies, kept %d differing macro cells, wrote %s"
      % (replaced, len(differing), gds_file))

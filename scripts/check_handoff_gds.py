#!/usr/bin/env python3
# ============================================================================
# check_handoff_gds.py  --  hardened block layout inside the top GDS
# ============================================================================

import argparse
import os
import sys

import klayout.db as db


def fail(message):
    print(f"check-handoff-gds: {message}")
    print("FAIL")
    sys.exit(1)


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no GDS {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


# A label is compared by its string and position alone: the kit's SRAM
# views draw the same label with and without centred alignment.
def shape_key(shape):
    if shape.is_box():
        return ("box", str(shape.box))
    if shape.is_path():
        return ("path", str(shape.path))
    if shape.is_text():
        return ("text", shape.text.string, str(shape.text.trans))
    if shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", str(shape.polygon))
    return ("other", str(shape))


def layer_names(layout):
    return {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}


def placement_key(layout, instance):
    key = (layout.cell(instance.cell_index).name, str(instance.dcplx_trans))
    if instance.is_regular_array():
        key += (str(instance.da), str(instance.db), instance.na, instance.nb)
    return key


def cell_content(layout, cell, layers):
    """Distinct shapes a layer and distinct child placements of one cell, and how many repeat."""
    distinct, repeats = {}, 0
    for index, layer in layers.items():
        shapes = cell.shapes(index)
        if shapes.size():
            distinct[layer] = {shape_key(shape) for shape in shapes.each()}
            repeats += shapes.size() - len(distinct[layer])
    placements = [placement_key(layout, instance) for instance in cell.each_inst()]
    children = set(placements)
    repeats += len(placements) - len(children)
    return distinct, children, repeats


def flat_counts(name, own, children, memo):
    """Shapes a layer under the cell, each placement counted."""
    if name not in memo:
        counts = dict(own[name])
        for child in children[name]:
            copies = child[4] * child[5] if len(child) > 2 else 1
            for layer, count in flat_counts(child[0], own, children, memo).items():
                counts[layer] = counts.get(layer, 0) + copies * count
        memo[name] = counts
    return memo[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="GDS of the top")
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--block", required=True, help="GDS of the hardened block")
    parser.add_argument("--block-cell", required=True)
    parser.add_argument("--instances", type=int, required=True, help="placements of the block in the top")
    options = parser.parse_args()

    top = read_layout(options.top)
    block = read_layout(options.block)
    top_cell = top.cell(options.top_cell)
    if top_cell is None or [cell.name for cell in top.top_cells()] != [options.top_cell]:
        fail(f"{options.top}: top cells {[cell.name for cell in top.top_cells()]}, expected {options.top_cell}")
    block_cell = block.cell(options.block_cell)
    if block_cell is None or [cell.name for cell in block.top_cells()] != [options.block_cell]:
        fail(f"{options.block}: top cells {[cell.name for cell in block.top_cells()]}, expected {options.block_cell}")
    placed_cell = top.cell(options.block_cell)
    if placed_cell is None:
        fail(f"{options.top}: no cell {options.block_cell}")

    # ---- placements --------------------------------------------------------
    placements = []
    for instance in top_cell.each_inst():
        if instance.cell_index == placed_cell.cell_index():
            copies = instance.size() if instance.is_regular_array() else 1
            placements += [str(instance.dcplx_trans)] * copies
    print(f"{options.top_cell}: {len(placements)} placements of {options.block_cell}")
    for placement in placements:
        print(f"  {placement}")
    if len(placements) != options.instances:
        fail(f"{len(placements)} placements of {options.block_cell}, expected {options.instances}")

    # ---- same cells, placements and shapes ---------------------------------
    # Merging the block's GDS over the kit's cells can leave a shared library
    # cell with each of its shapes twice. That is the same geometry, so shapes
    # and placements are compared as sets and the repeats are counted apart.
    top_layers, block_layers = layer_names(top), layer_names(block)
    names = [options.block_cell] + [block.cell(index).name for index in block_cell.called_cells()]
    top_own, block_own, top_children, block_children = {}, {}, {}, {}
    repeated_cells, repeated_objects = 0, 0
    for name in names:
        inside = top.cell(name)
        if inside is None:
            fail(f"{options.top}: no cell {name}, which {options.block_cell} uses")
        top_distinct, top_children[name], top_repeats = cell_content(top, inside, top_layers)
        block_distinct, block_children[name], block_repeats = cell_content(block, block.cell(name), block_layers)
        if top_children[name] != block_children[name]:
            fail(f"cell {name}: {len(top_children[name])} placements in the top, "
                 f"{len(block_children[name])} in the block, not the same")
        if set(top_distinct) != set(block_distinct):
            fail(f"cell {name}: layers {sorted(top_distinct)} in the top, {sorted(block_distinct)} in the block")
        for layer in block_distinct:
            if top_distinct[layer] != block_distinct[layer]:
                fail(f"cell {name}, layer {layer[0]}/{layer[1]}: {len(top_distinct[layer])} distinct shapes "
                     f"in the top, {len(block_distinct[layer])} in the block")
        if top_repeats > block_repeats:
            repeated_cells += 1
            repeated_objects += top_repeats - block_repeats
        top_own[name] = {layer: len(shapes) for layer, shapes in top_distinct.items()}
        block_own[name] = {layer: len(shapes) for layer, shapes in block_distinct.items()}

    # ---- flat counts a layer -----------------------------------------------
    top_flat = flat_counts(options.block_cell, top_own, top_children, {})
    block_flat = flat_counts(options.block_cell, block_own, block_children, {})
    print(f"{options.block_cell}: {len(names)} cells, {len(block_flat)} layers, distinct shapes a layer")
    print(f"  {'layer':>8} {'block GDS':>12} {'in top GDS':>12}")
    for layer in sorted(set(top_flat) | set(block_flat)):
        print(f"  {layer[0]:>5}/{layer[1]:<2} {block_flat.get(layer, 0):>12} {top_flat.get(layer, 0):>12}")
    if top_flat != block_flat:
        fail(f"{options.block_cell}: flat shape counts differ")
    print(f"  total    {sum(block_flat.values()):>12} {sum(top_flat.values()):>12}")
    if repeated_cells:
        print(f"note: {repeated_cells} library cells in the top GDS hold {repeated_objects} shapes or placements "
              f"twice (same geometry, left by the GDS merge)")
    print("PASS")


if __name__ == "__main__":
    main()

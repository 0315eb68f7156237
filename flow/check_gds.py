# ============================================================================
# check_gds.py : read-back of a hand-off GDS and its hierarchy
# ============================================================================

import argparse
import sys

import klayout.db as db


def count_spec(text):
    name, count = text.split("=")
    return name, int(count)


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("--block", type=count_spec, action="append", default=[],
                    help="CELL=N, instances of a block directly in the top")
parser.add_argument("--block-gds", action="append", default=[],
                    help="GDS of a block, whose layout the merged cell must match")
parser.add_argument("--macro", type=count_spec, action="append", default=[],
                    help="CELL=N, instances of a macro in the whole hierarchy")
parser.add_argument("--kit-gds", nargs="*", default=[],
                    help="layout files of the kit, searched for the macros")
args = parser.parse_args()

failures = 0


def verdict(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


# ----------------------------------------------------------------------------
# Top cell
# ----------------------------------------------------------------------------

print(f"file   {args.gds}")
layout = read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == [args.top], f"one top cell, {args.top} (found: {', '.join(tops) or 'none'})")
top = layout.cell(args.top)
if top is None:
    print("gds read-back: no top cell")
    sys.exit(1)
print(f"top    {args.top}, {top.dbbox().width():.3f} x {top.dbbox().height():.3f} um")


# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

def placements(instance):
    # An array reference places its cell once for every element.
    return instance.na * instance.nb if instance.is_regular_array() else 1


def direct_counts(cell):
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + placements(instance)
    return counts


# Placements of every cell in the hierarchy below one cell, by name
memo = {}


def hierarchy_counts(cell_index):
    if cell_index in memo:
        return memo[cell_index]
    counts = {}
    for instance in layout.cell(cell_index).each_inst():
        times = placements(instance)
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + times
        for child, count in hierarchy_counts(instance.cell_index).items():
            counts[child] = counts.get(child, 0) + times * count
    memo[cell_index] = counts
    return counts


direct = direct_counts(top)
for name, expected in args.block:
    found = direct.get(name, 0)
    verdict(found == expected, f"{expected} instances of {name} in {args.top} (found {found})")
    cell = layout.cell(name)
    verdict(cell is not None and not cell.is_empty(), f"{name} holds its layout")

every = hierarchy_counts(top.cell_index())
total = 0
for name, expected in args.macro:
    found = every.get(name, 0)
    total += found
    verdict(found == expected, f"{expected} instances of {name} in the hierarchy (found {found})")
print(f"macros {total} in all")


# ----------------------------------------------------------------------------
# Merged blocks
# ----------------------------------------------------------------------------

# A block merged from its own GDS keeps that file's instances and shapes.
def signature(cell):
    shapes = sum(cell.shapes(layer).size() for layer in cell.layout().layer_indexes())
    instances = sum(placements(instance) for instance in cell.each_inst())
    return cell.bbox(), instances, shapes


for path in args.block_gds:
    block_layout = read(path)
    block = block_layout.top_cells()[0]
    merged = layout.cell(block.name)
    verdict(merged is not None and signature(merged) == signature(block),
            f"{block.name} matches {path} in outline, instances and shapes")


# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The kit's SRAMs may come as abstracts only, and are then written as empty
# cells. A macro is held to its layout wherever the kit has one.
kit_cells = set()
for path in args.kit_gds:
    kit_layout = read(path)
    kit_cells.update(kit_layout.cell(index).name for index in range(kit_layout.cells())
                     if not kit_layout.cell(index).is_empty())

for name, _ in args.macro:
    cell = layout.cell(name)
    if cell is None:
        continue
    if name in kit_cells:
        verdict(not cell.is_empty(), f"{name} holds the kit's layout")
    else:
        print(f"note  {name} has no layout in the kit, {'an empty cell' if cell.is_empty() else 'a cell with shapes'} here")

empty = sorted(name for name in every
               if layout.cell(name).is_empty() and name not in dict(args.macro))
verdict(not empty, f"every other cell holds layout (empty: {', '.join(empty[:10])})")

if failures:
    print(f"gds read-back: {failures} failure(s)")
    sys.exit(1)
print("gds read-back: pass")

# ============================================================================
# views_gds.py  Hand-off GDS read back by KLayout
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True, help="expected top cell")
parser.add_argument("--allow-empty", default="", help="cells without layout, as a regex")
parser.add_argument("--lef", help="abstract whose SIZE the top cell must fill")
parser.add_argument("--block", help="hardened block placed in the top")
parser.add_argument("--block-count", type=int, default=0)
parser.add_argument("--block-gds", help="the block's own GDS view")
args = parser.parse_args()

failures = []


def read(name):
    layout = db.Layout()
    try:
        layout.read(name)
    except RuntimeError as error:
        print(f"views: {name} can't be read: {error}")
        sys.exit(1)
    return layout


# Own shapes per layer and child instances, to compare two copies of a cell
def signature(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            shapes[str(layout.get_info(index))] = count
    return shapes, cell.child_instances()


layout = read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    failures.append(f"top cells {tops}, expected [{args.top}]")
    top = None
else:
    top = layout.top_cell()

# ============================================================================
# Outline
# ============================================================================

if top and args.lef:
    with open(args.lef) as lef:
        size = re.search(rf"MACRO {re.escape(args.top)}\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.S)
    if not size:
        failures.append(f"{args.lef} gives no SIZE for {args.top}")
    else:
        box = top.dbbox()
        expected = (float(size.group(1)), float(size.group(2)))
        if abs(box.left) > 1e-6 or abs(box.bottom) > 1e-6 or \
           abs(box.width() - expected[0]) > 1e-6 or abs(box.height() - expected[1]) > 1e-6:
            failures.append(f"{args.top} spans {box}, its abstract {expected[0]} x {expected[1]} um")

# ============================================================================
# Cells
# ============================================================================

allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in layout.each_cell():
    if not cell.is_empty():
        continue
    if allowed and allowed.fullmatch(cell.name):
        print(f"views: {args.gds}: {cell.name} has no layout and stays a black box")
    else:
        failures.append(f"{cell.name} has no layout")

if top and args.block:
    block = layout.cell(args.block)
    placed = 0 if block is None else sum(1 for inst in top.each_inst() if inst.cell.name == args.block)
    if placed != args.block_count:
        failures.append(f"{args.block} is placed {placed} times in {args.top}, expected {args.block_count}")
    if block is not None and args.block_gds:
        view = read(args.block_gds)
        own = view.cell(args.block)
        if own is None:
            failures.append(f"{args.block_gds} holds no {args.block}")
        elif signature(layout, block) != signature(view, own) or block.dbbox() != own.dbbox():
            failures.append(f"{args.block} in {args.gds} differs from {args.block_gds}")

for failure in failures:
    print(f"views: {args.gds}: {failure}")
if failures:
    sys.exit(1)
print(f"views: {args.gds}: top cell {args.top}, {layout.cells()} cells, read back")

#!/usr/bin/env python3
# Handoff: check that the top's GDS holds the partitions' own layouts

"""Check that the top's GDS holds each partition's GDS of the same revision.

Reads the top's GDS and each partition's own GDS with KLayout's Python
module. For each partition it compares the cell of that name in the top
with the top cell of the partition's file: the bounding box, the shapes on
each layer of the cell itself, and its placed child cells (name, position
and orientation). Prints one line a partition and exits 1 when a cell is
missing, empty or differs, and 2 when a file cannot be read.
"""

import argparse
import hashlib
import sys
from collections import Counter

import klayout.db as kdb


def read_layout(path):
    """Return a KLayout layout read from path, or stop with exit 2."""
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"handoff_gds_check: cannot read {path}: {error}")
        sys.exit(2)
    return layout


def cell_digest(layout, cell):
    """Return (bounding box, shape count, child count, digest) of one cell's own content."""
    shapes = Counter()
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        count = cell.shapes(layer_index).size()
        if count:
            shapes[(info.layer, info.datatype)] += count
    children = sorted(f"{layout.cell(inst.cell_index).name} {inst.dcplx_trans}" for inst in cell.each_inst())
    text = repr(sorted(shapes.items())) + "\n" + "\n".join(children)
    return str(cell.dbbox()), sum(shapes.values()), len(children), hashlib.sha256(text.encode()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's GDS")
    parser.add_argument("--partition", action="append", required=True, metavar="NAME=GDS",
                        help="a partition's cell name and its own GDS")
    args = parser.parse_args()

    top = read_layout(args.top)
    failed = False
    for entry in args.partition:
        name, _, path = entry.partition("=")
        own = read_layout(path)
        own_tops = own.top_cells()
        if len(own_tops) != 1 or own_tops[0].name != name:
            print(f"handoff_gds_check: FAIL {name}: {path} has top cells {[cell.name for cell in own_tops]}")
            failed = True
            continue
        placed = top.cell(name)
        if placed is None:
            print(f"handoff_gds_check: FAIL {name}: no cell {name} in {args.top}")
            failed = True
            continue
        want = cell_digest(own, own_tops[0])
        have = cell_digest(top, placed)
        if have[1] + have[2] == 0:
            print(f"handoff_gds_check: FAIL {name}: the cell in {args.top} is empty")
            failed = True
        elif have != want:
            print(f"handoff_gds_check: FAIL {name}: the cell in {args.top} differs from {path} "
                  f"(bbox {have[0]} / {want[0]}, shapes {have[1]} / {want[1]}, children {have[2]} / {want[2]})")
            failed = True
        else:
            print(f"handoff_gds_check: PASS {name}: the cell in the top equals {path} "
                  f"(bbox {have[0]} um, {have[1]} shapes, {have[2]} placed cells)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

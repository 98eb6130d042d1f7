#!/usr/bin/env python3
# Cell counts of a synthesized level

"""Count the cells of synthesized levels by kind.

Reads the flat cell-usage reports that synthesis writes (one per level,
build/LEVEL/synth/cells.txt) and prints one row per level: all cells, logic
cells, buffers and inverters, flops, clock gates, macros, the area of the
standard cells and of the macros, and the share of SLVT cells.
"""

import re
import sys
from pathlib import Path

ROW = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
KINDS = [
    ("flops", re.compile(r"^(DFF|SDF|ASYNC_DFF)")),
    ("clock_gates", re.compile(r"^ICG")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("buffers", re.compile(r"^(BUF|INV|HB)")),
    ("macros", re.compile(r"^(fake|amo_)")),
    ("ties", re.compile(r"^TIE")),
]


def count(path):
    """Counts by kind from one report."""
    totals = {"cells": 0, "logic": 0, "area": 0.0, "macro_area": 0.0, "slvt": 0}
    totals.update({kind: 0 for kind, _ in KINDS})
    for line in Path(path).read_text().splitlines():
        match = ROW.match(line)
        if not match or match.group(3) == "cells":
            continue
        number, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        totals["cells"] += number
        totals["area"] += area
        if cell.endswith("_ASAP7_75t_SL"):
            totals["slvt"] += number
        kind = next((name for name, pattern in KINDS if pattern.match(cell)), "logic")
        totals[kind] += number
        if kind == "macros":
            totals["macro_area"] += area
    return totals


def main():
    columns = ["cells", "logic", "buffers", "flops", "clock_gates", "latches", "macros", "ties"]
    print(f"{'source':<28}" + "".join(f"{name:>12}" for name in columns) + f"{'cell_um2':>12}{'macro_um2':>12}{'slvt_pct':>10}")
    for path in sys.argv[1:]:
        totals = count(path)
        level = str(Path(path).parent)
        share = 100.0 * totals["slvt"] / max(totals["cells"], 1)
        print(f"{level:<28}" + "".join(f"{totals[name]:>12}" for name in columns)
              + f"{totals['area'] - totals['macro_area']:>12.1f}{totals['macro_area']:>12.1f}{share:>10.1f}")


if __name__ == "__main__":
    main()

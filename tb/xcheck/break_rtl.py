#!/usr/bin/env python3
# Broken RTL copies for the four-state check

"""Copy the RTL with one deliberate fault that the four-state check must find.

Reads rtl/*.sv. Writes a copy to the folder given, with one fault:

credit-reset
    The mesh request port no longer resets its owed-credit counter, so
    mreq0_credit and mreq1_credit stay unknown after reset.
flit-bit
    Bit 127 of each LLC request flit register keeps its own value instead of
    loading, so it stays unknown in every valid llcqN flit while every
    control output stays known.

The script stops if the line it changes is not found exactly once.
"""

import argparse
import shutil
from pathlib import Path

FAULTS = {
    "credit-reset": (
        "stoat_ing_port.sv",
        "      credits_owed <= OWED_W'(MREQ_BUF_DEPTH);\n",
        "      credits_owed <= credits_owed;\n",
    ),
    "flit-bit": (
        "amo_fop_llc_queue.sv",
        "    llcq_flit <= flit_bus;\n",
        "    llcq_flit <= {llcq_flit[LLC_W-1], flit_bus[LLC_W-2:0]};\n",
    ),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rtl", default="rtl", help="RTL folder to copy")
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS), help="fault to apply")
    parser.add_argument("--out", required=True, help="folder of the broken copy")
    args = parser.parse_args()

    # Copy the RTL afresh
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(Path(args.rtl), out)

    # Change the one line of the fault
    name, line, broken = FAULTS[args.fault]
    target = out / name
    text = target.read_text()
    found = text.count(line)
    if found != 1:
        raise SystemExit(f"break_rtl: line of {args.fault} found {found} times in {target}, want 1")
    target.write_text(text.replace(line, broken))
    print(f"break_rtl: {target}: {args.fault} applied")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Four-state check file list

"""Write the file list of the four-state reset check.

Reads the RTL folder given (rtl/ or a changed copy of it), the SRAM and
clock-gate models in model/, the reference model and the LLC slice model.
Writes one path a line, the package first, for the four-state simulator.
"""

import argparse
from pathlib import Path

PACKAGE = "stoat_pkg.sv"
MODEL_FOLDERS = ["model/macros", "model/cells"]
BENCH_FILES = ["model/stoat_model.sv", "tb/stoat_llc_model.sv", "tb/xcheck/stoat_xcheck_tb.sv"]


def rtl_files(folder):
    """RTL files of one folder, package first, then sorted."""
    package = folder / PACKAGE
    if not package.is_file():
        raise SystemExit(f"file_list: no {PACKAGE} in {folder}")
    others = sorted(path for path in folder.glob("*.sv") if path.name != PACKAGE)
    return [package] + others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--out", required=True, help="file list to write")
    args = parser.parse_args()

    # Gather design, models and bench in compile order
    files = rtl_files(Path(args.rtl))
    for folder in MODEL_FOLDERS:
        files += sorted(Path(folder).glob("*.sv"))
    files += [Path(name) for name in BENCH_FILES]

    # Write one path a line
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("".join(f"{path}\n" for path in files))
    print(f"file_list: {len(files)} files in {out}")


if __name__ == "__main__":
    main()

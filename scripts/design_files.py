#!/usr/bin/env python3
# Design file lists

"""Write design.json and designs/LEVEL.json from the RTL and bench folders.

Reads rtl/*.sv (modules and the instances they hold), tb/runs.txt,
tb/amo_fop_runs.txt and the bench files. Writes design.json for the top and
designs/amo_bank.json and designs/amo_fop.json for the hardened partitions,
with explicit sorted lists. The bank partition is tested where it stands, by
the top's bench; the fetch-op partition has a bench of its own.
"""

import json
import re
from pathlib import Path

PACKAGE = "rtl/stoat_pkg.sv"
PARTITIONS = {"amo_bank": "dut.u_bank0", "amo_fop": "dut.u_fop"}
MACROS = ["fakeram7_256x34", "fakeregfile_128x64", "fakeregfile_64x64"]
BENCH_FILES = ["model/stoat_model.sv", "tb/stoat_llc_model.sv", "tb/stoat_tb.sv"]
# The fetch-op partition's own bench, and the SRAMs that partition holds
FOP_BENCH_FILES = ["model/stoat_model.sv", "tb/amo_fop_tb.sv"]
FOP_RUNS = "tb/amo_fop_runs.txt"
FOP_MACROS = ["fakeram7_256x34", "fakeregfile_64x64"]
BENCH_SECONDS = 40
# A module name, an optional parameter list over several lines, an instance name
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", re.MULTILINE)


def rtl_files():
    """RTL files, package first, then sorted."""
    others = sorted(str(path) for path in Path("rtl").glob("*.sv") if str(path) != PACKAGE)
    return [PACKAGE] + others


def children(files):
    """Modules that each file's module instantiates."""
    found = {}
    for name in files:
        text = Path(name).read_text()
        found[Path(name).stem] = {module for module, _ in INSTANCE.findall(text)}
    return found


def subtree(top, tree):
    """A module and every module below it that has an RTL file."""
    seen = set()
    pending = [top]
    while pending:
        module = pending.pop()
        if module in seen or module not in tree:
            continue
        seen.add(module)
        pending.extend(tree[module])
    return seen


def plusargs(runs="tb/runs.txt"):
    """Bench runs, one line each."""
    lines = Path(runs).read_text().splitlines()
    return [line.strip() for line in lines if line.strip()]


def design(top, files, bench):
    """One design description."""
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.0718, "target_ns": 1.0718}]
        + ([{"port": "ref_clk", "period_ns": 10.0, "target_ns": 10.0}] if top == "stoat_amo" else []),
        "reset": {"port": "rst_n", "active": "low", "sync": top != "stoat_amo"},
        "bench": bench,
        "spec": "doc/stoat_amo.rst",
        "model": "model/stoat_model.sv",
        "macros": {"stoat_amo": MACROS + sorted(PARTITIONS), "amo_fop": FOP_MACROS}.get(top, MACROS),
        "platform": "asap7",
        "flow": {"config": f"flow/{top}/config.mk", "sdc": [f"constraints/{top}.sdc"]},
        "goal": {"figure": "area", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    files = rtl_files()
    tree = children(files)
    bench = {"top": "stoat_tb", "files": BENCH_FILES, "inc": [], "data": [],
             "seconds": BENCH_SECONDS, "plusargs": plusargs()}

    # Write the top
    Path("design.json").write_text(json.dumps(design("stoat_amo", files, bench), indent=2) + "\n")
    print("wrote design.json")

    # Write each partition: its own files, then the rest of the RTL in its bench
    Path("designs").mkdir(exist_ok=True)
    for top, instance in PARTITIONS.items():
        own = subtree(top, tree)
        mine = [PACKAGE] + [name for name in files[1:] if Path(name).stem in own]
        rest = [name for name in files[1:] if Path(name).stem not in own]
        if top == "amo_fop":
            partition_bench = {"top": "amo_fop_tb", "files": FOP_BENCH_FILES, "inc": [], "data": [],
                               "seconds": BENCH_SECONDS, "timescale": "1ns/1ps", "plusargs": plusargs(FOP_RUNS)}
        else:
            partition_bench = dict(bench, files=rest + BENCH_FILES, instance=instance)
        path = Path("designs") / f"{top}.json"
        path.write_text(json.dumps(design(top, mine, partition_bench), indent=2) + "\n")
        print(f"wrote {path}: {len(mine)} files, bench {partition_bench['top']}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Handoff: copy one revision's results into its handoff folder

"""Copy the files of one revision's handoff into OUT and list them.

Reads the results under BUILD (layouts, views, timing reports, sign-off
runs), runs/handoff/sources.csv for the commit of the ECO round's scripts,
and those scripts from git at that commit. Writes the copies into OUT,
with their sources' modification times, and
OUT/files.csv (file, source, kind, level, status, target): one row for every
file that the handoff needs, present or not. It builds nothing. Exits 1 when
a file is missing, after copying all that are present, and names for each
missing file the make target that makes it.
"""

import argparse
import csv
import shutil
import subprocess
import sys
from pathlib import Path

LEVELS = ["stoat_amo", "amo_bank", "amo_fop"]
PARTITIONS = ["amo_bank", "amo_fop"]
MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]

# Each revision's folders, its functional period in ps and its sign-off names
REVISIONS = {
    "base": {"final": "final", "variant": "base", "period": "1071.8", "suffix": ""},
    "r978": {"final": "final_r978", "variant": "r978", "period": "1022.5", "suffix": "_r978"},
}

# The ECO round's script and make rules, copied as they were at the round
ECO_SCRIPTS = {"eco/r978_round.tcl": "eco/r978_round.tcl", "eco/route_eco.mk": "mk/route_eco.mk"}


def layout_target(revision, level):
    """Return the make target that makes a level's layout files."""
    return f"make final-{level}" if revision == "base" else f"make eco-{level}"


def views_target(revision, level):
    """Return the make target that makes a partition's LEF and Liberty."""
    return f"make views-{level}" if revision == "base" else f"make eco-{level}"


def signoff_target(name):
    """Return the command that makes a whole sign-off run."""
    return f"make signoff-runs (signoff run signoff/{name}.toml --record --out build/signoff/{name})"


def plan(revision):
    """Return the handoff's rows: (file, source, kind, level, target).

    A source is a path under the project's root, or git:PATH for a file
    taken from git at the ECO round's commit.
    """
    settings = REVISIONS[revision]
    final = settings["final"]
    rows = []
    for level in LEVELS:
        results = f"build/{level}/orfs/results/asap7/{level}/{settings['variant']}"
        name = level + settings["suffix"]
        layout = layout_target(revision, level)
        signoff = signoff_target(name)
        rows += [
            (f"gds/{level}.gds", f"build/{level}/{final}/final.gds", "layout", level, layout),
            (f"netlist/{level}.v", f"{results}/6_final.v", "layout", level, layout),
            (f"spef/{level}.spef", f"{results}/6_final.spef", "layout", level, layout),
            (f"timing/{level}/func_{settings['period']}.txt",
             f"build/{level}/{final}/timing_func_{settings['period']}.txt", "layout", level, layout),
            (f"timing/{level}/shift.txt", f"build/{level}/{final}/timing_shift.txt", "layout", level, layout),
            (f"signoff/{name}.report.json", f"build/signoff/{name}/report.json", "signoff", level, signoff),
            (f"signoff/{name}.log", f"build/signoff/{name}.log", "signoff", level, signoff),
        ]
        for mode in MODES:
            for corner in CORNERS:
                run = f"build/signoff/{name}/timing/{mode}/{corner}"
                rows += [
                    (f"sdc/{level}.{mode}.{corner}.sdc", f"{run}/effective.sdc", "signoff", level, signoff),
                    (f"timing/{level}/signoff.{mode}.{corner}.setup.rpt", f"{run}/setup.rpt", "signoff", level,
                     signoff),
                    (f"timing/{level}/signoff.{mode}.{corner}.hold.rpt", f"{run}/hold.rpt", "signoff", level,
                     signoff),
                ]
        if level in PARTITIONS:
            views = views_target(revision, level)
            rows.append((f"lef/{level}.lef", f"build/{level}/{final}/{level}.lef", "layout", level, views))
            for corner in CORNERS:
                rows.append((f"lib/{level}_{corner}.lib", f"build/{level}/{final}/{level}_{corner}.lib", "layout",
                             level, views))
        if revision == "r978":
            rows += [
                (f"eco/{level}.eco_changes.txt", f"{results}/eco_changes.txt", "layout", level, layout),
                (f"eco/{level}.eco_round.log", f"{results}/eco_round.log", "layout", level, layout),
            ]
    if revision == "r978":
        for dest, path in ECO_SCRIPTS.items():
            rows.append((dest, f"git:{path}", "eco_script", "all", "git show COMMIT:" + path))
    return rows


def eco_commit(sources_csv):
    """Return the commit of the ECO round's scripts from the sources table."""
    with open(sources_csv, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if row["revision"] == "r978" and row["kind"] == "eco_script":
            return row["commit"]
    return None


def copy_one(root, source, dest, commit):
    """Copy one file; return None, or why it is missing."""
    if source.startswith("git:"):
        if commit is None:
            return "no eco_script row in the sources table"
        path = source[len("git:"):]
        shown = subprocess.run(["git", "-C", str(root), "show", f"{commit}:{path}"], capture_output=True)
        if shown.returncode != 0:
            return f"git show {commit}:{path} failed: {shown.stderr.decode().strip()}"
        dest.write_bytes(shown.stdout)
        return None
    path = root / source
    if not path.is_file():
        return "missing"
    shutil.copy2(path, dest)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("revision", choices=sorted(REVISIONS))
    parser.add_argument("--root", type=Path, default=Path("."), help="the project's root")
    parser.add_argument("--sources", type=Path, default=Path("runs/handoff/sources.csv"))
    parser.add_argument("--out", type=Path, required=True, help="the revision's handoff folder")
    args = parser.parse_args()

    commit = eco_commit(args.sources) if args.revision == "r978" else None
    args.out.mkdir(parents=True, exist_ok=True)
    table = []
    missing = 0
    for dest, source, kind, level, target in plan(args.revision):
        (args.out / dest).parent.mkdir(parents=True, exist_ok=True)
        problem = copy_one(args.root, source, args.out / dest, commit)
        if problem is None:
            status = "copied"
        else:
            status = "missing"
            missing += 1
            print(f"handoff_collect: {args.revision}: {dest} missing ({source}: {problem}); made by {target}")
        table.append({"file": dest, "source": source, "kind": kind, "level": level, "status": status,
                      "target": target})
    with open(args.out / "files.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["file", "source", "kind", "level", "status", "target"])
        writer.writeheader()
        writer.writerows(table)
    print(f"handoff_collect: {args.revision}: {len(table) - missing} of {len(table)} files copied into {args.out}")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()

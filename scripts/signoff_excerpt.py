#!/usr/bin/env python3
# Sign-off report excerpt

"""Write a short excerpt of one sign-off run for the run records.

Reads RUN/report.json, which the sign-off writes into its --out folder.
Writes to standard output, or to --out: the verdict, every check that did
not pass with its first failing items, the setup and hold items of each mode and
corner, the mutant and coverage notes, the goal items, and the main
figures. Exits 2 when the report is missing or lacks a
section that the excerpt needs.
"""

import argparse
import json
import sys
from pathlib import Path

FIGURES = [
    "setup_slack_ns", "hold_slack_ns", "clock_latency_ns", "clock_skew_ns", "port_skew_ns",
    "synth_cells", "placed_cells", "registers", "utilisation_pct", "power_mw", "ir_drop_pct",
    "lines_percent", "branches_percent", "mutants_percent", "control_mutants_percent",
    "drc_violations", "router_violations", "die_area_um2", "core_area_um2", "cell_area_um2", "bench_req_per_cycle", "bench_victim_hammer_rpc",
    "bench_req_to_llc_cycles", "bench_llc_to_rsp_cycles", "bench_release_to_grant_cycles",
]
SHOWN_ITEMS = 4
SLACK_KINDS = ("setup/", "hold/", "output_setup/", "output_hold/", "input_setup/", "input_hold/")


def fail(message):
    """Stop with a reason."""
    print(f"signoff_excerpt: {message}", file=sys.stderr)
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="the sign-off run's --out folder")
    parser.add_argument("--commit", required=True, help="commit of the sources that the run judged")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    # Read the report
    path = args.run / "report.json"
    if not path.is_file():
        fail(f"no report at {path}")
    report = json.loads(path.read_text())
    for key in ("name", "verdict", "checks", "figures"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    checks = report["checks"]
    figures = report["figures"]

    # Verdict and the checks that did not pass
    lines = [f"sign-off of {report['name']}, sources at {args.commit}: {report['verdict']}"]
    passed = [name for name, check in checks.items() if check.get("status") == "pass"]
    others = [name for name, check in checks.items() if check.get("status") not in ("pass", "n/a")]
    lines.append(f"passed {len(passed)}: {', '.join(passed)}")
    for name in others:
        check = checks[name]
        lines.append(f"{check.get('status', 'unknown').upper()} {name}")
        failing = [item for item in check.get("items", []) if item.get("status") != "pass"]
        for item in failing[:SHOWN_ITEMS]:
            lines.append(f"    {item.get('status')} {item.get('name')}: {item.get('text', '')[:300]}")
        if len(failing) > SHOWN_ITEMS:
            lines.append(f"    ... and {len(failing) - SHOWN_ITEMS} more failing items of {name}")

    # Setup and hold of each mode and corner
    if "slack" not in checks:
        fail(f"{path} has no slack check")
    lines.append("slack items:")
    for item in checks["slack"].get("items", []):
        if item.get("name", "").startswith(SLACK_KINDS):
            lines.append(f"    {item['status']} {item['name']}: {item.get('text', '')}")

    # Mutant and coverage notes: survivors, and what a release would count
    for name in ("mutants", "coverage"):
        for note in checks.get(name, {}).get("notes", []):
            lines.append(f"{name} note: {note[:300]}")

    # Goals of the locked limits, such as the outline, passed or not
    if "goals" in checks:
        lines.append("goal items:")
        for item in checks["goals"].get("items", []):
            lines.append(f"    {item.get('status')} {item.get('name')}: {item.get('text', '')[:200]}")

    # Main figures
    lines.append("figures:")
    for name in FIGURES:
        if name in figures:
            lines.append(f"    {name} = {figures[name]:.6g}" if isinstance(figures[name], float)
                         else f"    {name} = {figures[name]}")
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()

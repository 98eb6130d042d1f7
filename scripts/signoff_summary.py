#!/usr/bin/env python3
# Sign-off run summary for the run records

"""Summarize several sign-off runs as reStructuredText tables.

Reads FOLDER/NAME/report.json for each NAME given, as the sign-off writes it
into its --out folder. Writes to standard output, or to --out, two tables:

- for each run: its file times (start: the oldest file in the folder; end:
  report.json), verdict, the checks that passed, failed, were pending or
  did not apply, and the power figure;
- for each run, mode and corner: the worst setup and the worst hold slack
  in ps, each the least of that kind's items (register, input and output
  paths) of the check ``slack``.

Exits 2 when a report is missing, or lacks the verdict, the checks, the
slack items of a mode and corner, or the power figure.
"""

import argparse
import datetime
import json
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
SETUP_KINDS = ("setup", "input_setup", "output_setup")
HOLD_KINDS = ("hold", "input_hold", "output_hold")
SLACK_TEXT = re.compile(r"^(-?[0-9.]+(?:e-?[0-9]+)?) ns ")


def fail(message):
    """Stop with a reason."""
    print(f"signoff_summary: {message}", file=sys.stderr)
    sys.exit(2)


def utc(seconds):
    """A file time as UTC hours and minutes."""
    return datetime.datetime.fromtimestamp(seconds, datetime.timezone.utc).strftime("%H:%M")


def run_times(folder):
    """Start and end of a run from its files' times."""
    times = [path.stat().st_mtime for path in folder.rglob("*") if path.is_file()]
    return utc(min(times)), utc((folder / "report.json").stat().st_mtime)


def check_groups(report, name):
    """Names of the checks by status."""
    groups = {}
    for check, body in report["checks"].items():
        status = body.get("status")
        if status is None:
            fail(f"{name}: check {check} has no status")
        groups.setdefault(status, []).append(check)
    return groups


def worst_slacks(report, name):
    """Worst setup and hold slack in ps for each mode and corner."""
    slack = report["checks"].get("slack")
    if slack is None or "items" not in slack:
        fail(f"{name}: no slack items")
    values = {}
    for item in slack["items"]:
        kind, _, rest = item["name"].partition("/")
        mode, _, corner = rest.partition("/")
        match = SLACK_TEXT.match(item.get("text", ""))
        if kind not in SETUP_KINDS + HOLD_KINDS:
            continue
        if match is None:
            fail(f"{name}: cannot read the slack of {item['name']}: {item.get('text')!r}")
        side = "setup" if kind in SETUP_KINDS else "hold"
        key = (mode, corner, side)
        value = float(match.group(1)) * 1000
        values[key] = min(values.get(key, value), value)
    for mode in MODES:
        for corner in CORNERS:
            for side in ("setup", "hold"):
                if (mode, corner, side) not in values:
                    fail(f"{name}: no {side} item for mode {mode} at {corner}")
    return values


def list_table(header, rows, widths):
    """An RST list-table."""
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="folder that holds each run's --out folder")
    parser.add_argument("names", nargs="+", help="configuration names, in the order of the table")
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    verdict_rows, slack_rows = [], []
    for name in args.names:
        path = args.folder / name / "report.json"
        if not path.is_file():
            fail(f"{path} is missing")
        report = json.loads(path.read_text())
        for key in ("verdict", "checks", "figures"):
            if key not in report:
                fail(f"{name}: report.json has no {key}")
        power = report["figures"].get("power_mw")
        if power is None:
            fail(f"{name}: no power_mw figure")
        groups = check_groups(report, name)
        start, end = run_times(args.folder / name)
        counts = "; ".join(f"{status} {len(checks)}" + (f": {', '.join(checks)}" if status not in ("pass", "n/a") else "")
                           for status, checks in sorted(groups.items()))
        verdict_rows.append([f"``{name}``", f"{start}-{end}", report["verdict"], counts, f"{power:.4f}"])
        slacks = worst_slacks(report, name)
        for mode in MODES:
            row = [f"``{name}``", mode]
            row += [f"{slacks[(mode, corner, 'setup')]:+.1f}" for corner in CORNERS]
            row += [f"{slacks[(mode, corner, 'hold')]:+.1f}" for corner in CORNERS]
            slack_rows.append(row)

    text = list_table(["Configuration", "UTC", "Verdict", "Checks by status", "Power (mW)"], verdict_rows,
                      [16, 10, 8, 50, 10])
    text += "\n" + list_table(["Configuration", "Mode", "Setup SS", "Setup TT", "Setup FF", "Hold SS",
                               "Hold TT", "Hold FF"], slack_rows, [20, 8, 9, 9, 9, 9, 9, 9])
    if args.out:
        args.out.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()

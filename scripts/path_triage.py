#!/usr/bin/env python3
# Triage of the flat hierarchy's worst paths

"""Sort the worst paths of the flat hierarchy by level and SRAM.

Reads the path reports of flow/flat_paths.tcl: one of PATH_CHECK setup
(--setup; sections worst_setup, level_setup LEVEL for the top and each
partition instance, worst_setup_sram_checks_derated) and one or more of
PATH_CHECK hold (--hold; section worst_hold). Writes to --out and to
standard output:
  - the --rows worst distinct setup paths, one path per endpoint, where a
    path that repeats in several instances of one partition is one row
    naming them all;
  - the worst setup path inside each level;
  - the worst hold path of each hold report.
Each path gives its start, its end, the levels that its data path crosses
in order (top, amo_bank, amo_fop), its margin in ps, and where it meets an
SRAM, whose timing comes from a typical-only view under a 10% derate on
its delays; for a path that ends at an SRAM, also the margin with the
SRAM's setup time derated by the same 10%.

Exits 2 when a report is missing, lacks a section or a path, or holds a
line that it cannot parse.
"""

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^flat_paths: design (\S+) corner (\S+) mode (\S+) period_ps (\S+) check (setup|hold)$")
ROW = re.compile(r"^\s*(?:(-?\d+\.\d)\s+)?(-?\d+\.\d)\s+(?:([v^])\s+)?(\S.*)$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")
NAMED_ROWS = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock network delay \((propagated|ideal)\)|clock reconvergence pessimism"
    r"|clock uncertainty|data arrival time|data required time|library (setup|hold|recovery|removal) time"
    r"|clock gating (setup|hold) time|(input|output) external delay|max_delay|min_delay)$")
HEAD_LINES = re.compile(r"^(Path Group: .+|Path Type: (max|min)| Delay\s+Time\s+Description|-+|\s+\(.+\))$")


class InputError(Exception):
    """A report that is missing or cannot be read."""


class Path_:
    """One path of a report_checks -format full report."""

    def __init__(self, start, end):
        self.start_name, self.end_name = start, end
        self.group = None
        self.launch = []      # (pin, cell) of the data path, launch clock pin first
        self.capture = None   # (pin, cell) of the capture clock pin
        self.check_ps = None  # library setup or hold time
        self.slack = None


def parse_paths(lines, where):
    """Parses the paths of one section; every line must be understood."""
    paths, path, arrived = [], None, False
    for number, line in lines:
        if not line.strip():
            continue
        if line.startswith("Startpoint: "):
            if path is not None:
                raise InputError(f"{where}:{number}: a path starts before the last one gave its slack")
            path, arrived = Path_(line.split()[1], None), False
            continue
        if path is None:
            raise InputError(f"{where}:{number}: cannot parse outside a path: {line[:100]}")
        if line.startswith("Endpoint: "):
            path.end_name = line.split()[1]
        elif line.startswith("Path Group: "):
            path.group = line[len("Path Group: "):]
        elif HEAD_LINES.match(line):
            pass
        else:
            row = ROW.match(line)
            if not row:
                raise InputError(f"{where}:{number}: cannot parse: {line[:100]}")
            description = row.group(4)
            pin = PIN.match(description) if row.group(3) else None
            if description.startswith("slack ("):
                if description not in ("slack (MET)", "slack (VIOLATED)") or not arrived or not path.launch:
                    raise InputError(f"{where}:{number}: slack before a data path: {line[:100]}")
                path.slack = float(row.group(2))
                paths.append(path)
                path = None
            elif pin:
                if arrived:
                    path.capture = pin.groups()
                else:
                    path.launch.append(pin.groups())
            elif NAMED_ROWS.match(description):
                if description == "data arrival time":
                    arrived = True
                elif description.startswith("library ") and row.group(1):
                    path.check_ps = float(row.group(1))
            else:
                raise InputError(f"{where}:{number}: cannot parse row: {line[:100]}")
    if path is not None:
        raise InputError(f"{where}: the last path has no slack line")
    return paths


def read_report(path_name):
    """Reads one report of flow/flat_paths.tcl into its run and sections."""
    path = Path(path_name)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    report = {"path": path, "instances": {}, "srams": set(), "sections": {}}
    section, lines = None, []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        header = HEADER.match(line)
        if header:
            report.update(zip(("design", "corner", "mode", "period", "check"), header.groups()))
        elif line.startswith("flat_paths: instance "):
            fields = line.split()
            if len(fields) != 4:
                raise InputError(f"{path}:{number}: cannot parse: {line}")
            report["instances"][fields[2]] = fields[3]
        elif line.startswith("flat_paths: sram "):
            report["srams"].add(line.split()[2])
        elif line.startswith("flat_paths: section "):
            if section is not None:
                raise InputError(f"{path}:{number}: section {section} has no end line")
            section, lines = line[len("flat_paths: section "):], []
        elif line.startswith("flat_paths: end "):
            if line[len("flat_paths: end "):] != section:
                raise InputError(f"{path}:{number}: end of a section that did not start: {line}")
            report["sections"][section] = parse_paths(lines, path)
            if not report["sections"][section]:
                raise InputError(f"{path}: section {section} holds no path")
            section = None
        elif section is not None:
            lines.append((number, line))
        elif line.strip():
            raise InputError(f"{path}:{number}: cannot parse outside a section: {line[:100]}")
    if section is not None:
        raise InputError(f"{path}: section {section} has no end line")
    for key in ("design", "corner", "mode", "check"):
        if key not in report:
            raise InputError(f"{path}: no flat_paths: design line")
    if not report["instances"] or not report["srams"]:
        raise InputError(f"{path}: no instance or sram line")
    return report


class Triage:
    """Names the level and the SRAM contact of each path of one report."""

    def __init__(self, report):
        self.report = report
        self.masters = report["instances"]

    def instance_of(self, pin):
        """The partition instance that holds a pin, or None at the top."""
        head = pin.split("/", 1)[0]
        return head if "/" in pin and head in self.masters else None

    def levels(self, path):
        """The levels that a data path crosses, in order."""
        order = []
        for pin, _ in path.launch:
            instance = self.instance_of(pin)
            level = self.masters[instance] if instance else "top"
            if not order or order[-1] != level:
                order.append(level)
        return order

    def instances(self, path):
        """The partition instances that a data path touches."""
        return {self.instance_of(pin) for pin, _ in path.launch} - {None}

    def start(self, path):
        """The launching pin: a register's output, an SRAM's data out or a port."""
        pins = path.launch
        if len(pins) > 1 and pins[0][0].rsplit("/", 1)[0] == pins[1][0].rsplit("/", 1)[0] and "/" in pins[0][0]:
            return pins[1][0]
        return pins[0][0]

    def end(self, path):
        return path.launch[-1][0]

    def sram(self, path):
        """Where the data path meets an SRAM: start, end, through, or none."""
        places = []
        for index, (pin, cell) in enumerate(path.launch):
            if cell in self.report["srams"]:
                place = "start" if index <= 1 else "end" if index == len(path.launch) - 1 else "through"
                if place not in places:
                    places.append(place)
        return places

    def fold(self, pin, path):
        """The pin's name with a single partition instance replaced by *."""
        touched = self.instances(path)
        instance = self.instance_of(pin)
        if instance and len(touched) == 1 and list(self.masters.values()).count(self.masters[instance]) > 1:
            return re.sub(r"\d+$", "*", instance) + "/" + pin.split("/", 1)[1], instance
        return pin, instance

    def key(self, path):
        """A path's name with its partition instance folded, and that instance."""
        start, instance = self.fold(self.start(path), path)
        end, end_instance = self.fold(self.end(path), path)
        return (start, end), instance or end_instance


def describe(triage, path, margin_label="margin"):
    """Lines that describe one path."""
    sram = triage.sram(path)
    lines = [f"  from    {triage.start(path)}", f"  to      {triage.end(path)}",
             f"  levels  {' > '.join(triage.levels(path))}",
             f"  {margin_label:<7} {path.slack:.1f} ps{'  VIOLATED' if path.slack < 0 else ''} (group {path.group})"]
    lines.append(f"  SRAM    {', '.join(sram) if sram else 'none'}")
    return lines


def worst_rows(triage, paths, rows):
    """The worst distinct paths, folded over a partition's instances."""
    grouped = {}
    for path in sorted(paths, key=lambda item: item.slack):
        key, instance = triage.key(path)
        grouped.setdefault(key, []).append((instance, path))
    if len(grouped) < rows:
        raise InputError(f"the {len(paths)} worst endpoints give only {len(grouped)} distinct paths, "
                         f"fewer than {rows}: raise PATH_COUNT")
    return list(grouped.items())[:rows]


def ten_worst(triage, report, rows):
    """The worst distinct setup paths, with the SRAM check derated where it binds."""
    derated = {triage.end(path): path.slack for path in report["sections"]["worst_setup_sram_checks_derated"]}
    lines = [f"Worst {rows} distinct setup paths, {report['corner']}, mode {report['mode']}, "
             f"period {float(report['period']):g} ps, one path per endpoint",
             f"{'Rank':<5} {'Margin (ps)':<12} {'Instances':<34} {'Levels':<20} {'SRAM':<6} Margin, SRAM setup +10% (ps)"]
    details = []
    for rank, ((start, end), members) in enumerate(worst_rows(triage, report["sections"]["worst_setup"], rows), 1):
        slacks = [path.slack for _, path in members]
        instances = ", ".join(sorted(instance for instance, _ in members if instance)) or "top"
        path = members[0][1]
        sram = triage.sram(path)
        margin = f"{min(slacks):.1f}" if min(slacks) == max(slacks) else f"{min(slacks):.1f} to {max(slacks):.1f}"
        if "end" in sram:
            ends = [triage.end(member) for _, member in members]
            if any(name not in derated for name in ends):
                raise InputError(f"rank {rank}: an SRAM endpoint is not among the derated section's paths")
            with_check = f"{min(derated[name] for name in ends):.1f}"
        else:
            with_check = "same"
        lines.append(f"{rank:<5} {margin:<12} {instances:<34} {' > '.join(triage.levels(path)):<20} "
                     f"{', '.join(sram) or 'none':<6} {with_check}")
        details += [f"{rank}. {start}", f"   to {end}"]
        if "end" in sram:
            details.append(f"   SRAM setup time {abs(path.check_ps):.1f} ps from the typical view, not derated")
    return lines + [""] + details


def level_worst(triage, report):
    """The worst setup path inside each level: the top, then each partition."""
    lines = ["Worst setup path inside each level"]
    by_master = {}
    for instance, master in triage.masters.items():
        section = f"level_setup {instance}"
        if section not in report["sections"]:
            raise InputError(f"{report['path']}: no section {section}")
        inside = [path for path in report["sections"][section]
                  if triage.levels(path) == [master] and triage.instances(path) == {instance}]
        if not inside:
            raise InputError(f"{report['path']}: section {section} has no path inside {instance}")
        by_master.setdefault(master, []).append((instance, min(inside, key=lambda path: path.slack)))
    section = f"level_setup {report['design']}"
    if section not in report["sections"]:
        raise InputError(f"{report['path']}: no section {section}")
    top = sorted((path for path in report["sections"][section] if triage.levels(path) == ["top"]), key=lambda path: path.slack)
    registers = [path for path in top if "/" in triage.start(path) and "/" in triage.end(path)]
    if not top or not registers:
        raise InputError(f"{report['path']}: section {section} has no path that stays in the top")
    lines.append("top only, ports included:")
    lines += describe(triage, top[0])
    lines.append("top only, register to register:")
    lines += describe(triage, registers[0])
    for master, found in sorted(by_master.items()):
        found.sort(key=lambda item: item[1].slack)
        instance, path = found[0]
        lines.append(f"inside {master} (worst of {', '.join(sorted(name for name, _ in found))}: "
                     + ", ".join(f"{name} {item.slack:.1f}" for name, item in sorted(found)) + " ps):")
        lines += describe(triage, path)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--setup", required=True, help="report of PATH_CHECK setup")
    parser.add_argument("--hold", action="append", required=True, help="report of PATH_CHECK hold")
    parser.add_argument("--rows", type=int, default=10, help="distinct setup paths to list")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        setup = read_report(arguments.setup)
        if setup["check"] != "setup":
            raise InputError(f"{arguments.setup}: check {setup['check']}, not setup")
        for section in ("worst_setup", "worst_setup_sram_checks_derated"):
            if section not in setup["sections"]:
                raise InputError(f"{arguments.setup}: no section {section}")
        holds = [read_report(name) for name in arguments.hold]
        triage = Triage(setup)
        lines = [f"# Written by scripts/path_triage.py from {arguments.setup} and {', '.join(arguments.hold)}",
                 f"Design {setup['design']}, partition instances "
                 + ", ".join(f"{name} ({master})" for name, master in sorted(setup["instances"].items())),
                 "SRAM: where the data path meets an SRAM (typical-only view; its delays derated by 10%)", ""]
        lines += ten_worst(triage, setup, arguments.rows) + [""]
        lines += level_worst(triage, setup) + [""]
        for hold in holds:
            if hold["check"] != "hold" or "worst_hold" not in hold["sections"]:
                raise InputError(f"{hold['path']}: not a hold report with a worst_hold section")
            worst = min(hold["sections"]["worst_hold"], key=lambda path: path.slack)
            lines.append(f"Worst hold path, {hold['corner']}, mode {hold['mode']}, period {float(hold['period']):g} ps:")
            lines += describe(Triage(hold), worst) + [""]
    except InputError as error:
        print(f"path_triage: ERROR {error}", file=sys.stderr)
        return 2
    text = "\n".join(lines) + "\n"
    arguments.out.write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# IR drop across the hierarchy

"""Add the top's drop at each partition instance to that partition's own drop.

Reads, for the top and each partition, the folder that flow/ir_drop.tcl
wrote (summary.txt, power.txt, VDD.voltage.csv, VSS.voltage.csv), and, when
given, the top's feed points (power_sources.csv) and the sign-off
configuration whose [power] sources must equal them. Writes the table of
figures per partition instance and rail, the top's own cells and the
verdict to standard output and to --out.

Exit status: 0 when every figure is within the limit, 1 when one is not,
2 when an input is missing or cannot be read.
"""

import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")


class InputError(Exception):
    """An input that is missing or cannot be read."""


def read_summary(folder):
    """Return {key: value} of summary.txt, with level, corner and supply_v."""
    path = Path(folder) / "summary.txt"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    summary = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            summary[words[0]] = words[1]
    for key in ("level", "corner", "supply_v"):
        if key not in summary:
            raise InputError(f"{path} has no {key} line")
    try:
        summary["supply_v"] = float(summary["supply_v"])
    except ValueError as error:
        raise InputError(f"{path}: supply_v is not a number") from error
    return summary


def read_partitions(folder):
    """Return {instance: master} from the partition lines of the top's power.txt."""
    path = Path(folder) / "power.txt"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    found = re.findall(r"^partition (\S+) (\S+) \S+ mW$", path.read_text(), re.M)
    if not found:
        raise InputError(f"{path} names no partition instance")
    return dict(found)


def read_drops(folder, rail, nominal):
    """Return {instance: worst drop in mV} from a rail's voltage file.

    A power rail drops below its nominal voltage, a ground rail rises above 0.
    """
    path = Path(folder) / f"{rail}.voltage.csv"
    if not path.is_file():
        raise InputError(f"{path} is missing")
    drops = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames is None or not {"Instance", "Voltage"} <= set(reader.fieldnames):
            raise InputError(f"{path} has no Instance and Voltage columns")
        for row in reader:
            try:
                volts = float(row["Voltage"])
            except (TypeError, ValueError) as error:
                raise InputError(f"{path}: voltage {row['Voltage']!r} of {row['Instance']} is not a number") from error
            drop = (nominal - volts if rail == "VDD" else volts) * 1e3
            if drop < -0.001:
                raise InputError(f"{path}: {row['Instance']} is {-drop:.3f} mV beyond the rail's {nominal} V, "
                                 "so the feed was not at the nominal voltage")
            drops[row["Instance"]] = max(drop, drops.get(row["Instance"], drop))
    if not drops:
        raise InputError(f"{path} holds no pins")
    return drops


def read_level(folder, supply):
    """Return the summary and {rail: {instance: drop mV}} of one level's analysis."""
    summary = read_summary(folder)
    if abs(summary["supply_v"] - supply) > 1e-6:
        raise InputError(f"{folder}: supply {summary['supply_v']} V, not {supply} V (corner {summary['corner']})")
    nominal = {"VDD": supply, "VSS": 0.0}
    return summary, {rail: read_drops(folder, rail, nominal[rail]) for rail in RAILS}


def check_sources(sources_csv, config):
    """Hold the sign-off's [power] sources to the floorplan's feed points."""
    path = Path(sources_csv)
    if not path.is_file():
        raise InputError(f"{path} is missing")
    with open(path, newline="") as handle:
        planned = {(row["net"], row["layer"], round(float(row["x_um"]), 3), round(float(row["y_um"]), 3))
                   for row in csv.DictReader(handle)}
    try:
        sources = tomllib.loads(Path(config).read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{config}: no [power] sources ({error})") from error
    signed = {(net, layer, round(x, 3), round(y, 3)) for net, points in sources.items() for layer, x, y in points}
    if planned != signed:
        raise InputError(f"{config}: [power] sources differ from {path} in {len(planned ^ signed)} points; "
                         "copy power_sources.toml from the floorplan folder")
    return len(signed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's analysis folder")
    parser.add_argument("--partition", action="append", required=True, help="a partition's analysis folder")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--limit-pct", type=float, default=2.5, help="end-to-end limit in percent of the supply")
    parser.add_argument("--top-budget-pct", type=float, default=1.5, help="the top's share, to the partition pins")
    parser.add_argument("--partition-budget-pct", type=float, default=1.0, help="each partition's share")
    parser.add_argument("--sources", help="the floorplan's power_sources.csv")
    parser.add_argument("--config", help="sign-off configuration whose [power] sources must equal --sources")
    parser.add_argument("--out", help="file for the report")
    args = parser.parse_args()

    # Read every level
    try:
        lines = []
        if args.sources and args.config:
            count = check_sources(args.sources, args.config)
            lines.append(f"feed points: {count} in {args.config} equal {args.sources}")
        top_summary, top_drops = read_level(args.top, args.supply)
        instances = read_partitions(args.top)
        partition_worst = {}
        for folder in args.partition:
            summary, drops = read_level(folder, args.supply)
            if summary["corner"] != top_summary["corner"]:
                raise InputError(f"{folder}: corner {summary['corner']}, the top's is {top_summary['corner']}")
            partition_worst[summary["level"]] = {rail: max(drops[rail].values()) for rail in RAILS}
        for instance, master in sorted(instances.items()):
            if master not in partition_worst:
                raise InputError(f"no analysis of {master}, the master of {instance}")
            for rail in RAILS:
                if instance not in top_drops[rail]:
                    raise InputError(f"the top's {rail} file has no pin of {instance}")
    except InputError as error:
        print(f"ir_end_to_end: ERROR {error}", file=sys.stderr)
        return 2

    # Add the levels per instance and rail
    limit_mv = args.limit_pct / 100 * args.supply * 1e3
    top_budget_mv = args.top_budget_pct / 100 * args.supply * 1e3
    partition_budget_mv = args.partition_budget_pct / 100 * args.supply * 1e3
    lines.append(f"corner {top_summary['corner']}, supply {args.supply} V, limit {args.limit_pct}% = {limit_mv:.2f} mV per rail")
    lines.append(f"{'instance':10} {'master':9} {'rail':4} {'top mV':>7} {'inside mV':>9} {'total mV':>8} {'total %':>7}  verdict")
    failures = 0
    notes = []
    for instance, master in sorted(instances.items()):
        for rail in RAILS:
            top_mv = top_drops[rail][instance]
            inside_mv = partition_worst[master][rail]
            total_mv = top_mv + inside_mv
            verdict = "PASS" if total_mv <= limit_mv else "FAIL"
            failures += verdict == "FAIL"
            lines.append(f"{instance:10} {master:9} {rail:4} {top_mv:7.2f} {inside_mv:9.2f} {total_mv:8.2f} "
                         f"{total_mv / args.supply / 10:7.2f}  {verdict}")
            if top_mv > top_budget_mv:
                notes.append(f"{instance} {rail}: the top gives {top_mv:.2f} mV, over its {args.top_budget_pct}% share")

    for master, worst in sorted(partition_worst.items()):
        for rail in RAILS:
            if worst[rail] > partition_budget_mv:
                notes.append(f"{master} {rail}: {worst[rail]:.2f} mV inside, over its {args.partition_budget_pct}% share")

    # Hold the top's own cells, which see the top's drop alone
    for rail in RAILS:
        own = {name: drop for name, drop in top_drops[rail].items() if name not in instances}
        worst = max(own, key=own.get)
        verdict = "PASS" if own[worst] <= limit_mv else "FAIL"
        failures += verdict == "FAIL"
        lines.append(f"{'top cells':10} {'-':9} {rail:4} {own[worst]:7.2f} {0:9.2f} {own[worst]:8.2f} "
                     f"{own[worst] / args.supply / 10:7.2f}  {verdict} (worst at {worst})")

    # Report
    lines += [f"note: {note}" for note in notes]
    lines.append(f"ir_end_to_end: {'PASS' if failures == 0 else 'FAIL'}, {failures} figures over {args.limit_pct}%")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

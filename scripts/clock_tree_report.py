#!/usr/bin/env python3
# Clock tree, Vt and utilization across the hierarchy

"""Report the clock tree, the Vt mix and the utilization of every level.

Reads:
  --dump FILE       clock dumps of flow/flat_timing.tcl: one of the flat top
                    and one of each partition alone, for each corner and mode
  --own LEVEL=FILE  a level's own routed figures (build/LEVEL/final/timing_*.txt)
  --netlist LEVEL=FILE  each level's 6_final.v, for the cells by Vt
  --def LEVEL=FILE  each level's 6_final.def, with --lef FILE for the masters
  --floorplan FILE  the top's floorplan.tcl, which names its channels
Writes the report to --out FILE and to standard output. For each corner and
mode it gives insertion and skew per level (each partition from its own clk
pin, the top's flops, the top's tree to each partition's clk pin) and across
the hierarchy, flat and composed (pin arrival plus the partition alone); then
the SLVT share and the utilization per level and the top's channel widths.
Each figure with a limit is marked PASS or FAIL.

Exits 2 on a missing input or a line it cannot parse, 1 when a limit fails.
"""

import argparse
import re
import sys
from pathlib import Path

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
SLVT_LIMIT_PCT = 35.0
PLAIN_CHANNEL_LIMIT_UM = 12.0
UTILIZATION_TARGET_PCT = {"amo_bank": 52.0, "amo_fop": 54.0}
PARTITIONS = ("amo_bank", "amo_fop")
TOP = "stoat_amo"
SINK_KINDS = ("flop", "latch", "sram")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MACRO_MASTER = re.compile(r"^(fake\w+|amo_bank|amo_fop)$")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
TAP_MASTER = re.compile(r"^TAPCELL")


class InputError(Exception):
    """A missing input or a line that does not parse."""


class Report:
    """Collects lines and counts failed limits."""

    def __init__(self):
        self.lines = []
        self.failures = []

    def add(self, text=""):
        self.lines.append(text)

    def check(self, label, value, limit, unit, at_most=True):
        """Adds one figure against its limit."""
        passed = value <= limit if at_most else value >= limit
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failures.append(label)
        self.add(f"  {label:<58} {value:8.1f} {unit:<3} limit {limit:g} {unit}  {verdict}")

    def note(self, label, value, unit):
        """Adds one figure that has no limit."""
        self.add(f"  {label:<58} {value:8.1f} {unit}")


def pairs_of(text, option):
    """Splits LEVEL=FILE arguments into a dictionary."""
    found = {}
    for item in text or []:
        if "=" not in item:
            raise InputError(f"{option} {item}: expected LEVEL=FILE")
        level, name = item.split("=", 1)
        found[level] = Path(name)
    return found


def read_lines(path):
    """Reads a file, which must exist."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    return path.read_text().splitlines()


# ---- clock dumps -----------------------------------------------------------

def read_dump(path):
    """Reads one clock dump of flow/flat_timing.tcl."""
    dump = {"path": path, "netlists": {}, "instances": {}, "inputs": {}, "sinks": {}, "others": [], "boundaries": {}, "pairs": set()}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        record = fields[0]
        try:
            if record in ("design", "corner", "mode") and len(fields) == 2:
                dump[record] = fields[1]
            elif record == "period_ps" and len(fields) == 2:
                dump["period_ps"] = float(fields[1])
            elif record == "netlist" and len(fields) == 3:
                dump["netlists"][fields[1]] = fields[2]
            elif record == "input" and len(fields) == 3:
                dump["inputs"][fields[1]] = fields[2]
            elif record == "instance" and len(fields) == 3 and fields[2] in PARTITIONS:
                dump["instances"][fields[1]] = fields[2]
            elif record == "sink" and len(fields) == 6 and fields[2] in SINK_KINDS + ("gate",):
                level, kind, early, late, pin = fields[1], fields[2], float(fields[3]), float(fields[4]), fields[5]
                if early > late:
                    raise ValueError("early after late")
                dump["sinks"][pin] = (level, kind, early, late)
            elif record == "other" and len(fields) == 4:
                dump["others"].append(fields[3])
            elif record == "boundary" and len(fields) == 5:
                dump["boundaries"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif record == "pair" and len(fields) == 5 and fields[1] in ("setup", "hold"):
                float(fields[2])
                dump["pairs"].add((fields[3], fields[4]))
            else:
                raise ValueError("unknown record")
        except ValueError as error:
            raise InputError(f"{path}:{number}: cannot parse ({error}): {line[:120]}") from None
    for key in ("design", "corner", "mode", "period_ps"):
        if key not in dump:
            raise InputError(f"{path}: no {key} line")
    if not dump["sinks"] or not dump["inputs"]:
        raise InputError(f"{path}: no clock sink or no input line")
    for launch, capture in dump["pairs"]:
        for pin in (launch, capture):
            if pin not in dump["sinks"] and pin not in dump["others"]:
                raise InputError(f"{path}: pair names {pin}, which has no sink line")
    return dump


def middle(arrival):
    """Midway between the early and the late arrival."""
    return (arrival[0] + arrival[1]) / 2


def tree_figures(sinks, pairs):
    """Insertion and skew over clock sinks {pin: (early, late)}."""
    mids = {pin: middle(arrival) for pin, arrival in sinks.items()}
    skews = [mids[capture] - mids[launch] for launch, capture in pairs if launch in mids and capture in mids]
    return {
        "sinks": len(sinks),
        "late_max": max(arrival[1] for arrival in sinks.values()),
        "early_min": min(arrival[0] for arrival in sinks.values()),
        "mean": sum(mids.values()) / len(mids),
        "spread": max(mids.values()) - min(mids.values()),
        "pairs": len(skews),
        "pair_skew": max((abs(skew) for skew in skews), default=0.0),
    }


def add_tree(report, label, figures, from_top):
    """Adds a tree's figures, against the limits where they bind."""
    report.add(f" {label}: {figures['sinks']} sinks, {figures['pairs']} timed register pairs")
    if from_top:
        report.check("insertion, latest late arrival", figures["late_max"], INSERTION_LIMIT_PS, "ps")
    else:
        report.note("insertion from its own clk pin, latest late arrival", figures["late_max"], "ps")
    report.note("insertion, mean of early and late", figures["mean"], "ps")
    report.note("insertion, earliest early arrival", figures["early_min"], "ps")
    report.check("skew, spread of the mean arrivals", figures["spread"], SKEW_LIMIT_PS, "ps")
    if figures["pairs"]:
        report.check("skew, largest between launch and capture of a path", figures["pair_skew"], SKEW_LIMIT_PS, "ps")


def sinks_where(dump, test):
    """The sinks of a dump that the test keeps, as {pin: (early, late)}."""
    return {pin: (early, late) for pin, (level, kind, early, late) in dump["sinks"].items()
            if kind in SINK_KINDS and test(pin, level)}


def read_own(path):
    """Reads a level's own clock figures, {corner: (mean, late max, spread)}."""
    found = {}
    flops = re.compile(r"^clock: (ss|ff) flops \d+ insertion mean (\S+) min \S+ max \S+ late max (\S+) spread (\S+) ps$")
    other = re.compile(r"^clock: ((ss|ff) sram \S+ early \S+ late \S+, \S+ ps from the flops' mean|slew at most \S+ ps, at \S+)$")
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("clock:"):
            continue
        match = flops.match(line)
        if match:
            found[match.group(1).upper()] = tuple(float(value) for value in match.group(2, 3, 4))
        elif not other.match(line):
            raise InputError(f"{path}:{number}: cannot parse: {line[:120]}")
    if not found:
        raise InputError(f"{path}: no clock figures")
    return found


def clock_section(report, dumps, own):
    """Adds the clock figures of each corner and mode."""
    groups = {}
    for dump in dumps:
        key = (dump["mode"], dump["period_ps"], dump["corner"])
        if dump["design"] in groups.setdefault(key, {}):
            raise InputError(f"{dump['path']}: a second dump of {dump['design']} for {key}")
        groups[key][dump["design"]] = dump
    first = next((dump for dump in dumps if dump["design"] == TOP), None)
    for dump in dumps:
        for name, stamp in dump["inputs"].items():
            if first and name in first["inputs"] and first["inputs"][name] != stamp:
                raise InputError(f"{dump['path']} read {name} of {stamp}, {first['path']} of {first['inputs'][name]}")
    order = sorted(groups, key=lambda key: (key[0] != "func", -key[1], key[2] != "SS"))
    for mode, period, corner in order:
        group = groups[(mode, period, corner)]
        for design in (TOP,) + PARTITIONS:
            if design not in group:
                raise InputError(f"no dump of {design} for mode {mode} at {period} ps, corner {corner}")
        flat = group[TOP]
        top_stamp = flat["inputs"].get(flat["netlists"].get(TOP, ""))
        if top_stamp is None:
            raise InputError(f"{flat['path']}: no input line for the top's netlist")
        for design in PARTITIONS:
            name = flat["netlists"].get(design, "")
            stamp = flat["inputs"].get(name, "")
            if not stamp or stamp > top_stamp:
                raise InputError(f"{flat['path']}: {name} ({stamp}) is newer than the top's layout ({top_stamp}), "
                                 "which was built on an older view of it")
        for design in PARTITIONS:
            for name, stamp in group[design]["inputs"].items():
                if flat["inputs"].get(name) != stamp:
                    raise InputError(f"{group[design]['path']} read {name} of {stamp}, the flat run of {flat['inputs'].get(name)}")
        report.add(f"Clock tree, corner {corner}, mode {mode}, period {period:g} ps")
        report.add(f" flat: {flat['path']}")

        # Report each partition alone, from its own clk pin
        for design in PARTITIONS:
            alone = group[design]
            add_tree(report, f"{design} alone ({alone['path']})", tree_figures(sinks_where(alone, lambda pin, level: True), alone["pairs"]), False)
            if design in own and corner in own[design]:
                mean, late_max, spread = own[design][corner]
                report.add(f"  its own routed figures, flops only ({own[design]['path']}): mean {mean:.1f} ps, late max {late_max:.1f} ps, flop spread {spread:.1f} ps")

        # Report the top's flops and the top's tree to each partition pin
        top_sinks = sinks_where(flat, lambda pin, level: level == TOP)
        add_tree(report, "stoat_amo flops (flat)", tree_figures(top_sinks, flat["pairs"]), True)
        if not flat["boundaries"]:
            raise InputError(f"{flat['path']}: no boundary line")
        report.add(" stoat_amo tree to the partitions' clk pins (flat)")
        for instance, arrival in sorted(flat["boundaries"].items()):
            report.add(f"  {instance + '/clk':<58} early {arrival[0]:.1f} late {arrival[1]:.1f} ps")
        boundary_mids = [middle(arrival) for arrival in flat["boundaries"].values()]
        report.check("spread of the mean arrivals at the clk pins", max(boundary_mids) - min(boundary_mids), SKEW_LIMIT_PS, "ps")

        # Report each partition instance in the flat design
        levels = {level for level, _, _, _ in flat["sinks"].values()}
        for instance in sorted(flat["boundaries"]):
            if instance not in levels:
                raise InputError(f"{flat['path']}: no sink in {instance}")
            add_tree(report, f"{instance} (flat, from the top's clk pin)",
                     tree_figures(sinks_where(flat, lambda pin, level: level == instance), flat["pairs"]), True)

        # Combine across the hierarchy, flat
        every_sink = sinks_where(flat, lambda pin, level: True)
        combined = tree_figures(every_sink, flat["pairs"])
        add_tree(report, "across the hierarchy (flat)", combined, True)
        level_of = {pin: level for pin, (level, _, _, _) in flat["sinks"].items()}
        crossing = {pair for pair in flat["pairs"] if level_of.get(pair[0]) != level_of.get(pair[1])}
        crossing_figures = tree_figures(every_sink, crossing)
        report.check(f"skew between launch and capture, {crossing_figures['pairs']} crossing pairs",
                     crossing_figures["pair_skew"], SKEW_LIMIT_PS, "ps")

        # Compose the top's pin arrival with each partition alone
        composed = dict(top_sinks)
        for instance in flat["boundaries"]:
            if instance not in flat["instances"]:
                raise InputError(f"{flat['path']}: no instance line for {instance}")
            pin_early, pin_late = flat["boundaries"][instance]
            alone = group[flat["instances"][instance]]
            for pin, (early, late) in sinks_where(alone, lambda pin, level: True).items():
                composed[f"{instance}/{pin}"] = (pin_early + early, pin_late + late)
        if set(composed) != set(every_sink):
            raise InputError(f"{flat['path']}: the flat sinks and the partitions' sinks differ ({len(every_sink)} against {len(composed)})")
        add_tree(report, "across the hierarchy (composed: pin arrival plus partition alone)", tree_figures(composed, flat["pairs"]), True)
        difference = max(abs(middle(composed[pin]) - middle(every_sink[pin])) for pin in every_sink)
        report.note("largest difference, composed against flat, at one sink", difference, "ps")
        if flat["others"]:
            report.add(f"  {len(flat['others'])} register clock pins have no clk arrival (other clocks)")
        report.add()


# ---- cells by Vt -----------------------------------------------------------

def read_netlist(path):
    """Counts the cells of a netlist by Vt, and its macros by master."""
    counts = {"R": 0, "L": 0, "SL": 0}
    macros = {}
    keywords = ("module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1")
    instance = re.compile(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\(")
    text = re.sub(r"//[^\n]*", "", "\n".join(read_lines(path)))
    text = re.sub(r"\bendmodule\b", ";", text)
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.split()[0] in keywords:
            continue
        match = instance.match(statement)
        if not match or not statement.endswith(")"):
            raise InputError(f"{path}: cannot parse statement: {statement[:120]}")
        master = match.group(1)
        vt = VT_SUFFIX.search(master)
        if vt:
            counts[vt.group(1)] += 1
        elif MACRO_MASTER.match(master):
            macros[master] = macros.get(master, 0) + 1
        else:
            raise InputError(f"{path}: master {master} is neither a cell of the kit nor a macro")
    if not sum(counts.values()):
        raise InputError(f"{path}: no cell")
    return counts, macros


def vt_section(report, netlists):
    """Adds the SLVT share of each level and of the whole chip."""
    report.add("Cells by Vt, from the routed netlists")
    counted = {}
    for level in (TOP,) + PARTITIONS:
        if level not in netlists:
            raise InputError(f"no --netlist for {level}")
        counts, macros = counted[level] = read_netlist(netlists[level])
        total = sum(counts.values())
        report.add(f" {level} ({netlists[level]}): {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
        report.check(f"{level} SLVT share of cells", 100.0 * counts["SL"] / total, SLVT_LIMIT_PCT, "%")
    chip = dict(counted[TOP][0])
    for level in PARTITIONS:
        copies = counted[TOP][1].get(level, 0)
        if not copies:
            raise InputError(f"{netlists[TOP]}: no instance of {level}")
        for vt in chip:
            chip[vt] += copies * counted[level][0][vt]
    total = sum(chip.values())
    report.add(f" whole chip, each partition instance counted: {total} cells, SLVT {chip['SL']}")
    report.check("whole chip SLVT share of cells", 100.0 * chip["SL"] / total, SLVT_LIMIT_PCT, "%")
    report.add()


# ---- utilization and channels ----------------------------------------------

def read_lefs(paths):
    """Reads master and site sizes in um from LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in read_lines(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] in ("MACRO", "SITE"):
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == "SIZE" and fields[2] == "BY":
                sizes[name] = (float(fields[1]), float(fields[3]))
                name = None
    return sizes


def read_def(path, sizes):
    """Reads the rows and components of a DEF: core box, areas and macros."""
    text = "\n".join(read_lines(path))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS line")
    scale = float(units.group(1))
    boxes = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, count_x, count_y = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4)), int(match.group(5))
        if site not in sizes:
            raise InputError(f"{path}: site {site} in no LEF")
        width, height = sizes[site]
        boxes.append((x / scale, y / scale, x / scale + count_x * width, y / scale + count_y * height))
    if not boxes:
        raise InputError(f"{path}: no ROW")
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise InputError(f"{path}: no COMPONENTS section")
    statements = [item.strip() for item in section.group(2).split(";") if item.strip()]
    if len(statements) != int(section.group(1)):
        raise InputError(f"{path}: {len(statements)} components against the {section.group(1)} declared")
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    macros = []
    component = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)$")
    for statement in statements:
        match = component.match(" ".join(statement.split()))
        if not match:
            raise InputError(f"{path}: cannot parse component: {statement[:120]}")
        name, master, orient = match.group(1), match.group(2), match.group(5)
        if master not in sizes:
            raise InputError(f"{path}: master {master} in no LEF")
        width, height = sizes[master]
        if FILL_MASTER.match(master):
            continue
        if TAP_MASTER.match(master):
            areas["taps"] += width * height
        elif MACRO_MASTER.match(master):
            areas["macros"] += width * height
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
            macros.append((name, x, y, x + width, y + height))
        else:
            areas["cells"] += width * height
    return core, areas, macros


def channels_of(core, macros):
    """Gaps between facing macros and from macros to the core edge.

    Returns {(axis, start, end, names): [span low, span high]}, where the gap
    runs from start to end along the axis and spans the other axis.
    """
    found = {}
    for name, x0, y0, x1, y1 in macros:
        for axis in ("x", "y"):
            low, high, span = ((x0, x1, (y0, y1)) if axis == "x" else (y0, y1, (x0, x1)))
            edge_low, edge_high = (core[0], core[2]) if axis == "x" else (core[1], core[3])
            below, above = (edge_low, "core edge"), (edge_high, "core edge")
            for other, ox0, oy0, ox1, oy1 in macros:
                other_low, other_high, other_span = ((ox0, ox1, (oy0, oy1)) if axis == "x" else (oy0, oy1, (ox0, ox1)))
                if other == name or other_span[1] <= span[0] or other_span[0] >= span[1]:
                    continue
                if below[0] < other_high <= low:
                    below = (other_high, other)
                if high <= other_low < above[0]:
                    above = (other_low, other)
            for start, end, pair in ((below[0], low, (below[1], name)), (high, above[0], (name, above[1]))):
                key = (axis, round(start, 3), round(end, 3), tuple(sorted(pair)))
                previous = found.get(key, list(span))
                found[key] = [min(previous[0], span[0]), max(previous[1], span[1])]
    return found


def channel_kind(box, planned):
    """The floorplan's name of the channel or strip that covers most of a gap."""
    for label, x0, y0, x1, y1 in planned:
        overlap_x = min(x1, box[2]) - max(x0, box[0])
        overlap_y = min(y1, box[3]) - max(y0, box[1])
        if overlap_x > (box[2] - box[0]) / 2 and overlap_y > (box[3] - box[1]) / 2:
            return label
    return "unplanned"


def read_floorplan(path):
    """Reads the top's planned channels and strips as boxes in um."""
    text = "\n".join(read_lines(path))
    channels = re.search(r"^set floorplan_channels \{(.*)\}$", text, re.M)
    strips = re.search(r"^set floorplan_strips \{(.*)\}$", text, re.M)
    if not channels or not strips:
        raise InputError(f"{path}: no floorplan_channels or floorplan_strips line")
    planned = []
    for kind, lane, x, y, width, height in re.findall(r"\{(\w+) (\S+) (\S+) (\S+) (\S+) (\S+)\}", channels.group(1)):
        label = kind if lane == "-" else f"{kind} lane {lane}"
        planned.append((label, float(x), float(y), float(x) + float(width), float(y) + float(height)))
    for name, x, y, width, height in re.findall(r"\{(\w+) (\S+) (\S+) (\S+) (\S+)\}", strips.group(1)):
        planned.append((f"strip {name}", float(x), float(y), float(x) + float(width), float(y) + float(height)))
    if not planned:
        raise InputError(f"{path}: no channel or strip")
    return planned


def layout_section(report, defs, lefs, floorplan):
    """Adds the utilization of each level and the top's channel widths."""
    sizes = read_lefs(lefs)
    report.add("Utilization, from the routed DEF: cells, taps and macros over the core")
    for level in (TOP,) + PARTITIONS:
        if level not in defs:
            raise InputError(f"no --def for {level}")
        core, areas, macros = read_def(defs[level], sizes)
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        used = areas["cells"] + areas["taps"] + areas["macros"]
        report.add(f" {level} ({defs[level]}): core {core_area:.1f} um2, cells {areas['cells']:.1f}, "
                   f"taps {areas['taps']:.1f}, macros {areas['macros']:.1f} um2")
        report.note(f"{level} utilization", 100.0 * used / core_area, "%")
        if level in UTILIZATION_TARGET_PCT:
            report.add(f"  the specification's target {UTILIZATION_TARGET_PCT[level]:g} %")
        if level == TOP:
            top_core, top_macros = core, macros
    report.add()
    report.add(f"Top channels and strips between partitions, from {defs[TOP]}")
    planned = read_floorplan(floorplan)
    if floorplan.stat().st_mtime > defs[TOP].stat().st_mtime:
        report.add(f" {floorplan} is newer than the DEF: a channel that it no longer plans shows as unplanned")
    for (axis, start, end, pair), span in sorted(channels_of(top_core, top_macros).items()):
        box = (start, span[0], end, span[1]) if axis == "x" else (span[0], start, span[1], end)
        kind = channel_kind(box, planned)
        label = f"{kind}: {pair[0]} to {pair[1]}, {axis} {start:.3f} to {end:.3f}"
        if kind == "plain":
            report.check(label, end - start, PLAIN_CHANNEL_LIMIT_UM, "um")
        else:
            report.note(label, end - start, "um")
    report.add()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dump", action="append", default=[], type=Path)
    parser.add_argument("--own", action="append")
    parser.add_argument("--netlist", action="append")
    parser.add_argument("--def", dest="defs", action="append")
    parser.add_argument("--lef", action="append", default=[], type=Path)
    parser.add_argument("--floorplan", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    report = Report()
    try:
        if not arguments.dump:
            raise InputError("no --dump")
        own = {}
        for level, path in pairs_of(arguments.own, "--own").items():
            own[level] = read_own(path)
            own[level]["path"] = path
        clock_section(report, [read_dump(path) for path in arguments.dump], own)
        vt_section(report, pairs_of(arguments.netlist, "--netlist"))
        layout_section(report, pairs_of(arguments.defs, "--def"), arguments.lef, arguments.floorplan)
    except InputError as error:
        print(f"clock_tree_report: {error}", file=sys.stderr)
        return 2
    verdict = "PASS" if not report.failures else f"FAIL ({len(report.failures)}: {'; '.join(report.failures)})"
    report.add(f"Verdict: {verdict}")
    arguments.out.write_text("\n".join(report.lines) + "\n")
    print("\n".join(report.lines))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Stoat-AMO floorplan generator

"""Size every level from its synthesized netlist and write its floorplan data.

Reads the gate netlists of amo_bank, amo_fop and stoat_amo, the Liberty files
of the standard cells and the LEF files of the SRAMs. Writes, for each level,
into OUT/LEVEL/floorplan/: floorplan.mk (die and core for the flow), floorplan.tcl (SRAM
or partition slots, pin regions, layers, channels, for the hooks) and
floorplan.rpt (sizes, utilization, channel widths and pin sides).
"""

import argparse
import gzip
import re
import sys
from pathlib import Path

# Grids in nanometres: a macro's x sits on both the 54 nm site and the 48 nm
# M5 tracks, its y on both the 270 nm rows and the 48 nm M4 tracks
ROW_H = 270
SLOT_X = 432
SLOT_Y = 2160

# Targets of the specification
BANK_UTILIZATION = 0.52
FOP_UTILIZATION = 0.54
TOP_ASPECT = 1.5
PLAIN_CHANNEL_MAX_UM = 12.0
RESPONSE_SIGNALS = 130

# Cell area that placement repair adds (buffers, sizing), as a share of the
# synthesized area, measured on the first placement of each level
PLACEMENT_GROWTH = {"amo_bank": 0.069, "amo_fop": 0.056, "stoat_amo": 0.233}

# Planning values
PARTITION_MARGIN_UM = 0.54
TOP_MARGIN_UM = 2.16
# Strip logic at 45%: a strip filled past the placement density (60%) spills
# its logic round the partitions, far from its pins
STRIP_UTILIZATION = 0.45
STRIP_MIN_UM = 8.64
PORT_STRIP_UM = 4.32
PLAIN_CHANNEL_UM = 4.32
SRAM_HALO_UM = 1.08
HOLD_ZONE_UM = 4.0
TAP_PITCH_UM = 25.0
TAP_AREA_UM2 = 0.02916

# Horizontal routing of a channel: M4 and M6 at half use, so 18.2 signals per um
CHANNEL_SIGNALS_PER_UM = 0.5 * (1000.0 / 48 + 1000.0 / 64)
CHANNEL_REPEATER_ROWS_UM = 2.16

# Scan swap: each plain flop becomes the scan flop of the same drive
SCAN_SWAP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

# SRAM slots of each partition: instance pattern, side its pins face, x as a
# share of the width, y as a share of the height (of the slot's centre).
# "pocket" puts an SRAM one logic pocket east of the one before, facing it;
# "back" puts it back to back with the one before, two halos apart, so no
# row is left between them. In the bank the lock-table pair stands west of
# the head buffers, so the 8:1 select runs from the heads to the dispatch
# register at the east edge without crossing an SRAM pair; only tags and hit
# bits cross it.
BANK_SRAMS = [
    ("*u_queue.u_queue_low.u_macro", "east", 0.08, 0.5),
    ("*u_queue.u_queue_high.u_macro", "west", "pocket", 0.5),
    ("*u_lookup.u_tags_low.u_macro", "east", "back", 0.5),
    ("*u_lookup.u_tags_high.u_macro", "west", "pocket", 0.5),
]
FOP_SRAMS = [
    ("*lane0*u_macro", "east", 0.22, 0.84),
    ("*swap*u_macro", "east", 0.22, 0.60),
    ("*barrier*u_macro", "east", 0.22, 0.36),
    ("*lane1*u_macro", "east", 0.22, 0.14),
]

# Logic between the two SRAMs of a facing pair, in um
PAIR_POCKET_UM = 15.12


def nm(um):
    return int(round(um * 1000))


def um(value_nm):
    return value_nm / 1000.0


def snap(value_nm, grid, up=False):
    if up:
        return -(-value_nm // grid) * grid
    return (value_nm // grid) * grid


def read_liberty_areas(paths):
    """Return {cell: area in um2} from Liberty files, plain or gzipped."""
    areas = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
    area_pattern = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = area_pattern.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_lef_sizes(paths):
    """Return {macro: (width nm, height nm)} from LEF files."""
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (nm(float(words[1])), nm(float(words[3])))
                macro = None
    return sizes


def read_netlist(path, top):
    """Return the instances of module top as (master, name, nets) triples."""
    text = Path(path).read_text()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if start is None:
        sys.exit(f"floorplan: no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    instances = []
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for match in instance_pattern.finditer(body):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        nets = [n.strip() for n in re.findall(r"\.\w+\s*\(([^()]*)\)", pins) if n.strip()]
        instances.append((master, name.lstrip("\\"), nets))
    if not instances:
        sys.exit(f"floorplan: no instances of {top} in {path}")
    return instances


def unit_of_cells(instances):
    """Give every cell the unit of its neighbours where synthesis kept no name.

    Registers keep their unit in their name; gates get the unit that most of
    their neighbours on small nets have, repeated until nothing changes.
    """
    units = [name.split(".")[0] if "." in name else "" for _, name, _ in instances]
    members = {}
    for index, (_, _, nets) in enumerate(instances):
        for net in nets:
            members.setdefault(net, []).append(index)
    small = {net: cells for net, cells in members.items() if len(cells) <= 32}
    for _ in range(40):
        changed = 0
        for index, (_, _, nets) in enumerate(instances):
            if units[index]:
                continue
            votes = {}
            for net in nets:
                for other in small.get(net, ()):
                    if units[other]:
                        votes[units[other]] = votes.get(units[other], 0) + 1
            if votes:
                units[index] = max(sorted(votes), key=votes.get)
                changed += 1
        if changed == 0:
            break
    return units


def flop_key(master):
    """Return the scan swap key of a cell (DFFHQNx1 of DFFHQNx1_ASAP7_75t_R)."""
    return master.split("_ASAP7")[0]


class Level:
    """Area figures of one synthesized level."""

    def __init__(self, name, netlist, areas, sram_sizes):
        self.name = name
        self.instances = read_netlist(netlist, name)
        self.cells = 0
        self.cell_area = 0.0
        self.scan_delta = 0.0
        self.flops = 0
        self.macros = []
        self.blocks = []
        self.unit_area = {}
        units = unit_of_cells(self.instances)
        for (master, instance, _), unit in zip(self.instances, units):
            if master in sram_sizes:
                self.macros.append((master, instance))
                continue
            if master not in areas:
                self.blocks.append((master, instance))
                continue
            area = areas[master]
            key = flop_key(master)
            if key in SCAN_SWAP:
                scan_master = master.replace(key, SCAN_SWAP[key])
                self.scan_delta += areas.get(scan_master, area) - area
                self.flops += 1
            self.cells += 1
            self.cell_area += area
            self.unit_area[unit] = self.unit_area.get(unit, 0.0) + area
        self.macro_area = sum(um(sram_sizes[m][0]) * um(sram_sizes[m][1]) for m, _ in self.macros)

    def placed_area(self):
        """Cell area once scan flops are in and placement repair has run."""
        return self.cell_area * (1.0 + PLACEMENT_GROWTH[self.name]) + self.scan_delta


def tap_area(width_um, height_um):
    rows = height_um / um(ROW_H)
    return rows * (2 + width_um / TAP_PITCH_UM) * TAP_AREA_UM2


def size_partition(level, utilization, height_nm, margin_nm):
    """Return the die width in nm that gives the utilization at this height."""
    core_h = um(height_nm - 2 * margin_nm)
    need = level.placed_area() + level.macro_area
    width = need / utilization / core_h
    for _ in range(4):
        width = (need + tap_area(width, core_h)) / utilization / core_h
    return snap(nm(width) + 2 * margin_nm, SLOT_X, up=True)


def response_channel_nm():
    """Height of a channel for the response signals of one lane.

    The wires run on M4 and M6 above the repeater rows, so the channel is the
    routing height, widened where needed to keep rows outside the halos.
    """
    routing = RESPONSE_SIGNALS / CHANNEL_SIGNALS_PER_UM
    rows = CHANNEL_REPEATER_ROWS_UM + 2 * SRAM_HALO_UM
    return snap(nm(max(routing, rows)), SLOT_Y, up=True)


def strip_width(area, height_nm, halos):
    """Width of a strip of rows that holds this cell area beside partitions.

    The rows within SRAM_HALO_UM of a partition are cut, so each side that
    borders one adds its halo.
    """
    logic = nm(area / STRIP_UTILIZATION / um(height_nm))
    width = max(logic, nm(STRIP_MIN_UM)) + halos * nm(SRAM_HALO_UM)
    return snap(width, SLOT_X, up=True)


def plan_top(bank, fop, top):
    """Solve the top outline for an aspect of 1.5 and return every rectangle."""
    margin = nm(TOP_MARGIN_UM)
    plain = snap(nm(PLAIN_CHANNEL_UM), SLOT_Y, up=True)
    response = response_channel_nm()
    west_units = ("u_ing", "u_rsp", "u_rst", "u_tick", "")
    west_area = sum(a for u, a in top.unit_area.items() if u in west_units)
    xbar_area = sum(a for u, a in top.unit_area.items() if u not in west_units)
    scale = (top.placed_area()) / max(top.cell_area, 1e-9)
    west_area *= scale
    xbar_area *= scale
    best = None

    # Sweep the bank height and keep the outline nearest 1.5:1
    for bank_h in range(nm(30.24), nm(64.8), SLOT_Y):
        bank_w = size_partition(bank, BANK_UTILIZATION, bank_h, nm(PARTITION_MARGIN_UM))
        fop_h = 4 * bank_h + 2 * response + plain
        fop_w = size_partition(fop, FOP_UTILIZATION, fop_h, nm(PARTITION_MARGIN_UM))
        core_h = fop_h + 2 * plain
        west_w = strip_width(west_area, core_h, 1)
        xbar_w = strip_width(xbar_area, core_h, 2)
        port_w = snap(nm(PORT_STRIP_UM), SLOT_X, up=True)
        die_w = 2 * margin + west_w + bank_w + xbar_w + fop_w + port_w
        die_h = 2 * margin + core_h
        error = abs(die_w / die_h - TOP_ASPECT)
        if best is None or error < best[0]:
            best = (error, bank_h, bank_w, fop_h, fop_w, west_w, xbar_w, port_w, die_w, die_h)
    _, bank_h, bank_w, fop_h, fop_w, west_w, xbar_w, port_w, die_w, die_h = best

    # Stack the slabs from the south: plain, bank3, response 1, bank2, plain, bank1, response 0, bank0, plain
    x_bank = margin + west_w
    y = margin + plain
    slots = {}
    channels = []
    for index, gap in ((3, ("response", 1)), (2, ("plain", None)), (1, ("response", 0)), (0, None)):
        slots[f"u_bank{index}"] = (x_bank, y, bank_w, bank_h)
        y += bank_h
        if gap is None:
            break
        kind, lane = gap
        height = response if kind == "response" else plain
        channels.append((kind, lane, x_bank, y, bank_w, height))
        y += height
    channels.insert(0, ("plain", None, x_bank, margin, bank_w, plain))
    channels.append(("plain", None, x_bank, y, bank_w, plain))
    x_fop = x_bank + bank_w + xbar_w
    slots["u_fop"] = (x_fop, margin + plain, fop_w, fop_h)

    # Keep logic out of the rows south and north of u_fop too, where the
    # crossbar would spill and crowd the wires round the partition
    channels.append(("edge", None, x_fop, margin, fop_w, plain))
    channels.append(("edge", None, x_fop, margin + plain + fop_h, fop_w, plain))
    return {
        "die": (0, 0, die_w, die_h),
        "core": (margin, margin, die_w - margin, die_h - margin),
        "bank": (bank_w, bank_h),
        "fop": (fop_w, fop_h),
        "west": (margin, margin, west_w, die_h - 2 * margin),
        "xbar": (x_bank + bank_w, margin, xbar_w, die_h - 2 * margin),
        "port": (x_fop + fop_w, margin, port_w, die_h - 2 * margin),
        "slots": slots,
        "channels": channels,
        "areas": (west_area, xbar_area),
    }


def place_srams(specs, macros, sram_sizes, width, height, margin):
    """Return SRAM slots: (pattern, master, x, y, orientation, pin side)."""
    slots = []
    previous_right = None
    for pattern, side, x_share, y_share in specs:
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
        matches = [(m, i) for m, i in macros if regex.match(i)]
        if len(matches) != 1:
            sys.exit(f"floorplan: SRAM pattern {pattern} matches {len(matches)} instances")
        master = matches[0][0]
        w, h = sram_sizes[master]

        # Put an SRAM one pocket, or two halos, east of the one before
        if x_share == "pocket":
            x = snap(previous_right + nm(PAIR_POCKET_UM), SLOT_X, up=True)
        elif x_share == "back":
            x = snap(previous_right + 2 * nm(SRAM_HALO_UM), SLOT_X, up=True)
        else:
            x = snap(margin + int(x_share * (width - 2 * margin)), SLOT_X)
        y = snap(margin + int(y_share * (height - 2 * margin)) - h // 2, SLOT_Y)
        y = max(margin, min(y, height - margin - h))
        orientation = "MY" if side == "east" else "R0"
        slots.append((pattern, master, x, y, orientation, side))
        previous_right = x + w
    return slots


def pin_regions_bank(height, clock_side):
    """Pin regions of the bank: edge, start, end (nm) and port patterns.

    The dispatch pins take the middle of the east edge, so the dispatch
    register, which sits at its pins, is as near the 8:1 select as it can be.
    """
    low = nm(1.0)
    high = height - nm(1.0)
    middle = height // 2
    return [
        ("left", low, high, ["bin_*", "cfg_*", "tick", "bdq_*"]),
        ("right", middle - nm(10.0), middle + nm(10.0), ["bout_*"]),
        ("right", middle + nm(11.0), high, ["bcr_*", "brel_*"]),
        (clock_side, low, middle - nm(11.0),
         ["clk", "rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
    ]


def pin_regions_fop(height, fop_y, top_plan):
    """Pin regions of the fetch-op partition, lined up with the top's channels."""
    regions = []
    response_y = {}
    for kind, lane, _, y, _, h in top_plan["channels"]:
        if kind == "response":
            response_y[lane] = (y - fop_y, y - fop_y + h)
    middle = height // 2
    window = {}
    for lane in (0, 1):
        low, high = response_y[lane]
        centre = (low + high) // 2
        window[lane] = (centre - nm(7.0), centre + nm(7.0))
        regions.append(("left", *window[lane], [f"rsp{lane}_*"]))
    # Put the lane inputs next to the middle, so no bank is far from either lane
    regions.append(("left", middle + nm(5.0), window[0][0] - nm(1.0), ["lin0_*", "lrel0_*"]))
    regions.append(("left", window[1][1] + nm(1.0), middle - nm(5.0), ["lin1_*", "lrel1_*"]))
    regions.append(("left", middle - nm(4.0), middle + nm(4.0),
                    ["clk", "rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]))
    regions.append(("right", middle + nm(4.0), height - nm(4.0), ["llcq0_*", "llcr0_*"]))
    regions.append(("right", nm(4.0), middle - nm(4.0), ["llcq1_*", "llcr1_*"]))
    return regions


def pin_regions_top(plan):
    """Pin regions of the top: mesh west, LLC east, clocks, reset and scan south."""
    _, _, die_w, die_h = plan["die"]
    response_y = {lane: y + h // 2 for kind, lane, _, y, _, h in plan["channels"] if kind == "response"}
    middle = die_h // 2
    xbar_x, _, xbar_w, _ = plan["xbar"]
    west_x, _, west_w, _ = plan["west"]
    return [
        ("left", response_y[0] - nm(8.0), response_y[0] + nm(8.0), ["mrsp0_*"]),
        ("left", response_y[1] - nm(8.0), response_y[1] + nm(8.0), ["mrsp1_*"]),
        ("left", response_y[0] + nm(10.0), die_h - nm(6.0), ["mreq0_*"]),
        ("left", nm(6.0), response_y[1] - nm(10.0), ["mreq1_*"]),
        ("right", middle + nm(4.0), die_h - nm(6.0), ["llcq0_*", "llcr0_*"]),
        ("right", nm(6.0), middle - nm(4.0), ["llcq1_*", "llcr1_*"]),
        ("bottom", xbar_x, xbar_x + xbar_w, ["clk"]),
        ("bottom", west_x, west_x + west_w, ["ref_clk", "rst_n", "test_mode"]),
        ("bottom", west_x + west_w, xbar_x, ["scan_en", "scan_in*", "scan_out*"]),
    ]


def write_if_changed(path, text):
    """Write a file only when its text changes, so the flow redoes no stage for nothing."""
    path = Path(path)
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def write_tcl(path, level, die, core, macros, pins, extra):
    lines = [f"# {level} floorplan, written by flow/floorplan.py", ""]
    lines.append(f"set floorplan_level {level}")
    lines.append("set floorplan_die {%.3f %.3f %.3f %.3f}" % tuple(um(v) for v in die))
    lines.append("set floorplan_core {%.3f %.3f %.3f %.3f}" % tuple(um(v) for v in core))
    lines.append(f"set floorplan_sram_halo {SRAM_HALO_UM}")
    lines.append(f"set floorplan_hold_zone {HOLD_ZONE_UM}")
    lines.append("")
    lines.append("# Macros: instance pattern, master, x, y, orientation, side its pins face")
    lines.append("set floorplan_macros {")
    for pattern, master, x, y, orientation, side in macros:
        lines.append("  {%s %s %.3f %.3f %s %s}" % (pattern, master, um(x), um(y), orientation, side))
    lines.append("}")
    lines.append("")
    lines.append("# Pins: edge, from, to (um along the edge), port patterns")
    lines.append("set floorplan_pins {")
    for edge, low, high, patterns in pins:
        lines.append("  {%s %.3f %.3f {%s}}" % (edge, um(low), um(high), " ".join(patterns)))
    lines.append("}")
    for key, value in extra:
        lines.append("")
        lines.append(f"set {key} {{{value}}}")
    write_if_changed(path, "\n".join(lines) + "\n")


def write_mk(path, die, core, utilization):
    text = [
        "# Outline from flow/floorplan.py",
        "export DIE_AREA = %.3f %.3f %.3f %.3f" % tuple(um(v) for v in die),
        "export CORE_AREA = %.3f %.3f %.3f %.3f" % tuple(um(v) for v in core),
        f"export FLOORPLAN_UTILIZATION = {utilization}",
    ]
    write_if_changed(path, "\n".join(text) + "\n")


def partition_report(level, die, core, utilization, macros, pins, sram_sizes):
    core_w = um(core[2] - core[0])
    core_h = um(core[3] - core[1])
    taps = tap_area(core_w, core_h)
    used = level.placed_area() + level.macro_area + taps
    lines = [
        f"{level.name}",
        f"  die {um(die[2]):.3f} x {um(die[3]):.3f} um, core {core_w:.3f} x {core_h:.3f} um",
        f"  synthesized: {level.cells} cells, {level.flops} plain flops, {level.cell_area:.1f} um2 of cells",
        f"  scan swap adds {level.scan_delta:.1f} um2, taps about {taps:.1f} um2, placement growth {PLACEMENT_GROWTH[level.name]:.1%}",
        f"  SRAMs: {len(level.macros)}, {level.macro_area:.1f} um2",
        f"  planned utilization {used / (core_w * core_h):.1%} (target {utilization:.0%})",
    ]
    for pattern, master, x, y, orientation, side in macros:
        w, h = sram_sizes[master]
        lines.append(f"  SRAM {pattern}: {master} at ({um(x):.3f}, {um(y):.3f}) {orientation}, "
                     f"{um(w):.2f} x {um(h):.2f} um, pins face {side}")
    for edge, low, high, patterns in pins:
        lines.append(f"  pins {edge} {um(low):.1f}-{um(high):.1f} um: {' '.join(patterns)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bank", required=True, help="amo_bank netlist")
    parser.add_argument("--fop", required=True, help="amo_fop netlist")
    parser.add_argument("--top", help="stoat_amo netlist (partitions as black boxes)")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file of the cells")
    parser.add_argument("--lef", action="append", required=True, help="LEF file of an SRAM")
    parser.add_argument("--out", required=True, help="build folder; writes OUT/LEVEL/floorplan/floorplan.*")
    args = parser.parse_args()

    # Read cells and SRAMs
    print("floorplan: reading Liberty and LEF")
    areas = read_liberty_areas(args.lib)
    sram_sizes = read_lef_sizes(args.lef)
    print("floorplan: reading netlists")
    bank = Level("amo_bank", args.bank, areas, sram_sizes)
    fop = Level("amo_fop", args.fop, areas, sram_sizes)
    top = Level("stoat_amo", args.top, areas, sram_sizes) if args.top else None
    for level in (bank, fop):
        if level.blocks:
            sys.exit(f"floorplan: {level.name} has cells without Liberty: {level.blocks[:3]}")

    # Solve the top first: it fixes the slab height of the banks
    if top is None:
        sys.exit("floorplan: the top netlist is needed to size the slabs")
    plan = plan_top(bank, fop, top)
    margin = nm(PARTITION_MARGIN_UM)
    report = []

    # Write the bank
    bank_w, bank_h = plan["bank"]
    die = (0, 0, bank_w, bank_h)
    core = (margin, margin, bank_w - margin, bank_h - margin)
    macros = place_srams(BANK_SRAMS, bank.macros, sram_sizes, bank_w, bank_h, margin)
    pins = pin_regions_bank(bank_h, "right")
    folder = Path(args.out) / "amo_bank" / "floorplan"
    folder.mkdir(parents=True, exist_ok=True)
    write_tcl(folder / "floorplan.tcl", "amo_bank", die, core, macros, pins,
              [("floorplan_utilization", BANK_UTILIZATION)])
    write_mk(folder / "floorplan.mk", die, core, BANK_UTILIZATION)
    lines = partition_report(bank, die, core, BANK_UTILIZATION, macros, pins, sram_sizes)
    (folder / "floorplan.rpt").write_text("\n".join(lines) + "\n")
    report += lines

    # Write the fetch-op partition
    fop_w, fop_h = plan["fop"]
    die = (0, 0, fop_w, fop_h)
    core = (margin, margin, fop_w - margin, fop_h - margin)
    macros = place_srams(FOP_SRAMS, fop.macros, sram_sizes, fop_w, fop_h, margin)
    pins = pin_regions_fop(fop_h, plan["slots"]["u_fop"][1], plan)
    folder = Path(args.out) / "amo_fop" / "floorplan"
    folder.mkdir(parents=True, exist_ok=True)
    write_tcl(folder / "floorplan.tcl", "amo_fop", die, core, macros, pins,
              [("floorplan_utilization", FOP_UTILIZATION)])
    write_mk(folder / "floorplan.mk", die, core, FOP_UTILIZATION)
    lines = partition_report(fop, die, core, FOP_UTILIZATION, macros, pins, sram_sizes)
    (folder / "floorplan.rpt").write_text("\n".join(lines) + "\n")
    report += lines

    # Write the top
    slots = []
    for name, (x, y, w, h) in sorted(plan["slots"].items()):
        master = "amo_fop" if name == "u_fop" else "amo_bank"
        slots.append((name, master, x, y, "R0", "all"))
    pins = pin_regions_top(plan)
    channels = " ".join("{%s %s %.3f %.3f %.3f %.3f}" % (kind, "-" if lane is None else lane,
                                                          um(x), um(y), um(w), um(h))
                        for kind, lane, x, y, w, h in plan["channels"])
    strips = " ".join("{%s %.3f %.3f %.3f %.3f}" % (name, *(um(v) for v in plan[name]))
                      for name in ("west", "xbar", "port"))
    folder = Path(args.out) / "stoat_amo" / "floorplan"
    folder.mkdir(parents=True, exist_ok=True)
    write_tcl(folder / "floorplan.tcl", "stoat_amo", plan["die"], plan["core"], slots, pins,
              [("floorplan_channels", channels), ("floorplan_strips", strips)])
    write_mk(folder / "floorplan.mk", plan["die"], plan["core"], 0)
    die_w, die_h = um(plan["die"][2]), um(plan["die"][3])
    lines = [
        "stoat_amo",
        f"  die {die_w:.3f} x {die_h:.3f} um, aspect {die_w / die_h:.2f}",
        f"  top: {top.cells} cells, {top.cell_area:.1f} um2; west strip {plan['areas'][0]:.1f} um2,"
        f" crossbar strip {plan['areas'][1]:.1f} um2 at {STRIP_UTILIZATION:.0%}",
    ]
    for name in ("west", "xbar", "port"):
        x, y, w, h = plan[name]
        lines.append(f"  strip {name}: x {um(x):.3f}, {um(w):.3f} um wide")
    for name, (x, y, w, h) in sorted(plan["slots"].items()):
        lines.append(f"  {name}: ({um(x):.3f}, {um(y):.3f}) {um(w):.3f} x {um(h):.3f} um R0")
    for kind, lane, x, y, w, h in plan["channels"]:
        label = {"response": f"response lane {lane}", "plain": "plain", "edge": "beside u_fop"}[kind]
        lines.append(f"  channel {label}: y {um(y):.3f}, {um(h):.3f} um high")
        if kind == "plain" and um(h) > PLAIN_CHANNEL_MAX_UM:
            sys.exit(f"floorplan: plain channel of {um(h):.3f} um exceeds {PLAIN_CHANNEL_MAX_UM} um")
    for edge, low, high, patterns in pins:
        lines.append(f"  pins {edge} {um(low):.1f}-{um(high):.1f} um: {' '.join(patterns)}")
    (folder / "floorplan.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(report + lines))


if __name__ == "__main__":
    main()

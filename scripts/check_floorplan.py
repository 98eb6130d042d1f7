#!/usr/bin/env python3
# Floorplan and scan check of a placed level

"""Hold a placed level and its flow settings to the floorplan and scan targets.

Reads the placed DEF, the level's floorplan data (floorplan.tcl), its flow
settings (config.mk), the scan chain record of the flow and the LEF files of
the cells, SRAMs and partitions. Checks utilization, SRAM keep-outs and
orientation, pin sides by interface, scan chains and their lengths, and
routing layers. Prints each check and exits 1 if any fails.
"""

import argparse
import re
import sys
from pathlib import Path

UTILIZATION_TOLERANCE = 0.01
TOP_LAYER = {"amo_bank": "M6", "amo_fop": "M6", "stoat_amo": "M7"}
SUPPLY_PIN_LAYER = {"amo_bank": "M6", "amo_fop": "M6", "stoat_amo": "M8"}
ORIENTATION = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
PIN_SIDE = {"R0": "west", "MY": "east"}


def tcl_value(text, name):
    """Return the value of 'set name value' in Tcl text, braces matched."""
    match = re.search(r"^set %s " % name, text, re.M)
    if match is None:
        sys.exit(f"check_floorplan: {name} missing from the floorplan data")
    start = match.end()
    if text[start] != "{":
        return text[start:].split()[0]
    depth = 0
    for position in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start + 1:position]
    sys.exit(f"check_floorplan: unbalanced braces in {name}")


def tcl_records(value):
    """Split '{a b {c d}} {e f {g}}' into lists, one level of nested braces."""
    records = []
    for record in re.findall(r"\{((?:[^{}]|\{[^{}]*\})*)\}", value):
        words = re.findall(r"\{[^{}]*\}|\S+", record)
        records.append([w.strip("{}") for w in words])
    return records


def read_floorplan(path):
    text = Path(path).read_text()
    data = {
        "core": [float(v) for v in tcl_value(text, "floorplan_core").split()],
        "halo": float(tcl_value(text, "floorplan_sram_halo")),
        "hold_zone": float(tcl_value(text, "floorplan_hold_zone")),
        "macros": tcl_records(tcl_value(text, "floorplan_macros")),
        "pins": tcl_records(tcl_value(text, "floorplan_pins")),
    }
    if "floorplan_channels" in text:
        data["channels"] = tcl_records(tcl_value(text, "floorplan_channels"))
    if "floorplan_utilization" in text:
        data["utilization"] = float(tcl_value(text, "floorplan_utilization"))
    return data


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 3 and words[0] == "CLASS":
                sizes.setdefault("class:" + macro, words[1])
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Return units, die, rows, components, pins and nets of a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count_x * max(step_x, 1)) / units,
                     (y + count_y * max(step_y, 1)) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            components[unescape(name)] = (master, int(x) / units, int(y) / units, orientation, status)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if name and place:
            pins.setdefault(unescape(name.group(1)), []).append(
                (int(place.group(2)) / units, int(place.group(3)) / units,
                 layer.group(1) if layer else "", use.group(1) if use else "SIGNAL"))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name is None:
            continue
        connections = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)
                       if not re.match(r"^-?\d+$", a)]
        nets[unescape(name.group(1))] = connections
    return units, die, rows, components, pins, nets


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, passed, label, detail):
        print(f"{'PASS' if passed else 'FAIL'} {label}: {detail}")
        if not passed:
            self.failures += 1


def glob_match(pattern, name):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$"
    return re.match(regex, name) is not None


def check_utilization(check, level, floorplan, components, sizes):
    x0, y0, x1, y1 = floorplan["core"]
    core_area = (x1 - x0) * (y1 - y0)
    used = 0.0
    missing = set()
    for master, *_ in components.values():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    if missing:
        check.result(False, "utilization", f"no LEF size for {sorted(missing)[:3]}")
        return
    share = used / core_area
    if "utilization" not in floorplan:
        check.result(True, "utilization", f"{share:.1%} of the core (no target at this level)")
        return
    target = floorplan["utilization"]
    check.result(abs(share - target) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{share:.1%} of the core, target {target:.0%} within one point")


def check_macros(check, floorplan, components, sizes):
    """Each SRAM or partition at its slot, in its orientation, pins facing logic, halo kept."""
    macros = {n: c for n, c in components.items() if sizes.get("class:" + c[0]) == "BLOCK"}
    for pattern, master, x, y, orientation, side in floorplan["macros"]:
        found = [n for n, c in macros.items() if c[0] == master and glob_match(pattern, n)]
        if len(found) != 1:
            check.result(False, f"macro {pattern}", f"{len(found)} instances match")
            continue
        name = found[0]
        _, mx, my, morient, status = macros[name]
        placed = ORIENTATION.get(morient, morient)
        at_slot = abs(mx - float(x)) < 0.001 and abs(my - float(y)) < 0.001
        check.result(at_slot and placed == orientation and status == "FIXED", f"macro {name}",
                     f"at ({mx:.3f}, {my:.3f}) {placed} {status}, slot ({x}, {y}) {orientation}")
        if side in ("east", "west"):
            check.result(PIN_SIDE.get(placed) == side, f"pins of {name}",
                         f"{placed} puts the pins on the {PIN_SIDE.get(placed)} edge, facing {side}")

    # Keep cells out of each SRAM's halo and give its pin edge room
    halo = floorplan["halo"]
    zone_depth = floorplan["hold_zone"]
    core = floorplan["core"]
    boxes = []
    for name, (master, mx, my, morient, _) in macros.items():
        width, height = sizes[master]
        boxes.append((name, mx, my, mx + width, my + height, ORIENTATION.get(morient, morient)))
    for name, left, bottom, right, top, orient in boxes:
        intruders = 0
        for other, (master, cx, cy, _, _) in components.items():
            if other == name or sizes.get("class:" + master) == "BLOCK":
                continue
            width, height = sizes.get(master, (0, 0))
            reach = halo - 0.001
            if cx < right + reach and cx + width > left - reach and cy < top + reach and cy + height > bottom - reach:
                intruders += 1
        check.result(intruders == 0, f"keep-out of {name}", f"{intruders} cells within {halo} um")
        if orient in PIN_SIDE:
            zone = (left - zone_depth, bottom, left, top) if orient == "R0" else (right, bottom, right + zone_depth, top)
            inside = zone[0] >= core[0] and zone[2] <= core[2]
            blocked = [o for o, l, b, r, t, _ in boxes if o != name and l < zone[2] and r > zone[0]
                       and b < zone[3] and t > zone[1]]
            check.result(inside and not blocked, f"hold room of {name}",
                         f"{zone_depth} um before its pins inside the core and free of macros")


def check_pins(check, floorplan, die, pins):
    x0, y0, x1, y1 = die
    placed_sides = {}
    for name, shapes in pins.items():
        for px, py, layer, use in shapes:
            if use in ("POWER", "GROUND"):
                continue
            if abs(px - x0) < 0.5:
                placed_sides[name] = ("left", py, layer)
            elif abs(px - x1) < 0.5:
                placed_sides[name] = ("right", py, layer)
            elif abs(py - y0) < 0.5:
                placed_sides[name] = ("bottom", px, layer)
            elif abs(py - y1) < 0.5:
                placed_sides[name] = ("top", px, layer)
            else:
                placed_sides[name] = ("inside", px, layer)
    wrong = []
    named = set()
    for edge, low, high, patterns in floorplan["pins"]:
        low, high = float(low), float(high)
        for name, (side, along, _) in placed_sides.items():
            bare = re.sub(r"\[\d+\]$", "", name)
            if any(glob_match(p, name) or glob_match(p, bare) for p in patterns.split()):
                named.add(name)
                if side != edge or not (low - 0.1 <= along <= high + 0.1):
                    wrong.append(f"{name} on {side} at {along:.2f}, wants {edge} {low}-{high}")
    unnamed = sorted(set(placed_sides) - named)
    check.result(not wrong, "pin sides", f"{len(named)} pins on their interface's edge"
                 + (f"; {len(wrong)} off it, such as {wrong[0]}" if wrong else ""))
    check.result(not unnamed, "pin regions", "every pin named by an interface"
                 + (f"; {len(unnamed)} not, such as {unnamed[0]}" if unnamed else ""))


def follow_scan_net(start, index, nets, net_of, components, scan_flops, seen):
    """From a chain net, through buffers, find the next flop's QN net or scan_out."""
    frontier = [start]
    for _ in range(64):
        following = []
        for net in frontier:
            seen.add(net)
            connections = nets.get(net, [])
            if ("PIN", f"scan_out[{index}]") in connections:
                return None, 0, True
            for instance, pin in connections:
                if pin == "SI" and instance in scan_flops:
                    return net_of.get((instance, "QN")), 1, False
            for instance, pin in connections:
                master = components.get(instance, ("",))[0]
                if pin == "A" and master.startswith("BUF"):
                    following.append(net_of.get((instance, "Y")))
        frontier = [n for n in following if n is not None and n not in seen]
    return None, 0, False


def check_scan(check, chains_path, chains_setting, components, pins, nets):
    """Trace each chain from scan_in through SI and QN to scan_out."""
    recorded = {}
    for line in Path(chains_path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            recorded[int(words[1])] = (words[3], int(words[5]))
    words = chains_setting.split()
    wanted = []
    for clock, first, count in zip(words[0::3], words[1::3], words[2::3]):
        wanted += [(int(first) + k, clock) for k in range(int(count))]
    check.result(sorted(recorded) == sorted(i for i, _ in wanted), "scan chains",
                 f"{len(recorded)} recorded, {len(wanted)} set ({chains_setting})")

    # Index pins of instances by net
    net_of = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    scan_flops = {n for n, c in components.items() if c[0].startswith("SDFH")}
    chained = 0
    for index, clock in wanted:
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        seen = set()
        reached = False
        while net is not None and net not in seen:
            net, step_length, reached = follow_scan_net(net, index, nets, net_of, components, scan_flops, seen)
            length += step_length
            if reached:
                break
        chained += length
        expected = recorded.get(index, (None, -1))[1]
        check.result(reached and length == expected, f"scan chain {index} ({clock})",
                     f"{length} flops from scan_in[{index}] to scan_out[{index}], recorded {expected}"
                     + ("" if reached else ", scan_out not reached"))
    check.result(chained == len(scan_flops), "scan flops chained",
                 f"{chained} of {len(scan_flops)} scan flops")


def check_layers(check, level, settings, pins):
    top = TOP_LAYER[level]
    check.result(settings.get("MAX_ROUTING_LAYER") == top, "routing layer",
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}, wants {top}")
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    high = [n for n, shapes in pins.items() for _, _, layer, use in shapes
            if use not in ("POWER", "GROUND") and layer in order and order.index(layer) > order.index(top)]
    check.result(not high, "signal pin layers", f"no signal pin above {top}"
                 + (f"; {high[0]} is" if high else ""))
    supply = {layer for shapes in pins.values() for _, _, layer, use in shapes if use in ("POWER", "GROUND")}
    wanted = SUPPLY_PIN_LAYER[level]
    check.result(supply == {wanted}, "supply pin layer", f"supply pins on {sorted(supply)}, wants {wanted}")


def check_congestion(check, floorplan, die, sizes, report_path):
    """No overflowing gcell of the trial global route in the channels or at u_fop's edges."""
    boxes = []
    lines = Path(report_path).read_text().splitlines()
    check.result(bool(lines) and lines[-1].startswith("global route of"), "global route report",
                 "the trial global route ended" if lines else "empty report")
    for number, line in enumerate(lines):
        match = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", line)
        comment = lines[number - 1] if number > 0 else ""
        usage = re.search(r"capacity:(\d+) usage:(\d+)", comment)
        if match and usage and int(usage.group(2)) > int(usage.group(1)):
            boxes.append(tuple(float(v) for v in match.groups()))
    regions = []
    for kind, lane, x, y, width, height in floorplan.get("channels", []):
        if kind == "response":
            x, y, width, height = (float(v) for v in (x, y, width, height))
            regions.append((f"response channel {lane}", x, y, x + width, y + height))
    for pattern, master, x, y, *_ in floorplan["macros"]:
        if master == "amo_fop":
            x, y = float(x), float(y)
            width, height = sizes[master]
            regions.append(("west edge of u_fop", x - 4.32, y, x, y + height))
            regions.append(("east edge of u_fop", x + width, y, die[2], y + height))
    for label, left, bottom, right, top in regions:
        hits = [b for b in boxes if b[0] < right and b[2] > left and b[1] < top and b[3] > bottom]
        check.result(not hits, f"global route, {label}", f"{len(hits)} overflowing gcells"
                     + (f", first at ({hits[0][0]:.1f}, {hits[0][1]:.1f})" if hits else ""))
    check.result(len(regions) == 4, "global route regions", f"{len(regions)} of 4 regions found")
    print(f"INFO global route: {len(boxes)} overflowing gcells in the whole die")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--floorplan", required=True, help="the level's floorplan.tcl")
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--chains", required=True, help="scan_chains.rpt of the flow")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells, SRAMs or partitions")
    parser.add_argument("--congestion", help="congestion report of the top's trial global route")
    args = parser.parse_args()

    print(f"check_floorplan: {args.level} from {args.def_file}")
    floorplan = read_floorplan(args.floorplan)
    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    _, die, _, components, pins, nets = read_def(args.def_file)
    check = Checker()

    check_utilization(check, args.level, floorplan, components, sizes)
    check_macros(check, floorplan, components, sizes)
    check_pins(check, floorplan, die, pins)
    check_scan(check, args.chains, settings.get("SCAN_CHAINS", ""), components, pins, nets)
    check_layers(check, args.level, settings, pins)
    if args.level == "stoat_amo":
        if not args.congestion or not Path(args.congestion).exists():
            check.result(False, "global route", "no congestion report of the top")
        else:
            check_congestion(check, floorplan, die, sizes, args.congestion)

    print(f"check_floorplan: {args.level} {'passed' if check.failures == 0 else f'{check.failures} checks failed'}")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()

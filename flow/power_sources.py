#!/usr/bin/env python3
# Chip grid feed points of the top

"""Write the points where the chip's grid feeds the top's supply straps.

Reads the top's floorplan data (OUT/floorplan.tcl, for the die) and the
supply pins of a DEF of the top after its grid is built (the M8 straps).
Writes into OUT: power_sources.csv (net, layer, x, y in um), which
flow/ir_drop.tcl reads, and power_sources.toml (the sign-off's [power]
sources).
"""

import argparse
import re
import sys
from pathlib import Path

# The chip's M9 straps run north to south over the block, each rail's at
# 43.2 um (twice the top's M8 pitch), VSS halfway between two VDD straps.
# A via stack at each crossing with a top M8 strap of the same net feeds
# it, so every crossing is a feed point.
CHIP_STRAP_PITCH_UM = 43.2
CHIP_STRAP_WIDTH_UM = 1.6
CHIP_FIRST_STRAP_UM = {"VDD": 21.6, "VSS": 43.2}
FEED_LAYER = "M8"


def read_die(floorplan_tcl):
    """Return the die (x0, y0, x1, y1) in um from the floorplan data."""
    text = Path(floorplan_tcl).read_text()
    match = re.search(r"^set floorplan_die \{([^}]*)\}", text, re.M)
    if match is None:
        sys.exit(f"power_sources: no floorplan_die in {floorplan_tcl}")
    return tuple(float(value) for value in match.group(1).split())


def read_supply_pins(def_path, layer):
    """Return {net: [(x0, y0, x1, y1) in um]} of the supply pins on a layer.

    Only the PINS section is read. Each pin's shapes are given relative to
    its FIXED or PLACED point, unrotated (orientation N).
    """
    scale = None
    pins = {}
    net = None
    shapes = []
    in_pins = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                match = re.search(r"\+ NET (\S+)", line)
                net = match.group(1) if match and "+ SPECIAL" in line else None
                shapes = []
            elif in_pins and net and "+ LAYER" in line and words[2] == layer:
                numbers = [float(value) for value in re.findall(r"-?\d+", line.split(layer, 1)[1])]
                shapes.append(numbers[:4])
            elif in_pins and net and words[1] in ("FIXED", "PLACED"):
                x, y = float(words[3]), float(words[4])
                if words[6] != "N":
                    sys.exit(f"power_sources: pin of {net} has orientation {words[6]}, not N")
                for x0, y0, x1, y1 in shapes:
                    box = ((x + x0) / scale, (y + y0) / scale, (x + x1) / scale, (y + y1) / scale)
                    pins.setdefault(net, []).append(box)
                net = None
    if scale is None or not pins:
        sys.exit(f"power_sources: no supply pins on {layer} in {def_path}")
    return pins


def feed_points(die, pins):
    """Return [(net, x, y)] at every crossing of a chip strap with a pin strap."""
    points = []
    for net in ("VDD", "VSS"):
        straps = sorted(pins.get(net, []), key=lambda box: box[1])
        if not straps:
            sys.exit(f"power_sources: {net} has no pins on {FEED_LAYER}")
        x = CHIP_FIRST_STRAP_UM[net]
        while x < die[2]:
            for x0, y0, x1, y1 in straps:
                if x0 + CHIP_STRAP_WIDTH_UM / 2 <= x <= x1 - CHIP_STRAP_WIDTH_UM / 2:
                    points.append((net, round(x, 3), round((y0 + y1) / 2, 3)))
            x += CHIP_STRAP_PITCH_UM
    return points


def write_outputs(folder, points):
    """Write the CSV and the sign-off's [power] sources."""
    csv_lines = ["net,layer,x_um,y_um"]
    csv_lines += [f"{net},{FEED_LAYER},{x:.3f},{y:.3f}" for net, x, y in points]
    (folder / "power_sources.csv").write_text("\n".join(csv_lines) + "\n")
    toml_lines = [
        "# Written by flow/power_sources.py: chip M9 straps every "
        f"{CHIP_STRAP_PITCH_UM} um per rail crossing the top's {FEED_LAYER} straps",
        "[power]",
    ]
    for net in ("VDD", "VSS"):
        mine = [(x, y) for name, x, y in points if name == net]
        rows = {}
        for x, y in mine:
            rows.setdefault(y, []).append(x)
        toml_lines.append(f"sources.{net} = [")
        for y, xs in sorted(rows.items()):
            toml_lines.append("  " + ", ".join(f'["{FEED_LAYER}", {x:g}, {y:g}]' for x in xs) + ",")
        toml_lines.append("]")
    (folder / "power_sources.toml").write_text("\n".join(toml_lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan", required=True, help="the top's floorplan.tcl")
    parser.add_argument("--def", dest="def_path", required=True, help="a DEF of the top with its grid")
    parser.add_argument("--out", required=True, help="folder for power_sources.*")
    args = parser.parse_args()

    # Find the crossings
    die = read_die(args.floorplan)
    pins = read_supply_pins(args.def_path, FEED_LAYER)
    points = feed_points(die, pins)

    # Write the feed points
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    write_outputs(folder, points)
    for net in ("VDD", "VSS"):
        count = sum(1 for name, _, _ in points if name == net)
        print(f"power_sources: {net} {count} feed points on {FEED_LAYER}, chip straps every {CHIP_STRAP_PITCH_UM} um")


if __name__ == "__main__":
    main()

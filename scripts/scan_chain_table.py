#!/usr/bin/env python3
# Scan chain table of a level

"""Write the chain table and the instance that the scan flush bench includes.

Reads the level's scan_chains.rpt from the layout flow
(build/LEVEL/orfs/reports/asap7/LEVEL/base/scan_chains.rpt) and the width of
its scan ports from rtl/LEVEL.sv. For the top it also reads each partition's
scan_chains.rpt and takes from rtl/stoat_amo.sv which top scan bits and clock
each partition instance is connected to, so that a partition's chain is
expected at the top with the length that the partition's own flow recorded.

Writes OUT/scan_chains.svh (scan width, the length and clock of the chain at
every scan bit, and a function that names each chain) and OUT/scan_dut.svh
(the instance of the level under test). Exits 1 if a scan bit has no chain or
two chains.
"""

import argparse
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$")
UNCHAINED_LINE = re.compile(r"^unchained clock '([^']*)' flops (\d+)$")
SCAN_PORT = re.compile(r"input\s+logic\s+\[(\d+):0\]\s+scan_in\b")
INSTANCE = re.compile(r"^\s*(\w+)\s+(u_\w+)\s*\((.*?)\);", re.M | re.S)
SCAN_RANGE = re.compile(r"\.scan_(in|out)\s*\(\s*scan_\1\s*\[(\d+):(\d+)\]\s*\)")
CLOCK_PIN = re.compile(r"\.clk\s*\(\s*(\w+)\s*\)")
REFERENCE_CLOCK = "ref_clk"

# Reports already read, as the four banks share one
reports_read = {}


def report_path(build, level):
    """Scan chain report of one level's layout flow."""
    return build / level / "orfs" / "reports" / "asap7" / level / "base" / "scan_chains.rpt"


def read_report(path):
    """Chains of one report, by scan bit: (clock, length)."""
    if path in reports_read:
        return reports_read[path]
    if not path.is_file():
        sys.exit(f"scan_chain_table: {path} is missing")
    chains = {}
    for line in path.read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match:
            index, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
            if index in chains:
                sys.exit(f"scan_chain_table: {path} lists chain {index} twice")
            chains[index] = (clock, length)
            continue
        match = UNCHAINED_LINE.match(line.strip())
        if match:
            print(f"scan_chain_table: note: {path} has {match.group(2)} flops on clock "
                  f"'{match.group(1)}' in no chain, which a flush cannot see")
    print(f"scan_chain_table: read {len(chains)} chains from {path}")
    reports_read[path] = chains
    return chains


def scan_width(rtl_path):
    """Width of the scan ports declared in a level's RTL."""
    match = SCAN_PORT.search(rtl_path.read_text())
    if match is None:
        sys.exit(f"scan_chain_table: no scan_in port in {rtl_path}")
    return int(match.group(1)) + 1


def partition_chains(build, top_rtl):
    """Chains of the partition instances, by top scan bit: (name, clock, length)."""
    chains = {}
    for module, instance, body in INSTANCE.findall(top_rtl.read_text()):
        path = report_path(build, module)
        ranges = {kind: (int(high), int(low)) for kind, high, low in SCAN_RANGE.findall(body)}
        if not ranges:
            continue
        if ranges.get("in") != ranges.get("out"):
            sys.exit(f"scan_chain_table: {instance} has scan_in and scan_out on different top bits")
        clock = CLOCK_PIN.search(body).group(1)
        high, low = ranges["in"]
        for index, (_, length) in read_report(path).items():
            if index > high - low:
                sys.exit(f"scan_chain_table: {module} chain {index} has no top scan bit at {instance}")
            chains[low + index] = (f"{instance}.chain{index}", clock, length)
    return chains


def level_chains(build, rtl, level):
    """Every chain of the level, by scan bit: (name, clock, length)."""
    own = read_report(report_path(build, level))
    if level == "stoat_amo":
        chains = partition_chains(build, rtl / "stoat_amo.sv")
        prefix = "top"
    else:
        chains = {}
        prefix = level
    for index, (clock, length) in own.items():
        if index in chains:
            sys.exit(f"scan_chain_table: scan bit {index} carries two chains")
        chains[index] = (f"{prefix}.chain{index}", clock, length)
    return chains


def write_table(out, level, width, chains, sources):
    """Write the chain table include."""
    lengths = ", ".join(str(chains[bit][2]) for bit in range(width))
    reference = ", ".join("1'b1" if chains[bit][1] == REFERENCE_CLOCK else "1'b0" for bit in range(width))
    lines = [f"// Scan chains of {level}, written by scripts/scan_chain_table.py from"]
    lines += [f"// {source}" for source in sources]
    lines += [
        "",
        f"localparam string SCAN_LEVEL = \"{level}\";",
        f"localparam int SCAN_WIDTH = {width};",
        f"localparam int LONGEST_CHAIN = {max(chain[2] for chain in chains.values())};",
        f"localparam int CHAIN_LENGTH [SCAN_WIDTH] = '{{{lengths}}};",
        f"localparam bit CHAIN_ON_REF_CLK [SCAN_WIDTH] = '{{{reference}}};",
        "",
        "function automatic string chain_name(int chain);",
        "  case (chain)",
    ]
    lines += [f"    {bit}: return \"{chains[bit][0]}\";" for bit in range(width)]
    lines += ["    default: return \"none\";", "  endcase", "endfunction", ""]
    (out / "scan_chains.svh").write_text("\n".join(lines))


def write_instance(out, level, chains):
    """Write the instance of the level under test."""
    pins = ["clk", "rst_n", "test_mode", "scan_en", "scan_in", "scan_out"]
    if any(clock == REFERENCE_CLOCK for _, clock, _ in chains.values()):
        pins.insert(1, REFERENCE_CLOCK)
    connections = ",\n".join(f"    .{pin} ({pin})" for pin in pins)
    text = (f"// Level under test, written by scripts/scan_chain_table.py\n\n"
            f"  {level} dut (\n{connections}\n  );\n")
    (out / "scan_dut.svh").write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", default="build", type=Path)
    parser.add_argument("--rtl", default="rtl", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # Collect the chains and check the scan bits
    width = scan_width(arguments.rtl / f"{arguments.level}.sv")
    chains = level_chains(arguments.build, arguments.rtl, arguments.level)
    missing = [bit for bit in range(width) if bit not in chains]
    extra = [bit for bit in chains if bit >= width]
    if missing or extra:
        sys.exit(f"scan_chain_table: scan bits without a chain {missing}, chains beyond the ports {extra}")

    # Write both includes
    sources = [str(report_path(arguments.build, arguments.level))]
    if arguments.level == "stoat_amo":
        sources += [str(report_path(arguments.build, module)) for module in ("amo_bank", "amo_fop")]
        sources.append(str(arguments.rtl / "stoat_amo.sv"))
    arguments.out.mkdir(parents=True, exist_ok=True)
    write_table(arguments.out, arguments.level, width, chains, sources)
    write_instance(arguments.out, arguments.level, chains)
    for bit in range(width):
        name, clock, length = chains[bit]
        print(f"scan_chain_table: scan bit {bit:2} {name:<18} clock {clock:<8} length {length}")
    print(f"scan_chain_table: wrote {arguments.out}/scan_chains.svh and scan_dut.svh")


if __name__ == "__main__":
    main()

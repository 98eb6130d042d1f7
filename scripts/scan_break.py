#!/usr/bin/env python3
# Broken scan chain copy of a netlist

"""Copy a routed netlist with one link of a scan chain moved, cut or crossed.

Reads the level's routed netlist (6_final.v) and its scan_chains.rpt, follows
the chosen chain from its first flop through SI and QN (and any buffers or
inverters between them) to its middle, and writes a copy of the netlist in
which the SI pin of the flop after the middle one is changed:

- skip: SI takes the net that feeds the middle flop's SI, so the chain loses
  one flop and its inversion changes.
- cut: SI is tied low, so nothing shifted in before the cut comes out.
- cross: SI is swapped with that of the same flop of a second chain, so each
  chain's second half follows the other's first half.

Prints the chain's length as walked in the netlist, the flops on either side
of the change and what was changed. Writes broken_chains.txt beside the copy
with the scan bits of the changed chains, on which, and on no other, the scan
flush bench must fail.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\((.*?)\);$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^(){}]*)\)")
CHAIN_LINE = re.compile(r"^chain (\d+) clock \S+ length (\d+) first (\S+) last (\S+)$")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|INV|HB)")
SEARCH_LIMIT = 256


def plain_name(name):
    """Instance name without the database's escapes or Verilog's backslash."""
    return re.sub(r"\\(.)", r"\1", name.strip()).lstrip("\\")


def read_chain(report, chain):
    """Recorded length and end flops of one chain."""
    for line in Path(report).read_text().splitlines():
        match = CHAIN_LINE.match(line.strip())
        if match and int(match.group(1)) == chain:
            return int(match.group(2)), plain_name(match.group(3)), plain_name(match.group(4))
    sys.exit(f"scan_break: chain {chain} is not in {report}")


def read_instances(text):
    """Instances of the netlist: name -> (cell, pins, span of the pin list)."""
    instances = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[plain_name(match.group(2))] = (match.group(1), pins, match.span(3))
    return instances


def index_sinks(instances):
    """Scan and buffer inputs by net: net -> [(instance, pin)]."""
    sinks = {}
    for name, (cell, pins, _) in instances.items():
        if SCAN_FLOP.match(cell) and "SI" in pins:
            sinks.setdefault(pins["SI"], []).append((name, "SI"))
        elif BUFFER.match(cell) and "A" in pins:
            sinks.setdefault(pins["A"], []).append((name, "A"))
    return sinks


def next_flop(instances, sinks, flop):
    """The scan flop whose SI the flop's QN reaches, through buffers and inverters."""
    pending = [instances[flop][1]["QN"]]
    visited = set()
    found = []
    while pending and len(visited) < SEARCH_LIMIT:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        for name, pin in sinks.get(net, []):
            if pin == "SI":
                found.append(name)
            else:
                pending.append(instances[name][1]["Y"])
    if len(found) > 1:
        sys.exit(f"scan_break: {flop} feeds the SI pins of {found}")
    return found[0] if found else None


def walk_chain(instances, sinks, report, netlist, index):
    """Flops of one chain in shift order, as connected in the netlist."""
    length, first, last = read_chain(report, index)
    if first not in instances:
        sys.exit(f"scan_break: first flop {first} of chain {index} is not in {netlist}")
    chain = [first]
    while len(chain) <= length:
        following = next_flop(instances, sinks, chain[-1])
        if following is None:
            break
        chain.append(following)
    print(f"scan_break: chain {index} walks {len(chain)} flops in {netlist}, "
          f"recorded {length}, last {chain[-1]} (recorded {last})")
    return chain


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--chain", required=True, type=int)
    parser.add_argument("--mode", required=True, choices=["skip", "cut", "cross"])
    parser.add_argument("--cross-chain", type=int, help="second chain of the cross mode")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    if arguments.mode == "cross" and arguments.cross_chain in (None, arguments.chain):
        sys.exit("scan_break: cross needs --cross-chain, another chain")

    # Walk the chains in the netlist
    text = arguments.netlist.read_text()
    instances = read_instances(text)
    sinks = index_sinks(instances)
    broken = [arguments.chain]
    chain = walk_chain(instances, sinks, arguments.report, arguments.netlist, arguments.chain)
    middle = chain[len(chain) // 2]
    victim = chain[len(chain) // 2 + 1]

    # Choose the new SI net of each changed flop
    changes = {}
    if arguments.mode == "skip":
        changes[victim] = instances[middle][1]["SI"]
    elif arguments.mode == "cut":
        changes[victim] = "1'b0"
    else:
        broken.append(arguments.cross_chain)
        other = walk_chain(instances, sinks, arguments.report, arguments.netlist, arguments.cross_chain)
        other_victim = other[len(other) // 2 + 1]
        changes[victim] = instances[other_victim][1]["SI"]
        changes[other_victim] = instances[victim][1]["SI"]

    # Edit the pin lists from the end of the file, so that earlier spans stay valid
    for flop in sorted(changes, key=lambda name: instances[name][2][0], reverse=True):
        old_net = instances[flop][1]["SI"]
        start, end = instances[flop][2]
        pin_list = text[start:end]
        changed = pin_list.replace(f".SI({old_net}", f".SI({changes[flop]}", 1)
        if changed == pin_list:
            sys.exit(f"scan_break: SI of {flop} not found in its pin list")
        text = text[:start] + changed + text[end:]
        print(f"scan_break: {arguments.mode}: SI of {flop} moved from {old_net} to {changes[flop]}")

    # Write the copy and the chains that must fail
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    (arguments.out.parent / "broken_chains.txt").write_text(" ".join(str(index) for index in broken) + "\n")
    print(f"scan_break: wrote {arguments.out}, broken chains {broken}")


if __name__ == "__main__":
    main()

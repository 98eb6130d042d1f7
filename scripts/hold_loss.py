#!/usr/bin/env python3
# Hold slack lost between two timing views of the top (make hold-loss)

"""Compare hold endpoint dumps step by step and write the loss table.

Reads the dumps of flow/hold_endpoints.tcl named by --dump MODE:NAME=FILE
(MODE func or shift). Each dump must end with its '# end N endpoints'
line, and every other line must parse; else the script stops.

A step (--step LABEL=FROM,TO) takes the func endpoints under --limit ps
of hold slack in FROM that TO also times, and gives, in ps: the worst and
1st-percentile slack change; then, on the endpoints whose worst path keeps
its startpoint, the median change of launch and capture
clock arrival; the worst and 1st-percentile change of the skew term
(launch change less capture change, on endpoints with a capture clock);
the worst clock-to-output and 1st-percentile data delay change; and the
spread of the capture clock change over clock nets (median per net, nets
with 10 endpoints or more). Where both dumps exist in shift too, the
largest difference between a func and a shift endpoint's slack change.

Writes OUT, a generated file: a header with the command, commit and
inputs, the endpoint counts, the kinds of endpoint under the limit in the
first step's FROM, and one block per step.
"""

import argparse
import statistics
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = 10
PARTITIONS = ("u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_fop")
NET_MINIMUM = 10


class Endpoint:
    def __init__(self, fields):
        self.start = fields[1]
        self.slack, self.arrival, self.required, self.launch = (float(x) for x in fields[2:6])
        self.capture = None if fields[6] == "-" else float(fields[6])
        self.clock_to_output, self.data = float(fields[7]), float(fields[8])
        self.capture_net = fields[9]


def load(path):
    """Endpoints of one dump by name, and its header lines."""
    if not path.is_file():
        sys.exit(f"hold_loss: missing dump {path}")
    endpoints, header, end_count = {}, [], None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# end "):
            end_count = int(line.split()[2])
        elif line.startswith("#"):
            header.append(line[2:])
        else:
            fields = line.split()
            try:
                if len(fields) != COLUMNS:
                    raise ValueError(f"{len(fields)} fields")
                endpoints[fields[0]] = Endpoint(fields)
            except ValueError as error:
                sys.exit(f"hold_loss: {path}:{number}: unparsed line ({error}): {line[:80]}")
    if end_count is None:
        sys.exit(f"hold_loss: {path} has no end line (cut short?)")
    if end_count != len(endpoints):
        sys.exit(f"hold_loss: {path} holds {len(endpoints)} endpoints, its end line says {end_count}")
    return endpoints, header


def percentile(values, fraction):
    values = sorted(values)
    return values[int(fraction * (len(values) - 1))]


def kind(name):
    if "/" not in name:
        return "output port"
    instance, pin = name.rsplit("/", 1)
    if instance in PARTITIONS:
        return "partition input"
    return f"top flop {pin}"


def step_lines(label, first, second, limit, shift_pair):
    near = [name for name, e in first.items() if e.slack < limit and name in second]
    if not near:
        sys.exit(f"hold_loss: step '{label}' has no endpoint under {limit} ps")
    change = {n: second[n].slack - first[n].slack for n in near}
    # The parts are compared only where the worst path keeps its startpoint
    same = [n for n in near if first[n].start == second[n].start]
    clocked = [n for n in same if first[n].capture is not None and second[n].capture is not None]
    launch = [second[n].launch - first[n].launch for n in same]
    capture = {n: second[n].capture - first[n].capture for n in clocked}
    skew = [second[n].launch - first[n].launch - capture[n] for n in clocked]
    output = [second[n].clock_to_output - first[n].clock_to_output for n in same]
    data = [second[n].data - first[n].data for n in same]
    by_net = defaultdict(list)
    for n in clocked:
        by_net[second[n].capture_net].append(capture[n])
    net_medians = sorted((statistics.median(v), net) for net, v in by_net.items() if len(v) >= NET_MINIMUM)
    worst = min(near, key=lambda n: change[n])
    lines = [
        f"step: {label}",
        f"  endpoints {len(near)}  slack change worst {min(change.values()):.1f}  1st pct. {percentile(change.values(), 0.01):.1f}"
        f"  median {statistics.median(change.values()):.1f}",
        f"  worst at {worst}: {change[worst]:.1f}",
        f"  parts on {len(same)} endpoints whose worst path keeps its startpoint:",
        f"  launch clock change median {statistics.median(launch):.1f}"
        + (f"  capture clock change median {statistics.median(capture.values()):.1f}" if clocked else ""),
    ]
    if clocked:
        lines.append(f"  skew term (launch less capture change) worst {min(skew):.1f}  1st pct. {percentile(skew, 0.01):.1f}"
                     f"  over {len(clocked)} endpoints with a capture clock")
    lines.append(f"  clock-to-output change worst {min(output):.1f}  data delay change 1st pct. {percentile(data, 0.01):.1f}"
                 f"  worst {min(data):.1f}")
    if net_medians:
        lines.append(f"  capture clock change by net (median, {len(net_medians)} nets of {NET_MINIMUM}+ endpoints):"
                     f" {net_medians[0][0]:.1f} ({net_medians[0][1]}) to {net_medians[-1][0]:.1f} ({net_medians[-1][1]})")
    if shift_pair:
        shift_first, shift_second = shift_pair
        common = [n for n in near if n in shift_first and n in shift_second]
        differences = [abs((shift_second[n].slack - shift_first[n].slack) - change[n]) for n in common]
        shift_near = [n for n, e in shift_first.items() if e.slack < limit and n in shift_second]
        shift_change = [shift_second[n].slack - shift_first[n].slack for n in shift_near]
        lines.append(f"  shift: endpoints {len(shift_near)}  worst {min(shift_change):.1f}  1st pct. {percentile(shift_change, 0.01):.1f};"
                     f" func and shift change differ by at most {max(differences):.1f} on {len(common)} common endpoints")
    return lines


def commit():
    result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    dirty = subprocess.run(["git", "status", "--short", "--", "flow", "scripts", "mk", "constraints"],
                           capture_output=True, text=True).stdout.strip()
    return result.stdout.strip() + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dump", action="append", required=True, help="MODE:NAME=FILE")
    parser.add_argument("--step", action="append", required=True, help="LABEL=FROM,TO")
    parser.add_argument("--limit", type=float, default=30.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    dumps, headers = {}, {}
    for entry in args.dump:
        key, _, file = entry.partition("=")
        mode, _, name = key.partition(":")
        if mode not in ("func", "shift") or not name or not file:
            sys.exit(f"hold_loss: --dump wants MODE:NAME=FILE, not {entry}")
        dumps[(mode, name)], headers[(mode, name)] = load(Path(file))

    out = ["# Hold loss of the top, by step (ps at FF)",
           "# Generated by scripts/hold_loss.py from dumps of flow/hold_endpoints.tcl (make hold-loss)",
           f"# commit {commit()}",
           f"# command: python3 scripts/hold_loss.py {' '.join(sys.argv[1:])}"]
    for (mode, name), header in sorted(headers.items()):
        out.append(f"# dump {mode}:{name}: {len(dumps[(mode, name)])} endpoints; " + "; ".join(header[1:3]))
    out.append("")

    steps = []
    for entry in args.step:
        label, _, pair = entry.partition("=")
        first, _, second = pair.partition(",")
        for name in (first, second):
            if ("func", name) not in dumps:
                sys.exit(f"hold_loss: step '{label}' names {name}, which has no func dump")
        steps.append((label, first, second))

    first = dumps[("func", steps[0][1])]
    kinds = Counter(kind(n) for n, e in first.items() if e.slack < args.limit)
    out.append(f"endpoints under {args.limit:g} ps in {steps[0][1]} (func): {sum(kinds.values())}: "
               + ", ".join(f"{count} {k}" for k, count in kinds.most_common()))
    for label, a, b in steps:
        shift_pair = None
        if ("shift", a) in dumps and ("shift", b) in dumps:
            shift_pair = (dumps[("shift", a)], dumps[("shift", b)])
        out.extend(step_lines(label, dumps[("func", a)], dumps[("func", b)], args.limit, shift_pair))
    args.out.write_text("\n".join(out) + "\n")
    print("\n".join(out[len(headers) + 5:]))


if __name__ == "__main__":
    main()

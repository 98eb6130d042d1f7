#!/usr/bin/env python3
# Traffic at the fetch-op partition's pins in a bench run (make fop-traffic)

"""Build a bench with the pin probe, run it, and tabulate the probe's summary.

Reads: the RTL, the macro and cell models, model/stoat_model.sv and the
bench of the chosen level (the top: the file list of mk/sim.mk; the
partition: rtl/stoat_pkg.sv, the files of designs/amo_fop.json and its two
macro models), plus tb/probe/amo_fop_pin_probe.sv and its bind file.

Writes, under --out (default build/fop_traffic): BENCH/obj (the Verilator
build, remade when a source is newer), BENCH/build.log, BENCH/run.log and
BENCH.txt, the table also printed to stdout. BENCH is top or partition.
With --compare it runs both and writes compare.txt, side by side with the
ratio partition / top per figure. With --log FILE it only parses FILE.

The probe's summary runs from "PROBE begin" to "PROBE end"; a PROBE line
that does not parse, a missing record or a missing end stops the script.
Exit 1 also when a bench does not end with BENCH PASS.
"""

import argparse
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
VERILATOR_OPTIONS = ["--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                     "--timescale", "1ns/1ps"]
PROBE_FILES = ["tb/probe/amo_fop_pin_probe.sv", "tb/probe/amo_fop_pin_probe_bind.sv"]
BENCH_TOPS = {"top": "stoat_tb", "partition": "amo_fop_tb"}

# Keys of each summary record, in the order the probe prints them
RECORDS = {
    "begin": ["instance", "window"],
    "run": ["edges", "observed", "first", "last", "resets", "busy"],
    "lin": ["lane", "first", "last", "flits", "credits", "busy"],
    "kind": ["lane", "op", "data", "lock_ok", "rel_ok", "rel_err", "timeout", "barrier", "other"],
    "op_opcode": ["lane", "add", "and", "or", "xor", "smin", "smax", "umin", "umax", "swap", "cas128",
                  "barrive", "bpoll", "other"],
    "barrier_opcode": ["lane", "barrive", "bpoll", "other"],
    "rsp": ["lane", "flits", "credits", "unmatched", "pending", "delay_n", "delay_min", "delay_mean",
            "delay_max"],
    "lrel": ["lane", "releases"],
    "llcq": ["lane", "flits", "reads", "beats", "both", "credits"],
    "llcr": ["lane", "returns", "credits"],
    "trip": ["lane", "n", "min", "mean", "max", "unmatched", "reopened", "open"],
    "trip_hist": ["lane", "c1_2", "c3_5", "c6_10", "c11_20", "c21_40", "c41_up"],
    "window": ["index", "lane", "start", "cycles", "fetch", "swap", "cas", "data", "barrier", "pass", "other",
               "llc_rd", "llc_wb", "rsp"],
    "end": ["windows"],
}
LANE_RECORDS = [name for name, keys in RECORDS.items() if keys[0] == "lane"]
WINDOW_FIGURES = RECORDS["window"][4:]
KIND_NAMES = {"op": "DK_OP", "data": "DK_DATA", "lock_ok": "DK_LOCK_OK", "rel_ok": "DK_REL_OK",
              "rel_err": "DK_REL_ERR", "timeout": "DK_TIMEOUT", "barrier": "DK_BARRIER", "other": "other kinds"}
TRIP_BINS = {"c1_2": "1-2", "c3_5": "3-5", "c6_10": "6-10", "c11_20": "11-20", "c21_40": "21-40",
             "c41_up": ">40"}


class ProbeError(Exception):
    pass


# ----------------------------------------------------------------------
# Build and run

def source_files(bench):
    """Files in compile order, package first and the probe last."""
    if bench == "top":
        rtl = sorted(p for p in (ROOT / "rtl").glob("*.sv") if p.name != "stoat_pkg.sv")
        files = ["rtl/stoat_pkg.sv"] + [str(p.relative_to(ROOT)) for p in rtl]
        files += [str(p.relative_to(ROOT)) for p in sorted((ROOT / "model/macros").glob("*.sv"))]
        files += [str(p.relative_to(ROOT)) for p in sorted((ROOT / "model/cells").glob("*.sv"))]
        files += ["model/stoat_model.sv", "tb/stoat_llc_model.sv", "tb/stoat_tb.sv"]
    else:
        design = json.loads((ROOT / "designs/amo_fop.json").read_text())
        files = ["rtl/stoat_pkg.sv"] + [f for f in design["files"] if f != "rtl/stoat_pkg.sv"]
        files += ["model/macros/fakeregfile_64x64.sv", "model/macros/fakeram7_256x34.sv"]
        # stoat_icg.sv instantiates the kit's clock gate cell
        files += [str(p.relative_to(ROOT)) for p in sorted((ROOT / "model/cells").glob("*.sv"))]
        files += ["model/stoat_model.sv", "tb/amo_fop_tb.sv"]
    return files + PROBE_FILES


def build(bench, folder):
    top = BENCH_TOPS[bench]
    binary = folder / "obj" / f"V{top}"
    files = source_files(bench)
    newest = max((ROOT / f).stat().st_mtime for f in files)
    if binary.exists() and binary.stat().st_mtime > newest:
        print(f"{bench}: build up to date, {binary}", file=sys.stderr)
        return binary
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator"] + VERILATOR_OPTIONS + ["--top-module", top, "--Mdir", str(folder / "obj"),
                                                   "-o", f"V{top}"] + files
    print(f"{bench}: building with Verilator, log in {folder / 'build.log'}", file=sys.stderr)
    start = time.monotonic()
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not binary.exists():
        tail = (folder / "build.log").read_text().splitlines()[-30:]
        raise SystemExit(f"{bench}: Verilator build failed\n" + "\n".join(tail))
    print(f"{bench}: built in {time.monotonic() - start:.0f} s", file=sys.stderr)
    return binary


def run(bench, folder, binary, plusargs):
    start = time.monotonic()
    with open(folder / "run.log", "w") as log:
        result = subprocess.run([str(binary)] + plusargs, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    return (folder / "run.log").read_text(), seconds, result.returncode


def commit_text(files):
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                          text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--"] + files, cwd=ROOT, capture_output=True,
                             text=True).stdout.strip()
    return head + (" with uncommitted changes to its sources" if changed else "")


# ----------------------------------------------------------------------
# Parse

def parse_value(key, text, where):
    if key == "instance":
        return text
    if text == "-" and key in ("delay_mean", "mean"):
        return None
    try:
        return float(text) if key in ("delay_mean", "mean") else int(text)
    except ValueError:
        raise ProbeError(f"{where}: {key}={text} is not a number")


def parse(text, source):
    """The probe's summary as {record: {lane: {key: value}}}, plus windows."""
    summary = {"window": []}
    state = "before"
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith("PROBE"):
            continue
        where = f"{source}:{number}"
        fields = line.split()
        if fields[0] != "PROBE" or len(fields) < 2 or fields[1] not in RECORDS:
            raise ProbeError(f"{where}: unknown PROBE line: {line}")
        record = fields[1]
        pairs = [field.split("=", 1) for field in fields[2:]]
        keys = [pair[0] for pair in pairs]
        if any(len(pair) != 2 for pair in pairs) or keys != RECORDS[record]:
            raise ProbeError(f"{where}: PROBE {record} wants keys {' '.join(RECORDS[record])}: {line}")
        values = {key: parse_value(key, value, where) for key, value in pairs}
        if (record == "begin") != (state == "before") or state == "after":
            raise ProbeError(f"{where}: PROBE {record} out of place (one summary, begin to end): {line}")
        state = "after" if record == "end" else "inside"
        if record == "window":
            summary["window"].append(values)
        elif record in LANE_RECORDS:
            lanes = summary.setdefault(record, {})
            if values["lane"] in lanes or values["lane"] not in (0, 1):
                raise ProbeError(f"{where}: PROBE {record} lane {values['lane']} repeated or unknown")
            lanes[values["lane"]] = values
        else:
            summary[record] = values
    if state != "after":
        raise ProbeError(f"{source}: no complete PROBE summary (begin {'seen' if state == 'inside' else 'missing'},"
                         " end missing): the run stopped early or the probe was not bound")
    for record in LANE_RECORDS:
        if sorted(summary.get(record, {})) != [0, 1]:
            raise ProbeError(f"{source}: PROBE {record} missing for a lane")
    if len(summary["window"]) != 2 * summary["end"]["windows"]:
        raise ProbeError(f"{source}: {len(summary['window'])} window lines, the probe counted "
                         f"{summary['end']['windows']} windows of two lanes")
    return summary


def verdict_of(text):
    lines = [line for line in text.splitlines() if line and not line.startswith(("- ", "PROBE"))]
    return lines[-1] if lines else "(empty log)"


def banner_of(text):
    lines = text.splitlines()
    return lines[0] if lines else "(empty log)"


# ----------------------------------------------------------------------
# Figures: (section, figure, unit, lane or None, value)

def per_cycle(count, cycles):
    return count / cycles if cycles else None


def figures(summary):
    rows = []
    run_record = summary["run"]
    cycles = run_record["observed"]
    rows += [("Run", "cycles out of reset", "cycles", None, cycles),
             ("Run", "first cycle out of reset", "edge", None, run_record["first"]),
             ("Run", "last cycle", "edge", None, run_record["last"]),
             ("Run", "resets after the first", "count", None, run_record["resets"]),
             ("Run", "cycles with any valid at a port", "cycles", None, run_record["busy"]),
             ("Run", "share of cycles with any valid", "share", None, per_cycle(run_record["busy"], cycles))]
    for lane in (0, 1):
        lin = summary["lin"][lane]
        kind = summary["kind"][lane]
        opcode = summary["op_opcode"][lane]
        barrier = summary["barrier_opcode"][lane]
        rsp = summary["rsp"][lane]
        llcq = summary["llcq"][lane]
        llcr = summary["llcr"][lane]
        trip = summary["trip"][lane]
        hist = summary["trip_hist"][lane]
        section = "Lane input"
        rows += [(section, "first lin flit", "edge", lane, lin["first"]),
                 (section, "last lin flit", "edge", lane, lin["last"]),
                 (section, "lin flits", "flits", lane, lin["flits"]),
                 (section, "lin flits per cycle", "1/cycle", lane, per_cycle(lin["flits"], cycles)),
                 (section, "lin credits returned", "credits", lane, lin["credits"]),
                 (section, "cycles with a valid on the lane", "cycles", lane, lin["busy"]),
                 (section, "share of cycles with a valid", "share", lane, per_cycle(lin["busy"], cycles))]
        for key, name in KIND_NAMES.items():
            rows += [("Lin flits by kind", name, "flits", lane, kind[key]),
                     ("Lin flits by kind", name, "1/cycle", lane, per_cycle(kind[key], cycles))]
        fetch = sum(opcode[key] for key in ("add", "and", "or", "xor", "smin", "smax", "umin", "umax"))
        groups = [("fetch-ops ADD to UMAX", fetch), ("SWAP", opcode["swap"]), ("CAS128", opcode["cas128"]),
                  ("BARRIVE", opcode["barrive"]), ("BPOLL", opcode["bpoll"]), ("other opcodes", opcode["other"])]
        groups += [(key.upper(), opcode[key]) for key in ("add", "and", "or", "xor", "smin", "smax", "umin", "umax")]
        for name, count in groups:
            rows += [("DK_OP flits by opcode", name, "flits", lane, count),
                     ("DK_OP flits by opcode", name, "1/cycle", lane, per_cycle(count, cycles))]
        for key in ("barrive", "bpoll", "other"):
            name = key.upper() if key != "other" else "other opcodes"
            rows += [("DK_BARRIER flits by opcode", name, "flits", lane, barrier[key]),
                     ("DK_BARRIER flits by opcode", name, "1/cycle", lane, per_cycle(barrier[key], cycles))]
        section = "Responses and releases"
        rows += [(section, "rsp flits", "flits", lane, rsp["flits"]),
                 (section, "rsp flits per cycle", "1/cycle", lane, per_cycle(rsp["flits"], cycles)),
                 (section, "rsp credits in", "credits", lane, rsp["credits"]),
                 (section, "rsp credits with no flit to free", "credits", lane, rsp["unmatched"]),
                 (section, "rsp flits not freed at the end", "flits", lane, rsp["pending"]),
                 (section, "rsp flit to its credit, min", "cycles", lane, rsp["delay_min"] if rsp["delay_n"] else None),
                 (section, "rsp flit to its credit, mean", "cycles", lane, rsp["delay_mean"]),
                 (section, "rsp flit to its credit, max", "cycles", lane, rsp["delay_max"] if rsp["delay_n"] else None),
                 (section, "lrel releases", "releases", lane, summary["lrel"][lane]["releases"]),
                 (section, "lrel releases per cycle", "1/cycle", lane,
                  per_cycle(summary["lrel"][lane]["releases"], cycles))]
        section = "LLC commands and returns"
        rows += [(section, "llcq flits", "flits", lane, llcq["flits"]),
                 (section, "llcq reads", "reads", lane, llcq["reads"]),
                 (section, "llcq reads per cycle", "1/cycle", lane, per_cycle(llcq["reads"], cycles)),
                 (section, "llcq write-back beats", "beats", lane, llcq["beats"]),
                 (section, "llcq flits with read and beat", "flits", lane, llcq["both"]),
                 (section, "llcq credits in", "credits", lane, llcq["credits"]),
                 (section, "llcr returns", "returns", lane, llcr["returns"]),
                 (section, "llcr credits out", "credits", lane, llcr["credits"])]
        section = "LLC round trip, read to return of its tag"
        rows += [(section, "round trips", "count", lane, trip["n"]),
                 (section, "min", "cycles", lane, trip["min"] if trip["n"] else None),
                 (section, "mean", "cycles", lane, trip["mean"]),
                 (section, "max", "cycles", lane, trip["max"] if trip["n"] else None),
                 (section, "returns with no open read", "count", lane, trip["unmatched"]),
                 (section, "reads of a tag still open", "count", lane, trip["reopened"]),
                 (section, "reads open at the end", "count", lane, trip["open"])]
        for key, name in TRIP_BINS.items():
            rows += [(section, f"{name} cycles", "count", lane, hist[key]),
                     (section, f"{name} cycles", "share", lane, per_cycle(hist[key], trip["n"]))]
    return rows


# ----------------------------------------------------------------------
# Tables

def text_of(value, unit):
    if value is None:
        return "-"
    if isinstance(value, float) or unit in ("1/cycle", "share"):
        return f"{value:.4f}"
    return str(value)


def rst_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return out + [rule, ""]


def sections_of(rows):
    order = []
    for row in rows:
        if row[0] not in order:
            order.append(row[0])
    return order


def single_table(rows):
    out = []
    for section in sections_of(rows):
        chosen = [row for row in rows if row[0] == section]
        out += [section, "-" * len(section), ""]
        if chosen[0][3] is None:
            out += rst_table(["Figure", "Unit", "Value"],
                             [[name, unit, text_of(value, unit)] for _, name, unit, _, value in chosen])
            continue
        lines = []
        for _, name, unit, lane, value in chosen:
            if lane == 0:
                other = next(row[4] for row in chosen if row[1:3] == (name, unit) and row[3] == 1)
                lines.append([name, unit, text_of(value, unit), text_of(other, unit)])
        out += rst_table(["Figure", "Unit", "Lane 0", "Lane 1"], lines)
    return out


def window_tables(summary):
    out = []
    for lane in (0, 1):
        title = f"Lane {lane} per window of {summary['begin']['window']} cycles, per cycle"
        out += [title, "-" * len(title), ""]
        lines = []
        for window in summary["window"]:
            if window["lane"] != lane:
                continue
            cycles = window["cycles"]
            lines.append([window["index"], window["start"], cycles] +
                         [f"{window[key] / cycles:.3f}" for key in WINDOW_FIGURES])
        out += rst_table(["Window", "Start edge", "Cycles"] + WINDOW_FIGURES, lines)
    return out


def header(bench, measured):
    title = f"Pin traffic of amo_fop in the {bench} bench"
    if measured["seconds"] is None:
        wall = "not run here (--log)"
    else:
        wall = f"{measured['seconds']:.2f} s"
    lines = [title, "=" * len(title), "",
             f"- command: {measured['command']}",
             f"- commit: {measured['commit']}",
             f"- probe: {measured['summary']['begin']['instance']}",
             f"- bench banner: {measured['banner']}",
             f"- bench verdict: {measured['verdict']} (exit {measured['exit']})",
             f"- run wall time: {wall}",
             "- cycles are rising clk edges counted by the probe from time zero; rates are per cycle out of reset"]
    if measured.get("warning"):
        lines.append(f"- WARNING: {measured['warning']}")
    return lines + [""]


def compare_table(top, partition):
    top_rows = figures(top["summary"])
    part_rows = {row[:4]: row[4] for row in figures(partition["summary"])}
    out = ["Pin traffic of amo_fop, top bench against partition bench", "=" * 58, "",
           f"- top: {top['command']} ({top['commit']}), {top['verdict']}",
           f"- partition: {partition['command']} ({partition['commit']}), {partition['verdict']}",
           "- ratio: partition / top"]
    out += [f"- WARNING, {name}: {result['warning']}" for name, result in (("top", top), ("partition", partition))
            if result.get("warning")] + [""]
    for section in sections_of(top_rows):
        out += [section, "-" * len(section), ""]
        lines = []
        for row in top_rows:
            if row[0] != section:
                continue
            value = part_rows.get(row[:4])
            ratio = "-"
            if isinstance(value, (int, float)) and isinstance(row[4], (int, float)) and row[4] != 0:
                ratio = f"{value / row[4]:.3f}"
            lines.append([row[1], row[2], "-" if row[3] is None else row[3], text_of(row[4], row[2]),
                          text_of(value, row[2]), ratio])
        out += rst_table(["Figure", "Unit", "Lane", "Top", "Partition", "Ratio"], lines)
    return out


# ----------------------------------------------------------------------

def measure(bench, args):
    folder = Path(args.out) / bench
    folder.mkdir(parents=True, exist_ok=True)
    binary = build(bench, folder)
    text, seconds, code = run(bench, folder, binary, args.plusargs.split())
    command = f"{binary.relative_to(ROOT) if binary.is_relative_to(ROOT) else binary} {args.plusargs}"
    measured = {"summary": parse(text, str(folder / "run.log")), "seconds": seconds, "exit": code,
                "verdict": verdict_of(text), "banner": banner_of(text), "command": command,
                "commit": commit_text(source_files(bench)), "warning": None}
    # A bench that ignores +test runs its default traffic, which is no measure of the named run
    tests = [arg.split("=", 1)[1] for arg in args.plusargs.split() if arg.startswith("+test=")]
    bench_lines = [line for line in text.splitlines() if not line.startswith("PROBE")]
    for test in tests:
        if not any(test in line for line in bench_lines):
            measured["warning"] = f"the bench's log never names run '{test}': it may have ignored +test"
            print(f"fop_traffic: {bench}: {measured['warning']}", file=sys.stderr)
    return measured


def write(path, lines):
    text = "\n".join(lines) + "\n"
    Path(path).write_text(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bench", choices=sorted(BENCH_TOPS), default="top")
    parser.add_argument("--compare", action="store_true", help="run both benches, side by side")
    parser.add_argument("--plusargs", default="+test=workload +period_ns=1.0718")
    parser.add_argument("--out", default=str(ROOT / "build/fop_traffic"))
    parser.add_argument("--log", help="parse this run log only; build and run nothing")
    args = parser.parse_args()
    # Absolute, so the benches can run in their own folders; build/ stays a link
    args.out = os.path.abspath(args.out)

    try:
        if args.log:
            text = Path(args.log).read_text()
            measured = {"summary": parse(text, args.log), "seconds": None, "exit": "-",
                        "verdict": verdict_of(text), "banner": banner_of(text), "command": f"(log {args.log})",
                        "commit": "unknown"}
            sys.stdout.write("\n".join(header(args.bench, measured) + single_table(figures(measured["summary"])) +
                                       window_tables(measured["summary"])) + "\n")
            return 0
        benches = ["top", "partition"] if args.compare else [args.bench]
        results = {}
        for bench in benches:
            results[bench] = measure(bench, args)
            summary = results[bench]["summary"]
            write(Path(args.out) / f"{bench}.txt",
                  header(bench, results[bench]) + single_table(figures(summary)) + window_tables(summary))
        if args.compare:
            write(Path(args.out) / "compare.txt", compare_table(results["top"], results["partition"]))
    except ProbeError as error:
        print(f"fop_traffic: {error}", file=sys.stderr)
        return 1
    failed = [bench for bench, result in results.items() if result["verdict"] != "BENCH PASS"]
    for bench in failed:
        print(f"fop_traffic: the {bench} bench ended '{results[bench]['verdict']}', not BENCH PASS", file=sys.stderr)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

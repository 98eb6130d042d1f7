#!/usr/bin/env python3
# Handoff: manifest of one revision, with each file's run and commit

"""Write the manifest of one revision's handoff folder and check its provenance.

Reads OUT/files.csv (from scripts/handoff_collect.py), the copies in OUT,
and runs/handoff/sources.csv, which names the run and commit of each kind of
file for each level. Writes OUT/manifest.csv: file, bytes, sha256, commit,
run, record and status, one row for every file that the handoff needs.

It checks, and a row's status says which failed:
- every file is present;
- every file's level and kind has a row in the sources table, with a commit;
- each sign-off report.json is the one that its record names (the sha256
  in the sources table), and its log comes from the same run (verdict, each
  check's status and time, and the figures);
- every other file of a sign-off run passes only with its report.json, and
  none is newer than it;
- each copied file that a sign-off run of this revision read as an input
  equals that input (the sha256 in the run's report.json).

Exits 1 when a check fails and 2 when an input cannot be read.
"""

import argparse
import csv
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

FIELDS = ["file", "bytes", "sha256", "commit", "run", "record", "status"]
# A log line of one check: status, name, text, and the seconds since the run started
CHECK_LINE = re.compile(r"^(PASS|FAIL|ERROR|OPEN|N/A)\s+(\S+)\s+(.*?)(?:, (\d+) s)?$")
VERDICT_LINE = re.compile(r"^SIGNOFF (\S+) ([^\s:]+)")


def stop(message):
    """Stop with exit 2 when an input cannot be read."""
    print(f"handoff_manifest: {message}", file=sys.stderr)
    sys.exit(2)


def read_csv(path):
    """Return the rows of a CSV file whose comment lines start with '#'."""
    try:
        with open(path, newline="") as handle:
            return list(csv.DictReader(line for line in handle if not line.startswith("#")))
    except OSError as error:
        stop(f"cannot read {path}: {error}")


def sha256_of(path):
    """Return the sha256 of a file, read in blocks."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def log_matches_report(log_path, report):
    """Return None when the log and report.json come from one run, else why not."""
    text = log_path.read_text(errors="replace").splitlines()
    checks = report.get("checks", {})
    seen = 0
    for line in text:
        match = CHECK_LINE.match(line)
        if match is None or match.group(2) not in checks:
            continue
        status, name, _, seconds = match.groups()
        entry = checks[name]
        if status.lower() != entry.get("status", "").lower():
            return f"check {name} is {status} in the log and {entry.get('status')} in report.json"
        if seconds is not None and abs(int(seconds) - float(entry.get("seconds", -1e9))) > 1:
            return f"check {name} ended at {seconds} s in the log and {entry.get('seconds')} s in report.json"
        seen += 1
    if seen != len(checks):
        return f"the log lists {seen} of the {len(checks)} checks in report.json"
    verdicts = [VERDICT_LINE.match(line) for line in text if line.startswith("SIGNOFF ")]
    if len(verdicts) != 1 or verdicts[0] is None:
        return "the log has no single verdict line"
    if (verdicts[0].group(1), verdicts[0].group(2)) != (report.get("verdict"), report.get("name")):
        return f"the log's verdict {verdicts[0].group(1)} {verdicts[0].group(2)} differs from report.json"
    figures = [line for line in text if line.startswith("figures: ")]
    if len(figures) != 1:
        return "the log has no single figures line"
    for pair in figures[0][len("figures: "):].split():
        key, _, value = pair.partition("=")
        recorded = report.get("figures", {}).get(key)
        if recorded is None or f"{float(recorded):.5g}" != f"{float(value):.5g}":
            return f"figure {key} is {value} in the log and {recorded} in report.json"
    return None


def describe_commit(root):
    """Return the commit of the project's tree, marked -dirty when it has changed or new files.

    The manifests and summaries that make handoff writes into runs/handoff do not count.
    """
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    status = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--", ".",
                             ":!runs/handoff/manifest_*.csv", ":!runs/handoff/timing_*.txt"],
                            capture_output=True, text=True)
    dirty = status.returncode != 0 or status.stdout.strip() != ""
    return head.stdout.strip() + ("-dirty" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("revision")
    parser.add_argument("--root", type=Path, default=Path("."), help="the project's root")
    parser.add_argument("--sources", type=Path, default=Path("runs/handoff/sources.csv"))
    parser.add_argument("--out", type=Path, required=True, help="the revision's handoff folder")
    args = parser.parse_args()

    files = read_csv(args.out / "files.csv")
    sources = {(row["revision"], row["level"], row["kind"]): row for row in read_csv(args.sources)}
    problems = {row["file"]: [] for row in files}
    manifest = {}

    # Size, hash and provenance of every file
    for row in files:
        entry = {"file": row["file"], "bytes": "", "sha256": "", "commit": "", "run": "", "record": ""}
        source = sources.get((args.revision, row["level"], row["kind"]))
        if source is None:
            problems[row["file"]].append(f"no {row['kind']} row for {row['level']} in {args.sources}")
        else:
            entry.update(commit=source["commit"], run=source["run"], record=source["record"])
            if not re.fullmatch(r"[0-9a-f]{7,40}", source["commit"]):
                problems[row["file"]].append(f"commit {source['commit']}")
        if row["status"] != "copied":
            problems[row["file"]].append(f"missing, made by {row['target']}")
        else:
            path = args.out / row["file"]
            entry.update(bytes=str(path.stat().st_size), sha256=sha256_of(path))
        manifest[row["file"]] = entry

    # Sign-off reports: the recorded run, and its log from the same run
    reports = {}
    for row in files:
        if not row["file"].endswith(".report.json") or row["status"] != "copied":
            continue
        source = sources.get((args.revision, row["level"], "signoff"))
        pinned = source["report_sha256"] if source else ""
        if manifest[row["file"]]["sha256"] != pinned:
            problems[row["file"]].append(f"not the recorded run (sources table: {pinned or 'no row'})")
        try:
            report = json.loads((args.out / row["file"]).read_text())
        except (OSError, ValueError) as error:
            stop(f"cannot read {row['file']}: {error}")
        reports[row["file"]] = report
        log = row["file"].replace(".report.json", ".log")
        if log in manifest and manifest[log]["sha256"]:
            why = log_matches_report(args.out / log, report)
            if why is not None:
                problems[log].append(f"not the run of {row['file']}: {why}")

    # The other files of a sign-off run hang on its report.json: the report
    # must pass, and no file may be newer than it, since a run empties its
    # folder first and writes report.json last
    report_of = {row["level"]: row["file"] for row in files if row["file"].endswith(".report.json")}
    for row in files:
        report_file = report_of.get(row["level"])
        if row["kind"] != "signoff" or row["file"] == report_file or row["status"] != "copied":
            continue
        if report_file is None or problems[report_file] or report_file not in reports:
            problems[row["file"]].append(f"cannot be tied to the recorded run, since {report_file} fails")
        elif not row["file"].endswith(".log") and \
                (args.out / row["file"]).stat().st_mtime > (args.out / report_file).stat().st_mtime + 1:
            problems[row["file"]].append(f"written after {report_file}, so by a later run")

    # Copies of a sign-off run's inputs must equal what the run read
    by_source = {row["source"]: row["file"] for row in files if row["status"] == "copied"}
    for report_file, report in reports.items():
        for source, digest in report.get("inputs", {}).items():
            copied = by_source.get(source)
            if copied is not None and manifest[copied]["sha256"] != digest:
                problems[copied].append(f"differs from the input that {report_file} read")

    failed = 0
    for row in files:
        entry = manifest[row["file"]]
        if problems[row["file"]]:
            entry["status"] = "FAIL: " + "; ".join(problems[row["file"]])
            failed += 1
        else:
            judged = [name for name, report in reports.items()
                      if not problems[name] and entry["sha256"] in report.get("inputs", {}).values()]
            entry["status"] = "ok" + (f", read by {', '.join(judged)}" if judged else "")

    with open(args.out / "manifest.csv", "w", newline="") as handle:
        handle.write(f"# Handoff manifest of revision {args.revision}, generated by scripts/handoff_manifest.py "
                     f"(make handoff) from {args.out}/files.csv and {args.sources}; do not edit.\n")
        handle.write(f"# Tree at {describe_commit(args.root)}. bytes and sha256 of each copy; commit, run and record "
                     f"from the sources table; status says which check failed.\n")
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(manifest[row["file"]] for row in files)
    for row in files:
        if problems[row["file"]]:
            print(f"handoff_manifest: {args.revision}: {row['file']}: {manifest[row['file']]['status']}")
    print(f"handoff_manifest: {args.revision}: {len(files) - failed} of {len(files)} files pass, "
          f"{failed} fail; manifest in {args.out}/manifest.csv")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

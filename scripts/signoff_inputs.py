#!/usr/bin/env python3
"""Compare the inputs that whole sign-off runs judged with the files in place.

Reads: build/signoff/NAME/report.json for each NAME given (its "inputs" map
of path to sha256, paths relative to the project's root), and each of those
files in the working tree or build folder.
Writes: one line per run to stdout (inputs, same, changed, missing) and one
line per changed or missing file; with --out, the same lines to a file.

Exit 0 only if every input of every run is in place with the same sha256.
Runs made from other checkouts then judged the files of this one.
"""

import argparse
import hashlib
import json
import pathlib
import sys


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def compare_run(report_path, root):
    report = json.loads(report_path.read_text())
    inputs = report.get("inputs")
    if not inputs:
        return [f"{report_path}: no inputs listed"], 0, 0, 0
    lines, same, changed, missing = [], 0, 0, 0
    for name, recorded in sorted(inputs.items()):
        path = root / name
        if not path.is_file():
            missing += 1
            lines.append(f"  missing {name}")
        elif sha256_of(path) != recorded:
            changed += 1
            lines.append(f"  changed {name}")
        else:
            same += 1
    return lines, same, changed, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("names", nargs="+", help="sign-off configuration names, such as amo_bank")
    parser.add_argument("--signoff-dir", default="build/signoff", help="folder of the runs' output folders")
    parser.add_argument("--root", default=".", help="project root that the input paths count from")
    parser.add_argument("--out", help="also write the lines here")
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    output, failed = [], False
    for name in args.names:
        report_path = pathlib.Path(args.signoff_dir) / name / "report.json"
        if not report_path.is_file():
            output.append(f"{name}: FAIL, no {report_path}")
            failed = True
            continue
        lines, same, changed, missing = compare_run(report_path, root)
        total = same + changed + missing
        verdict = "same" if total and not changed and not missing else "FAIL"
        failed = failed or verdict != "same"
        output.append(f"{name}: {verdict}, {total} inputs, {same} same, {changed} changed, {missing} missing")
        output.extend(lines)
    text = "\n".join(output) + "\n"
    sys.stdout.write(text)
    if args.out:
        pathlib.Path(args.out).write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

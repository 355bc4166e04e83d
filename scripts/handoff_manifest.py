#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def commit_line():
    head = git("rev-parse", "HEAD").strip()
    changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]
    if not changed:
        return f"commit {head}, clean tree"
    shown = ", ".join(changed[:8]) + (f" and {len(changed) - 8} more" if len(changed) > 8 else "")
    return f"commit {head}, dirty tree: {shown}"


# The latest whole sign-off run, and whether it judged the GDS handed off.
def signoff_lines(folder, gds_sum):
    report = os.path.join(folder, "report.json")
    if not os.path.isfile(report):
        return [f"sign-off: none, {report} is not present"]
    with open(report) as handle:
        summary = json.load(handle)
    written = datetime.datetime.fromtimestamp(os.path.getmtime(report), datetime.timezone.utc)
    lines = [f"sign-off: SIGNOFF {summary['verdict']} {summary['name']}, {report} of {written:%Y-%m-%d %H:%M} UTC"
             + (", a release run" if summary.get("release") else "")]
    judged = {os.path.basename(path): value for path, value in summary.get("inputs", {}).items()}
    gds = [name for name in judged if name.endswith(".gds")]
    if not gds:
        lines.append("sign-off read no GDS")
    elif judged[gds[0]] == gds_sum:
        lines.append(f"sign-off judged this GDS ({gds[0]}, sha256 {gds_sum[:12]})")
    else:
        lines.append(f"sign-off judged another GDS than this one (sha256 {judged[gds[0]][:12]} against {gds_sum[:12]})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of the hand-off folder.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--signoff", required=True, help="folder of the latest whole sign-off run")
    parser.add_argument("--checks", nargs="+", default=[], help="reports of the SDC checks")
    parser.add_argument("--out", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        print("HANDOFF ERROR: missing " + " ".join(missing))
        return 1

    # Files of earlier runs would pass for views, so only the listed ones stay.
    keep = {os.path.realpath(path) for path in args.files} | {os.path.realpath(args.out)}
    for name in sorted(os.listdir(args.folder)):
        path = os.path.join(args.folder, name)
        if os.path.isfile(path) and os.path.realpath(path) not in keep:
            os.remove(path)
            print(f"HANDOFF removed {path}, which is no view of this run")

    sums = {path: sha256(path) for path in args.files}
    by_name = {os.path.basename(path): value for path, value in sums.items()}
    gds_sum = next((value for name, value in by_name.items() if name.endswith(".gds")), "")

    lines = ["Hand-off views of trsm_tile, written by scripts/handoff_manifest.py", "", commit_line()]
    lines += signoff_lines(args.signoff, gds_sum)
    for name in sorted(by_name):
        if name.endswith("_SS.spef"):
            other = name.replace("_SS.spef", "_FF.spef")
            if other in by_name:
                same = by_name[name] == by_name[other]
                lines.append(f"{name} and {other} are " + ("the same extraction, since ASAP7 has one set of extraction rules"
                                                           if same else "different extractions"))
    for check in args.checks:
        with open(check) as handle:
            verdict = handle.read().strip().splitlines()[-1]
        lines.append(f"{os.path.basename(check)}: {verdict}")
        if not verdict.startswith("PORTS AGREE"):
            print(f"HANDOFF ERROR: {check} does not agree")
            return 1

    lines += ["", f"{'file':32} {'bytes':>10}  sha256"]
    for path in args.files:
        lines.append(f"{os.path.basename(path):32} {os.path.getsize(path):>10}  {sums[path]}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

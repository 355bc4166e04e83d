#!/usr/bin/env python3
import argparse
import math
import re
import sys


# Port to setup and hold slack and the credit in each, INF as math.inf.
def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}:{number}: expected five fields: {line.strip()}")
            try:
                values = tuple(math.inf if field == "INF" else float(field) for field in fields[1:])
            except ValueError:
                raise ValueError(f"{path}:{number}: not a number: {line.strip()}") from None
            if fields[0] in slacks:
                raise ValueError(f"{path}:{number}: port {fields[0]} twice")
            slacks[fields[0]] = values
    if not slacks:
        raise ValueError(f"{path}: no ports")
    return slacks


def group(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


def show(value):
    return "INF" if value == math.inf else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Compares port slacks under the project's SDC and a hand-off SDC.")
    parser.add_argument("project", help="port slacks under the project's SDC")
    parser.add_argument("handoff", help="port slacks under the hand-off SDC")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--out", required=True, help="report")
    args = parser.parse_args()

    try:
        project = read_slacks(args.project)
        handoff = read_slacks(args.handoff)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1

    faults = []
    for port in sorted(set(project) ^ set(handoff)):
        faults.append(f"{port} is timed under only one of the two SDC files")

    # The project's budgets count from a register, whose clock path can share
    # the tree with the port's own register. The timer credits that common
    # part, which a plain delay cannot, so the slacks compare without it.
    groups = {}
    for port in sorted(set(project) & set(handoff)):
        row = groups.setdefault(group(port), {"ports": 0, "worst": [math.inf] * 4, "credit": [0.0, 0.0], "gap": 0.0})
        row["ports"] += 1
        for check, name in ((0, "setup"), (1, "hold")):
            slack, credit = project[port][check], project[port][check + 2]
            other, other_credit = handoff[port][check], handoff[port][check + 2]
            row["worst"][check] = min(row["worst"][check], slack)
            row["worst"][check + 2] = min(row["worst"][check + 2], other)
            row["credit"][check] = max(row["credit"][check], credit)
            if (slack == math.inf) != (other == math.inf):
                faults.append(f"{port} {name}: {show(slack)} under the project's SDC, {show(other)} under the hand-off SDC")
                continue
            if slack == math.inf:
                continue
            gap = (other - other_credit) - (slack - credit)
            row["gap"] = max(row["gap"], abs(gap))
            if abs(gap) > args.tolerance:
                faults.append(f"{port} {name}: {slack:.1f} less a credit of {credit:.1f} under the project's SDC, "
                              f"{other:.1f} under the hand-off SDC, {gap:+.1f} ps apart")

    lines = [f"# {args.project} against {args.handoff}, worst slacks in ps",
             f"{'ports':16} {'count':>5} {'setup':>8} {'handoff':>8} {'credit':>7} {'hold':>8} {'handoff':>8} {'credit':>7} {'gap':>5}"]
    for name, row in groups.items():
        worst, credit = row["worst"], row["credit"]
        lines.append(f"{name:16} {row['ports']:5} {show(worst[0]):>8} {show(worst[2]):>8} {credit[0]:7.1f} "
                     f"{show(worst[1]):>8} {show(worst[3]):>8} {credit[1]:7.1f} {row['gap']:5.1f}")
    lines += faults
    if faults:
        lines.append(f"PORTS DISAGREE: {len(faults)} faults over {len(project)} ports, tolerance {args.tolerance} ps")
    else:
        lines.append(f"PORTS AGREE: {len(project)} ports within {args.tolerance} ps once the credit is taken off")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-min(len(lines), 12):]) if faults else lines[-1])
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

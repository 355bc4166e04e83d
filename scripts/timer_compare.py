#!/usr/bin/env python3
"""The flow's timer against sign-off's on the worst endpoints of a layout.

select: the N worst setup endpoints at SS and hold endpoints at FF from
        sign-off's timing tables (func mode).
report: sign-off's slack against two sessions of the flow's timer
        (scripts/timer_compare.tcl): the flow's own reading (both corners,
        the flow's SPEF), and one corner with sign-off's SPEF. The first
        less the second is the extraction's part of the gap, the second less
        sign-off the timer's part (libraries, derates, clock credit).
"""
import argparse
import os
import statistics
import sys
import time

CORNER_OF = {"setup": "SS", "hold": "FF"}
SIDE_OF = {"setup": "max", "hold": "min"}


class CompareError(Exception):
    pass


def signoff_table(timing, corner, side):
    path = os.path.join(timing, "func", corner, "sta.tsv")
    if not os.path.exists(path):
        raise CompareError(f"no timing table {path}: run the sign-off first")
    worst = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                raise CompareError(f"unparsed slack row in {path}: {line.strip()}")
            if fields[1] != side:
                continue
            value = float(fields[4]) * 1000.0
            if fields[5] not in worst or value < worst[fields[5]][0]:
                worst[fields[5]] = (value, fields[6])
    if not worst:
        raise CompareError(f"{path} holds no {side} slack")
    return worst


def select(args):
    rows = []
    for check in ("setup", "hold"):
        table = signoff_table(args.timing, CORNER_OF[check], SIDE_OF[check])
        for endpoint, (slack, start) in sorted(table.items(), key=lambda item: item[1][0])[:args.count]:
            rows.append(f"{check}\t{endpoint}\t{slack:.2f}\t{start}")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"TIMER COMPARE {len(rows)} endpoints selected from {args.timing}")


def read_session(path):
    if not os.path.exists(path):
        raise CompareError(f"no session output {path}")
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CompareError(f"unparsed row in {path}: {line.strip()}")
            check, endpoint, slack, start, launch, capture = fields
            number = lambda text: float(text) if text else None
            found[(check, endpoint)] = (float(slack), start, number(launch), number(capture))
    return found


def path_class(check, endpoint, start):
    if endpoint.endswith("/ENA"):
        return "gate enable"
    if "/" not in endpoint or "/" not in start:
        return "port"
    if check == "hold" and endpoint.endswith("/SI"):
        return "scan"
    if endpoint.startswith("u_lane["):
        return "lane"
    if endpoint.startswith(("u_rhs_bank.", "u_factor_bank.")):
        return "bank"
    return "other"


def spread(values):
    if not values:
        return "-"
    return f"{statistics.mean(values):+6.1f} {min(values):+6.1f} {max(values):+6.1f}"


def report(args):
    ends = []
    with open(args.ends) as handle:
        for line in handle:
            check, endpoint, slack, start = line.rstrip("\n").split("\t")
            ends.append((check, endpoint, float(slack), start))
    flow = read_session(args.flow)
    own = {"setup": read_session(args.signoff_ss), "hold": read_session(args.signoff_ff)}
    rows = []
    for check, endpoint, signoff, start in ends:
        key = (check, endpoint)
        if key not in flow or key not in own[check]:
            raise CompareError(f"{check} endpoint {endpoint} missing from a session")
        f_slack, f_start, f_launch, f_capture = flow[key]
        x_slack, x_start, x_launch, x_capture = own[check][key]
        d_launch = f_launch - x_launch if f_launch is not None and x_launch is not None else None
        d_capture = f_capture - x_capture if f_capture is not None and x_capture is not None else None
        rows.append({"check": check, "endpoint": endpoint, "start": start, "class": path_class(check, endpoint, start),
                     "signoff": signoff, "flow": f_slack, "own": x_slack, "gap": f_slack - signoff,
                     "extraction": f_slack - x_slack, "timer": x_slack - signoff,
                     "launch": d_launch, "capture": d_capture, "same_start": f_start == start})

    lines = ["Flow timer against sign-off timer, func mode", "",
             f"Sign-off tables  {args.timing}", f"Flow session     {args.flow}",
             f"Written          {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}", "",
             "gap        flow's slack (both corners, flow SPEF) less sign-off's",
             "extraction flow's slack less the flow timer's on sign-off's SPEF, one corner",
             "timer      the flow timer's on sign-off's SPEF less sign-off's",
             "launch, capture  the flow's clock arrival less the flow timer's on sign-off's SPEF, at the",
             "                 startpoint and the endpoint (late for setup, early for hold)",
             "Each column gives mean, least and most, in ps.", ""]
    for check in ("setup", "hold"):
        chosen = [row for row in rows if row["check"] == check]
        lines.append(f"{check} at {CORNER_OF[check]}, {len(chosen)} worst endpoints by sign-off "
                     f"({min(r['signoff'] for r in chosen):.1f} to {max(r['signoff'] for r in chosen):.1f} ps)")
        lines.append(f"{'class':<12}{'ends':>5}  {'gap':^20}  {'extraction':^20}  {'timer':^20}  {'launch':^20}  {'capture':^20}")
        classes = sorted({row["class"] for row in chosen})
        for name in classes + ["all"]:
            group = [row for row in chosen if name in ("all", row["class"])]
            lines.append(f"{name:<12}{len(group):>5}  {spread([r['gap'] for r in group]):^20}  "
                         f"{spread([r['extraction'] for r in group]):^20}  {spread([r['timer'] for r in group]):^20}  "
                         f"{spread([r['launch'] for r in group if r['launch'] is not None]):^20}  "
                         f"{spread([r['capture'] for r in group if r['capture'] is not None]):^20}")
        lines.append("")
        lines.append(f"Largest gaps ({check}):")
        lines.append(f"{'sign-off':>9}{'flow':>9}{'extr.':>8}{'timer':>8}  class        endpoint <- startpoint")
        for row in sorted(chosen, key=lambda r: -abs(r["gap"]))[:args.rows]:
            lines.append(f"{row['signoff']:>9.1f}{row['flow']:>9.1f}{row['extraction']:>+8.1f}{row['timer']:>+8.1f}  "
                         f"{row['class']:<12} {row['endpoint']} <- {row['start']}")
        lines.append("")
    differ = sum(not row["same_start"] for row in rows)
    lines.append(f"{differ} of {len(rows)} endpoints have another worst startpoint in the flow's session.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.splitext(args.out)[0] + ".tsv", "w") as handle:
        keys = ["check", "class", "endpoint", "start", "signoff", "flow", "own", "gap", "extraction", "timer", "launch", "capture"]
        handle.write("\t".join(keys) + "\n")
        for row in rows:
            handle.write("\t".join("" if row[k] is None else (f"{row[k]:.2f}" if isinstance(row[k], float) else str(row[k]))
                                   for k in keys) + "\n")
    print("\n".join(lines))
    print("TIMER COMPARE DONE")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    one = sub.add_parser("select")
    one.add_argument("--timing", required=True)
    one.add_argument("--count", type=int, default=200)
    one.add_argument("--out", required=True)
    two = sub.add_parser("report")
    two.add_argument("--timing", required=True)
    two.add_argument("--ends", required=True)
    two.add_argument("--flow", required=True)
    two.add_argument("--signoff-ss", required=True)
    two.add_argument("--signoff-ff", required=True)
    two.add_argument("--rows", type=int, default=15)
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        select(args) if args.step == "select" else report(args)
    except CompareError as error:
        print(f"ERROR {error}")
        print("TIMER COMPARE FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import os
import re
import shlex

from gate_sim import ROOT, MACRO_MODELS, CheckError, cell_models, netlist_cells, run, simulation_netlist, verdict
from spares import listing, load_netlist_spares

BENCH = "scripts/scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
CHAINS = 16
MARGIN = 200                           # cycles shifted beyond the longest chain


def shift_period_ns(sdc):
    with open(sdc) as handle:
        match = re.search(r"^create_clock .*-period (\S+)", handle.read(), re.M)
    if not match:
        raise CheckError(f"no clock period in {sdc}")
    return float(match.group(1)) / 1000.0


def report_lengths(log):
    with open(log) as handle:
        match = re.search(r"^SCAN chain lengths: ([\d ]+)$", handle.read(), re.M)
    if not match:
        raise CheckError(f"no chain lengths in {log}")
    return [int(value) for value in match.group(1).split()]


def report_latches(log):
    with open(log) as handle:
        match = re.search(r"^SCAN branch crossings \d+, lockup latches (\d+)$", handle.read(), re.M)
    if not match:
        raise CheckError(f"no lockup latch count in {log}")
    return int(match.group(1))


def chain_flops(netlist):
    # Each chain is followed back from scan_out[n] through the flops' SI pins,
    # any lockup latches and any buffers or inverters, counting the
    # inversions. The scan flops have QN only, so every flop inverts. Spare
    # flops and latches are on no chain and are counted apart.
    cells = netlist_cells(netlist)
    spares = load_netlist_spares(cells, netlist)
    with open(netlist) as handle:
        assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", handle.read(), re.M))
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("QN", "Q", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (name, master, pins)
    flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}
    spare_flops = sorted(name for name in flops if spares.is_spare(name))
    functional = flops - set(spare_flops)

    chains = []
    latches = []
    for chain in range(CHAINS):
        net = f"scan_out[{chain}]"
        members, inversions = [], 0
        while net != f"scan_in[{chain}]":
            if len(members) > len(flops):
                raise CheckError(f"chain {chain} does not end at scan_in[{chain}]")
            if net in assigns:
                net = assigns[net]
                continue
            if net not in drivers:
                raise CheckError(f"chain {chain} stops at net {net}, which no flop, buffer or inverter drives")
            name, master, pins = drivers[net]
            if master.startswith("SDFH"):
                members.append(name)
                inversions += 1
                net = pins["SI"]
            elif re.match(r"(BUF|HB)", master):
                net = pins["A"]
            elif master.startswith("DLL"):
                latches.append(name)
                net = pins["D"]
            elif master.startswith(("INV", "CKINV")):
                inversions += 1
                net = pins["A"]
            else:
                raise CheckError(f"chain {chain} passes through {name} ({master})")
        chains.append((members[::-1], inversions % 2 == 1))

    stitched = [name for members, _ in chains for name in members]
    if len(set(stitched)) != len(stitched):
        raise CheckError("a flop sits on two chains")
    off_chain = sorted(functional - set(stitched))
    lockups = sorted(name for name, (master, _) in cells.items()
                     if master.startswith("DLL") and not spares.is_spare(name))
    return {"chains": chains, "functional": len(functional), "spare_flops": spare_flops, "off_chain": off_chain,
            "lockups": lockups, "chain_latches": latches, "spare_latches": spares.of_kind("latch"),
            "named_spares": spares.reasons}


def trace_chains(netlist):
    found = chain_flops(netlist)
    if found["off_chain"]:
        raise CheckError(f"{len(found['off_chain'])} functional scan flops are on no chain: "
                         f"{listing(found['off_chain'], 10)}")
    return found["chains"], found["functional"]


def read_shift(text):
    rows = re.findall(r"^SHIFT (\d+) ([01xzXZ]{16}) ([01xzXZ]{16})$", text, re.M)
    if "SHIFT DONE" not in text or not rows:
        raise CheckError("the shift run did not finish")
    return [(value_in.lower(), value_out.lower()) for _, value_in, value_out in rows]


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-report", required=True, help="log of the stitching stage")
    parser.add_argument("--sdc", required=True, help="constraints of scan shift")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", help="report file, scan_shift.rpt in --out unless given")
    parser.add_argument("--simulator", required=True, help="command line, {top} for the bench")
    args = parser.parse_args()
    args.report = args.report or os.path.join(args.out, "scan_shift.rpt")
    return args


def main(args, say):
    os.makedirs(os.path.join(ROOT, args.out), exist_ok=True)
    failures = []

    # CHAINS
    found = chain_flops(args.netlist)
    chains = found["chains"]
    reported = report_lengths(args.chain_report)
    lengths = [len(members) for members, _ in chains]
    say(f"SCAN {found['functional']} functional scan flops on {CHAINS} chains of {min(lengths)} to {max(lengths)} "
        f"flops in {args.netlist}")
    say(f"SCAN {len(found['spare_flops'])} spare flops and {len(found['spare_latches'])} spare latches left out")
    if found["off_chain"]:
        failures.append(f"{len(found['off_chain'])} functional flops are on no chain: "
                        f"{listing(found['off_chain'], 10)}")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"the chains hold {min(lengths)} to {max(lengths)} flops, more than one apart")
    if len(reported) != CHAINS:
        failures.append(f"the flow reports {len(reported)} chains")
    latches = len(found["lockups"])
    reported_latches = report_latches(args.chain_report)
    say(f"SCAN {latches} lockup latches in the netlist, {len(found['chain_latches'])} on the chains, "
        f"{reported_latches} in the flow's report")
    if latches != reported_latches:
        failures.append(f"the netlist holds {latches} lockup latches, the flow reports {reported_latches}")
    loose = sorted(set(found["lockups"]) - set(found["chain_latches"]))
    if loose:
        failures.append(f"{len(loose)} latches that are no spares are on no chain: {listing(loose, 10)}")

    # SHIFT
    netlist = simulation_netlist(args.netlist, os.path.join(args.out, "netlist.v"))
    period_ns = shift_period_ns(args.sdc)
    cycles = max(lengths) + MARGIN
    command = shlex.split(args.simulator.format(top=BENCH_TOP)) + [netlist, *cell_models(), *MACRO_MODELS, BENCH]
    status, text = run(command + [f"+period_ns={period_ns}", f"+cycles={cycles}"], os.path.join(args.out, "shift.log"))
    if status:
        raise CheckError(f"the shift run exited with {status}")
    rows = read_shift(text)
    say(f"SCAN shifted {len(rows)} cycles at {period_ns} ns with scan_en high")

    # CHECK EACH CHAIN
    # The first known bit at scan_out marks the length, since every flop
    # starts unknown. From then on each bit must be the one shifted in
    # length - 1 rows earlier, inverted when the chain inverts.
    for chain, (members, inverts) in enumerate(chains):
        bit = 15 - chain
        outs = [value_out[bit] for _, value_out in rows]
        ins = [value_in[bit] for value_in, _ in rows]
        known = next((row for row, value in enumerate(outs) if value in "01"), None)
        simulated = known + 1 if known is not None else 0
        length = len(members)
        wrong = checked = 0
        for row in range(length - 1, len(rows)):
            expected = ins[row - length + 1]
            if expected not in "01":
                wrong += 1
                continue
            if inverts:
                expected = "1" if expected == "0" else "0"
            checked += 1
            wrong += outs[row] != expected
        flow_length = reported[chain] if chain < len(reported) else None
        say(f"SCAN chain {chain:2}  flops {length} (flow {flow_length}, simulation {simulated})  "
            f"{'inverting' if inverts else 'non-inverting'}  {checked} bits checked, {wrong} wrong")
        if not (length == flow_length == simulated):
            failures.append(f"chain {chain} lengths differ: netlist {length}, flow {flow_length}, simulation {simulated}")
        if wrong or checked < MARGIN:
            failures.append(f"chain {chain} gave {wrong} wrong bits of {checked}")

    # LEFT OUT
    say("")
    say(f"Spare flops left out of the chains: {len(found['spare_flops'])}")
    for name in found["spare_flops"]:
        say(f"  {name}")
    say(f"Spare latches left out: {len(found['spare_latches'])}")
    for name in found["spare_latches"]:
        say(f"  {name}")
    say(f"Cells named as spares but built as functional cells: {len(found['named_spares'])}")
    for name, reason in sorted(found["named_spares"].items()):
        say(f"  {name}: {reason}")
    say(f"Functional flops on no chain: {len(found['off_chain'])}")
    for name in found["off_chain"]:
        say(f"  {name}")
    return failures


def write_report(args, lines, failures):
    head = ["Scan shift of trsm_tile", "", f"{'Netlist':12} {args.netlist}", f"{'Chains':12} {args.chain_report}", ""]
    if not lines:
        head.append("No figures: the check stopped before it had traced the chains.")
    tail = ["", "Verdict", ""] + [f"FAIL: {text}" for text in failures]
    tail.append(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}")
    with open(os.path.join(ROOT, args.report), "w") as handle:
        handle.write("\n".join(head + lines + tail) + "\n")


if __name__ == "__main__":
    options = arguments()
    report = []

    def say(text):
        if text and not text.startswith("  "):
            print(text)
        report.append(text)

    try:
        found = main(options, say)
    except (CheckError, OSError, KeyError, ValueError) as error:
        found = [str(error)]
    try:
        write_report(options, report, found)
        print(f"SCAN report {options.report}")
    except OSError as error:
        found.append(f"the report {options.report} cannot be written: {error}")
    verdict("SCAN SHIFT", found)

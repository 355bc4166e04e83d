#!/usr/bin/env python3
import argparse
import os
import re
import shlex

from gate_sim import ROOT, MACRO_MODELS, CheckError, cell_models, netlist_cells, run, simulation_netlist, verdict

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


def trace_chains(netlist):
    # Each chain is followed back from scan_out[n] through the flops' SI pins,
    # any lockup latches and any buffers or inverters, counting the
    # inversions. The scan flops have QN only, so every flop inverts.
    cells = netlist_cells(netlist)
    with open(netlist) as handle:
        assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", handle.read(), re.M))
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("QN", "Q", "Y"):
            if pin in pins:
                drivers[pins[pin]] = (name, master, pins)
    flops = {name for name, (master, _) in cells.items() if master.startswith("SDFH")}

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
    if set(stitched) != flops:
        raise CheckError(f"{len(flops - set(stitched))} scan flops are on no chain")
    return chains, len(flops)


def read_shift(text):
    rows = re.findall(r"^SHIFT (\d+) ([01xzXZ]{16}) ([01xzXZ]{16})$", text, re.M)
    if "SHIFT DONE" not in text or not rows:
        raise CheckError("the shift run did not finish")
    return [(value_in.lower(), value_out.lower()) for _, value_in, value_out in rows]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-report", required=True, help="log of the stitching stage")
    parser.add_argument("--sdc", required=True, help="constraints of scan shift")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command line, {top} for the bench")
    args = parser.parse_args()
    os.makedirs(os.path.join(ROOT, args.out), exist_ok=True)
    failures = []

    # CHAINS
    chains, flop_count = trace_chains(args.netlist)
    reported = report_lengths(args.chain_report)
    lengths = [len(members) for members, _ in chains]
    print(f"SCAN {flop_count} scan flops on {CHAINS} chains of {min(lengths)} to {max(lengths)} flops in {args.netlist}")
    if len(reported) != CHAINS:
        failures.append(f"the flow reports {len(reported)} chains")
    latches = sum(1 for master, _ in netlist_cells(args.netlist).values() if master.startswith("DLL"))
    reported_latches = report_latches(args.chain_report)
    print(f"SCAN {latches} lockup latches in the netlist, {reported_latches} in the flow's report")
    if latches != reported_latches:
        failures.append(f"the netlist holds {latches} lockup latches, the flow reports {reported_latches}")

    # SHIFT
    netlist = simulation_netlist(args.netlist, os.path.join(args.out, "netlist.v"))
    period_ns = shift_period_ns(args.sdc)
    cycles = max(lengths) + MARGIN
    command = shlex.split(args.simulator.format(top=BENCH_TOP)) + [netlist, *cell_models(), *MACRO_MODELS, BENCH]
    status, text = run(command + [f"+period_ns={period_ns}", f"+cycles={cycles}"], os.path.join(args.out, "shift.log"))
    if status:
        raise CheckError(f"the shift run exited with {status}")
    rows = read_shift(text)
    print(f"SCAN shifted {len(rows)} cycles at {period_ns} ns with scan_en high")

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
        print(f"SCAN chain {chain:2}  flops {length} (flow {flow_length}, simulation {simulated})  "
              f"{'inverting' if inverts else 'non-inverting'}  {checked} bits checked, {wrong} wrong")
        if not (length == flow_length == simulated):
            failures.append(f"chain {chain} lengths differ: netlist {length}, flow {flow_length}, simulation {simulated}")
        if wrong or checked < MARGIN:
            failures.append(f"chain {chain} gave {wrong} wrong bits of {checked}")
    verdict("SCAN SHIFT", failures)


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, KeyError, ValueError) as error:
        verdict("SCAN SHIFT", [str(error)])

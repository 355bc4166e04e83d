#!/usr/bin/env python3
import argparse
import os
import re
import shlex

from gate_sim import ROOT, MACRO_MODELS, CheckError, cell_models, run, simulation_netlist, verdict
from scan_shift import CHAINS, report_lengths, shift_period_ns, trace_chains

BENCH = "scripts/sram_retention_tb.sv"
BENCH_TOP = "sram_retention_tb"
MACROS = 8
STATUS_REQUEST = "4" + "0" * 39
FACTOR_MACROS = {0: 0, 1: 0, 2: 1, 3: 1}     # macro index to factor pair
PAIR_ROWS = 256


def case_beats(path):
    # The first CONFIG of the case, the FACTOR packet behind it and a
    # status request, which the block takes only once the inversion is over.
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    beats = [line.lower() for line in lines if line and not line.startswith("//")]
    for beat in beats:
        if not re.fullmatch(r"[0-9a-f]{40}", beat):
            raise CheckError(f"{path}: {beat} is not a beat of 40 hex digits")
    config = next((index for index, beat in enumerate(beats) if beat[0] == "1"), None)
    if config is None:
        raise CheckError(f"{path} holds no CONFIG beat")
    order = (int(beats[config], 16) >> 1) & 7
    rows = 8 * order * (order + 1)
    factor = beats[config + 1:config + 1 + rows]
    if order == 0 or len(factor) != rows or any(beat[0] != "2" for beat in factor):
        raise CheckError(f"{path} has no FACTOR packet of {rows} beats behind its CONFIG (NB = {order})")
    return [beats[config], *factor, STATUS_REQUEST], order, rows


def loaded_rows(macro, rows):
    pair = FACTOR_MACROS.get(macro)
    if pair is None:
        return None
    return max(0, min(rows - PAIR_ROWS * pair, PAIR_ROWS))


def parse_bench(text, mode):
    if "BENCH DONE" not in text:
        raise CheckError("the bench did not finish")
    error = re.search(r"^(BENCH ERROR|LOAD TIMEOUT).*$", text, re.M)
    if error:
        raise CheckError(error.group(0))
    result = {"load": re.search(r"^LOAD (.*)$", text, re.M).group(1)}
    result["shift"] = [(value_in.lower(), value_out.lower()) for value_in, value_out in
                       re.findall(r"^SHIFT \d+ ([01xzXZ]{16}) ([01xzXZ]{16})$", text, re.M)]
    for label in ("RESET", "STATE"):
        result[label] = {int(chain): bits.lower() for chain, bits in
                         re.findall(rf"^{label} (\d+) ([01xzXZ]+)$", text, re.M)}
    result["arrays"] = {int(fields[0]): (fields[1], *map(int, fields[2:])) for fields in re.findall(
        r"^ARRAY (\d+) (\S+) width (\d+) unknown_loaded (\d+) loaded (\d+) unknown_after (\d+) changed (\d+)$",
        text, re.M)}
    result["clocks"] = {int(fields[0]): tuple(map(int, fields[2:])) for fields in re.findall(
        r"^CLOCK (\d+) (\S+) shift (\d+) functional (\d+) unknown (\d+)$", text, re.M)}
    result["after"] = re.search(r"^AFTER (.*)$", text, re.M)
    if len(result["arrays"]) != MACROS or len(result["clocks"]) != MACROS:
        raise CheckError(f"the bench reported {len(result['arrays'])} arrays and {len(result['clocks'])} "
                         f"clock pins of {MACROS}")
    if len(result["RESET"]) != CHAINS or (mode == "restore" and len(result["STATE"]) != CHAINS):
        raise CheckError("the bench did not read back every chain")
    return result


def expected_pattern(reset_bits, lengths, inverts, longest):
    # The same pattern the bench derives, worked out again here from its
    # printed reset state. Bits that the bench draws at random are None.
    rows = []
    for t in range(longest):
        flop = longest - 1 - t
        bits = [None] * CHAINS
        for chain in range(CHAINS):
            if flop < lengths[chain]:
                seen = reset_bits[chain][lengths[chain] - 1 - flop]
                if seen in "01":
                    bits[chain] = str(int(seen) ^ inverts[chain])
        rows.append(bits)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-report", required=True, help="log of the stitching stage")
    parser.add_argument("--func-sdc", required=True, help="constraints of the functional mode")
    parser.add_argument("--shift-sdc", required=True, help="constraints of scan shift")
    parser.add_argument("--case", default="tests/cases/workload.in.hex", help="case whose first factor is loaded")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True, help="command line, {top} for the bench")
    parser.add_argument("--probe", action="store_true",
                        help="lower scan_en straight after the random pattern and only report")
    parser.add_argument("--seed", type=int, default=0, help="seed of the preload and the random patterns")
    args = parser.parse_args()
    mode = "probe" if args.probe else "restore"
    name = "SRAM RETENTION PROBE" if args.probe else "SRAM RETENTION"
    out = os.path.join(ROOT, args.out)
    os.makedirs(out, exist_ok=True)
    failures = []

    # CHAINS
    chains, flop_count = trace_chains(args.netlist)
    reported = report_lengths(args.chain_report)
    lengths = [len(members) for members, _ in chains]
    inverts = [int(inverting) for _, inverting in chains]
    longest = max(lengths)
    print(f"SRAM {flop_count} scan flops on {CHAINS} chains of {min(lengths)} to {longest} flops in {args.netlist}")
    if reported != lengths:
        raise CheckError(f"chain lengths of the netlist {lengths} differ from the flow's {reported}")

    # STIMULUS
    beats, order, rows = case_beats(os.path.join(ROOT, args.case))
    beats_file = os.path.join(out, "beats.hex")
    with open(beats_file, "w") as handle:
        handle.write("\n".join(beats) + "\n")
    print(f"SRAM {args.case}: CONFIG with NB = {order}, FACTOR of {rows} beats and a status request")

    # RUN
    netlist = simulation_netlist(args.netlist, os.path.join(out, "netlist.v"))
    command = shlex.split(args.simulator.format(top=BENCH_TOP)) + [netlist, *cell_models(), *MACRO_MODELS, BENCH]
    inverting_mask = sum(bit << chain for chain, bit in enumerate(inverts))
    plusargs = [f"+mode={mode}", f"+beats={beats_file}", f"+beat_count={len(beats)}",
                f"+func_period_ns={shift_period_ns(args.func_sdc)}",
                f"+shift_period_ns={shift_period_ns(args.shift_sdc)}", f"+inverting={inverting_mask:04x}"]
    plusargs += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    if args.seed:
        plusargs.append(f"+seed={args.seed}")
    status, text = run(command + plusargs, os.path.join(out, f"{mode}.log"))
    if status:
        raise CheckError(f"the simulator exited with {status}")
    result = parse_bench(text, mode)
    print(f"SRAM load: {result['load']}")

    # RESET STATE
    reset_bits = [result["RESET"][chain][:lengths[chain]] for chain in range(CHAINS)]
    unknown = sum(bits.count("x") + bits.count("z") for bits in reset_bits)
    print(f"SRAM reset state read through the chains, {flop_count - unknown} flops with a reset value, "
          f"{unknown} without (shifted back as random bits)")

    # SHIFT
    # Each chain must pass the random pattern on, and the rows after it
    # must carry the reset pattern.
    shift = result["shift"]
    expected_rows = longest * (2 if mode == "restore" else 1) + 1
    if len(shift) != expected_rows:
        raise CheckError(f"the bench shifted {len(shift) - 1} cycles, expected {expected_rows - 1}")
    pattern = expected_pattern(reset_bits, lengths, inverts, longest) if mode == "restore" else []
    for chain in range(CHAINS):
        bit = 15 - chain
        ins = [value_in[bit] for value_in, _ in shift]
        outs = [value_out[bit] for _, value_out in shift]
        length = lengths[chain]
        wrong = checked = 0
        for row in range(length, len(shift)):
            expected = ins[row - length]
            if expected not in "01":
                wrong += 1
                continue
            checked += 1
            wrong += outs[row] != str(int(expected) ^ inverts[chain])
        mismatched = sum(pattern[t][chain] not in (None, ins[longest + t]) for t in range(len(pattern)))
        if wrong or checked < len(shift) - length:
            failures.append(f"chain {chain} gave {wrong} wrong bits of {checked} in the shift")
        if mismatched:
            failures.append(f"chain {chain}: the bench shifted {mismatched} bits of the reset pattern wrongly")
        if mode == "restore":
            state = result["STATE"][chain][:length]
            differ = sum(1 for seen, then in zip(state, reset_bits[chain]) if then in "01" and seen != then)
            unknown_state = sum(1 for seen in state if seen not in "01")
            print(f"SRAM chain {chain:2}  flops {length}  {checked} shifted bits checked, {wrong} wrong, "
                  f"{differ} flops off their reset value after the functional cycles")
            if differ or unknown_state:
                failures.append(f"chain {chain}: {differ} flops off their reset value and {unknown_state} unknown "
                                f"after the functional cycles")
        else:
            print(f"SRAM chain {chain:2}  flops {length}  {checked} shifted bits checked, {wrong} wrong")
    if not result["after"]:
        raise CheckError("the bench did not finish the functional cycles")
    print(f"SRAM {len(shift) - 1} shift cycles, then scan_en low and {result['after'].group(1)}")

    # ARRAYS AND CLOCK PINS
    changed_macros = changed_total = 0
    for macro in range(MACROS):
        instance, width, unknown_loaded, loaded, unknown_after, changed = result["arrays"][macro]
        shift_edges, functional_edges, unknown_clock = result["clocks"][macro]
        print(f"SRAM {instance:36} {width:3} bits  {loaded:3} rows written by the load, {changed:3} rows changed, "
              f"{unknown_loaded + unknown_after} rows with X, clock edges: shift {shift_edges}, "
              f"functional {functional_edges}, X {unknown_clock}")
        changed_total += changed
        changed_macros += changed > 0
        if unknown_loaded or unknown_after:
            failures.append(f"{instance} holds X in {unknown_loaded} rows after the load and {unknown_after} at the end")
        written = loaded_rows(macro, rows)
        if written is not None and loaded != written:
            failures.append(f"{instance}: the load wrote {loaded} rows, expected {written}")
        if mode == "restore":
            if changed:
                failures.append(f"{instance}: {changed} rows changed across the shift")
            if shift_edges or functional_edges or unknown_clock:
                failures.append(f"{instance}: clock pin rose {shift_edges} times in shift and {functional_edges} "
                                f"times after it, {unknown_clock} X")

    if args.probe:
        if failures:
            verdict(name, failures)
        print(f"SRAM PROBE random last pattern: {changed_total} rows changed in {changed_macros} of {MACROS} macros")
        print(f"{name} DONE")
        return
    verdict(name, failures)


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, KeyError, ValueError, AttributeError) as error:
        verdict("SRAM RETENTION", [str(error)])

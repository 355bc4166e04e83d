#!/usr/bin/env python3
"""Mutation run over the tile counts of ctrl_status (STATUS word 1) on copies of rtl/."""
import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# RUNS
# The three runs of design.json's bench runs that hold the count and
# STATUS cases.
RUNS = [
    ("cases", "+test=cases +cases=tile_counts,idle_discarded_config,idle_valid_config,idle_dropped_rhs,"
              "status_spans,status_first,status_inside_drop,idle_status_discard,idle_status_drop +seed=11"),
    ("reset", "+test=reset +cases=tile_counts_reset +seed=12"),
    ("status_reset", "+test=reset +cases=status_reset +seed=34"),
]

# The unit bench holds ctrl_status alone, so it runs on the mutants of that
# file. It is the bench with STATUS reads (tests/counts/run_read.sh).
UNIT_FILE = "ctrl_status.sv"


# MUTANT TABLE
# A mutant is a name, a file, the exact old text (unique in the file), the
# new text and what it changes. Old and new differ in one line only; a
# second line in the old text only anchors one of two equal lines.
def mutant(name, file, old, new, change):
    return {"name": name, "file": file, "old": old, "new": new, "change": change}


COUNT_CORRECTED = "assign count_corrected = last_taken && reported[CORRECTED];"
COUNT_ERROR = "assign count_error     = last_taken ? tile_error : (config_discard || packet_dropped);"
CLEAR = "assign count_clear     = rst || config_apply || status_request;"
CLEAR_CORRECTED = "    if (count_clear) begin\n      corrected_count <= 16'd0;"
CLEAR_ERROR = "    if (count_clear) begin\n      error_count <= 16'd0;"
STEP_CORRECTED = "end else if (count_corrected && !(&corrected_count)) begin"
STEP_ERROR = "end else if (count_error && !(&error_count)) begin"
COUNTS = "assign status_counts = {error_count, corrected_count};"
WORDS = "status_words <= {25'd0, status_factor, 26'd0, status_state, status_counts, 25'd0, status_flags};"

MUTANTS = [
    # COUNT TERMS
    mutant("corrected_drop_last_taken", "ctrl_status.sv", COUNT_CORRECTED,
           "assign count_corrected = reported[CORRECTED];", "count_corrected: last_taken dropped"),
    mutant("corrected_drop_reported", "ctrl_status.sv", COUNT_CORRECTED,
           "assign count_corrected = last_taken;", "count_corrected: reported[CORRECTED] dropped"),
    mutant("error_last_taken_stuck_0", "ctrl_status.sv", COUNT_ERROR,
           "assign count_error     = 1'b0 ? tile_error : (config_discard || packet_dropped);",
           "count_error: last_taken held at 0"),
    mutant("error_last_taken_stuck_1", "ctrl_status.sv", COUNT_ERROR,
           "assign count_error     = 1'b1 ? tile_error : (config_discard || packet_dropped);",
           "count_error: last_taken held at 1"),
    mutant("error_tile_error_stuck_1", "ctrl_status.sv", COUNT_ERROR,
           "assign count_error     = last_taken ? 1'b1 : (config_discard || packet_dropped);",
           "count_error: tile_error held at 1"),
    mutant("error_drop_config_discard", "ctrl_status.sv", COUNT_ERROR,
           "assign count_error     = last_taken ? tile_error : (packet_dropped);",
           "count_error: config_discard dropped"),
    mutant("error_drop_packet_dropped", "ctrl_status.sv", COUNT_ERROR,
           "assign count_error     = last_taken ? tile_error : (config_discard);",
           "count_error: packet_dropped dropped"),

    # SATURATION
    mutant("corrected_limit_or", "ctrl_status.sv", STEP_CORRECTED,
           "end else if (count_corrected && !(|corrected_count)) begin", "corrected limit: &count as |count"),
    mutant("corrected_limit_bit_dropped", "ctrl_status.sv", STEP_CORRECTED,
           "end else if (count_corrected && !(&corrected_count[14:0])) begin", "corrected limit: bit 15 dropped"),
    mutant("error_limit_removed", "ctrl_status.sv", STEP_ERROR,
           "end else if (count_error) begin", "error limit removed"),

    # CLEARS AND STEP
    mutant("clear_config_removed", "ctrl_status.sv", CLEAR,
           CLEAR.replace("rst || config_apply || status_request", "rst || status_request"),
           "count clear: config_apply removed"),
    mutant("clear_rst_removed", "ctrl_status.sv", CLEAR,
           CLEAR.replace("rst || config_apply || status_request", "config_apply || status_request"),
           "count clear: rst removed"),
    mutant("clear_read_removed", "ctrl_status.sv", CLEAR,
           CLEAR.replace("rst || config_apply || status_request", "rst || config_apply"),
           "count clear: status_request removed"),
    mutant("corrected_clear_read_removed", "ctrl_status.sv", CLEAR_CORRECTED,
           CLEAR_CORRECTED.replace("count_clear", "rst || config_apply"),
           "corrected count: clear by status_request removed"),
    mutant("error_clear_read_removed", "ctrl_status.sv", CLEAR_ERROR,
           CLEAR_ERROR.replace("count_clear", "rst || config_apply"),
           "error count: clear by status_request removed"),
    mutant("error_step_2", "ctrl_status.sv", "error_count <= error_count + 16'd1;",
           "error_count <= error_count + 16'd2;", "error count steps by 2"),

    # WORD 1
    mutant("counts_swapped", "ctrl_status.sv", COUNTS,
           "assign status_counts = {corrected_count, error_count};", "status_counts: fields swapped"),
    mutant("counts_bit_15_stuck_0", "ctrl_status.sv", COUNTS,
           "assign status_counts = {error_count, 1'b0, corrected_count[14:0]};",
           "status_counts: corrected count bit 15 held at 0"),
    mutant("words_counts_in_word_2", "stream_out.sv", WORDS,
           "status_words <= {25'd0, status_factor, status_counts, 26'd0, status_state, 25'd0, status_flags};",
           "status_words: counts loaded as word 2, state as word 1"),
]

# FAULT
# Equivalent on purpose: ~& is !(&) on a vector, so no port can tell this
# mutant apart. The fault run adds it and must fail because it survives.
EQUIVALENT = mutant("corrected_limit_nand", "ctrl_status.sv", STEP_CORRECTED,
                    "end else if (count_corrected && ~&corrected_count) begin",
                    "corrected limit: !(&count) written as ~&count (equivalent)")


# EDIT
def apply(entry, rtl):
    """Edits one file of the copy; returns an error text or None."""
    path = rtl / entry["file"]
    text = path.read_text()
    found = text.count(entry["old"])
    if found != 1:
        return f"old text found {found} times in {entry['file']}"
    old_lines, new_lines = entry["old"].split("\n"), entry["new"].split("\n")
    changed = sum(a != b for a, b in zip(old_lines, new_lines))
    if len(old_lines) != len(new_lines) or changed != 1:
        return "old and new text differ in other than one line"
    path.write_text(text.replace(entry["old"], entry["new"]))
    return None


# RUNS
def passed(log):
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in log and "%Error" not in log


def first_error(log):
    for line in log.splitlines():
        if "ERROR" in line or "%Error" in line or "BENCH FAIL" in line or "FAIL " in line:
            return line.strip()[:300]
    return "no output" if not log.strip() else log.strip().splitlines()[-1][:300]


def build(args, rtl, folder):
    design = sorted(str(p) for p in rtl.glob("*.sv"))
    models = sorted(str(p) for p in (args.src / "tb" / "models").glob("*.v"))
    command = (shlex.split(args.verilate) + ["-Mdir", str(folder / "obj")] + design + models
               + [str(args.src / "tb" / "trsm_tile_tb.sv")])
    with open(folder / "build.log", "w") as log:
        code = subprocess.call(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = folder / "obj" / "Vtrsm_tile_tb"
    return binary if code == 0 and binary.exists() else None


def bench_run(args, binary, label, plusargs, folder):
    """Returns an error line, or None when the run passes."""
    try:
        result = subprocess.run([str(binary), *plusargs.split(), f"+period_ns={args.period}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=args.timeout)
        log = result.stdout + result.stderr
        ok = result.returncode == 0 and passed(log)
    except subprocess.TimeoutExpired:
        log, ok = "time-out\n", False
    (folder / f"{label}.log").write_text(log)
    return None if ok else first_error(log)


def unit_run(args, rtl, folder):
    """Returns ('pass' | 'fail' | 'error', line)."""
    env = {**os.environ, "RTL": str(rtl), "OUT": str(folder / "units"), "VERILATOR": args.unit}
    try:
        result = subprocess.run(["bash", str(ROOT / "tests/counts/run_read.sh")], cwd=ROOT, env=env,
                                capture_output=True, text=True, timeout=args.timeout * 4)
        log = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        (folder / "units.log").write_text("time-out\n")
        return "fail", "time-out"
    (folder / "units.log").write_text(log)
    if "FAIL build" in log:
        return "error", f"unit bench build failed, see {folder / 'units' / 'build.log'}"
    if result.returncode == 0:
        return "pass", ""
    return "fail", first_error(log)


def run_mutant(args, number, entry):
    """Returns (verdict, catching runs, note, seconds); verdict is CAUGHT, SURVIVED or ERROR."""
    start = time.time()
    folder = args.out / str(number)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    rtl = folder / "rtl"
    shutil.copytree(args.src / "rtl", rtl)
    if entry is not None:
        problem = apply(entry, rtl)
        if problem:
            return "ERROR", [], problem, time.time() - start

    binary = build(args, rtl, folder)
    if binary is None:
        return "ERROR", [], f"bench build failed, see {folder / 'build.log'}", time.time() - start
    caught, notes = [], []
    for label, plusargs in RUNS:
        line = bench_run(args, binary, label, plusargs, folder)
        if line is not None:
            caught.append(label)
            notes.append(f"{label}: {line[:200]}")
    if entry is None or entry["file"] == UNIT_FILE:
        verdict, line = unit_run(args, rtl, folder)
        if verdict == "error":
            return "ERROR", caught, line, time.time() - start
        if verdict == "fail":
            caught.append("units")
            notes.append(f"units: {line[:200]}")
    return ("CAUGHT" if caught else "SURVIVED"), caught, "\n".join(notes), time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--verilate", required=True, help="command that builds the bench, without files")
    parser.add_argument("--unit", required=True, help="command that builds the unit bench (VERILATOR of run.sh)")
    parser.add_argument("--period", default="0.8", help="clock period in ns for +period_ns")
    parser.add_argument("--src", type=Path, default=ROOT, help="folder that holds rtl/ and tb/")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "counts" / "mutants")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one bench run")
    parser.add_argument("--only", default="", help="comma-separated mutant names")
    parser.add_argument("--list", action="store_true", help="list the mutants and stop")
    parser.add_argument("--fault", action="store_true", help="add the equivalent mutant: the run must fail")
    args = parser.parse_args()
    args.src = args.src.resolve()
    args.out = args.out.resolve()

    table = MUTANTS + ([EQUIVALENT] if args.fault else [])
    names = [m["name"] for m in table]
    if len(set(names)) != len(names):
        sys.exit("two mutants share a name")
    if args.list:
        for number, entry in enumerate(table, 1):
            print(f"{number:2d}  {entry['name']:32s} {entry['file']:16s} {entry['change']}")
        return 0
    numbered = list(enumerate(table, 1))
    if args.only:
        wanted = args.only.split(",")
        unknown = sorted(set(wanted) - set(names))
        if unknown:
            sys.exit(f"unknown mutants: {', '.join(unknown)}")
        numbered = [(n, m) for n, m in numbered if m["name"] in wanted]
    if args.out == args.src or args.out == args.src / "rtl" or (args.src / "rtl") in args.out.parents:
        sys.exit("the mutants are written outside the sources")
    if not (args.src / "rtl").is_dir():
        sys.exit(f"no RTL in {args.src / 'rtl'}")
    args.out.mkdir(parents=True, exist_ok=True)

    # The unchanged copy (0) must pass every run; it runs beside the mutants.
    started = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        base = pool.submit(run_mutant, args, 0, None)
        futures = [(n, m, pool.submit(run_mutant, args, n, m)) for n, m in numbered]
        verdict, caught, note, seconds = base.result()
        base_ok = verdict == "SURVIVED"
        if base_ok:
            print(f"PASS      {0:2d} {'unchanged':32s} cases, reset, status_reset, units pass ({seconds:.0f} s)", flush=True)
        else:
            print(f"FAIL      {0:2d} {'unchanged':32s} fails ({seconds:.0f} s)", flush=True)
            for line in note.splitlines():
                print(f"          {line}", flush=True)
        counts = {"CAUGHT": 0, "SURVIVED": 0, "ERROR": 0}
        for number, entry, future in futures:
            verdict, caught, note, seconds = future.result()
            counts[verdict] += 1
            if verdict == "CAUGHT":
                what = f"by {', '.join(caught)}"
            elif verdict == "SURVIVED":
                runs = [label for label, _ in RUNS] + (["units"] if entry["file"] == UNIT_FILE else [])
                what = f"{', '.join(runs)} pass"
            else:
                what = note
            print(f"{verdict:9s} {number:2d} {entry['name']:32s} {what} ({seconds:.0f} s)", flush=True)
            if verdict == "CAUGHT":
                for line in note.splitlines():
                    print(f"          {line}", flush=True)
    print(f"{len(numbered)} mutants: {counts['CAUGHT']} caught, {counts['SURVIVED']} survived, "
          f"{counts['ERROR']} errors; unchanged copy {'passes' if base_ok else 'fails'} "
          f"({time.time() - started:.0f} s in all)")
    ok = base_ok and counts["SURVIVED"] == 0 and counts["ERROR"] == 0
    print("COUNT MUTANTS PASS" if ok else "COUNT MUTANTS FAILED")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Runs the probe of each surviving mutant of the sign-off draw against it.

The sign-off command's mutant run leaves survivors that its bench runs do
not catch. Each survivor that a probe answers is rebuilt here as an edit of
a copy of rtl/, and its probe must fail on it with the probe's message; the
same probes must pass on rtl/ itself. The two survivors that no input can
tell apart are proved by ``make prove-survivors`` and only listed here.

VERILATOR names the simulator's Verilator-compatible command, as in
tests/idle/run.sh.
"""
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# PROBES
# A probe is a bench (block: the bench of tb/, idle: tests/idle/idle_tb.sv)
# with its plusargs.
PROBES = {
    "ecc_last_read": ("block", ["+test=cases", "+case_dir=tests/cases", "+cases=probe_ecc_last_read", "+seed=11"]),
    "reset_recip": ("idle", ["+test=reset_recip", "+case_dir=tests/cases", "+cases=probe_reset_pivot",
                             "+last_delay=60"]),
    "reset_idle": ("idle", ["+test=reset_idle", "+case_dir=tests/cases"]),
    "wake": ("idle", ["+test=wake", "+case_dir=tests/cases"]),
}

# SURVIVORS
# Number and change as the sign-off command's mutants.csv gives them, the
# edit that makes the same change, the probe and the start of its message.
SURVIVORS = [
    {
        "number": 7,
        "change": "rtl/trsm_tile.sv:46: reset_factor stuck at 0",
        "file": "trsm_tile.sv",
        "old": "    reset_factor     <= reset_stage1;",
        "new": "    reset_factor     <= 1'b0;",
        "probe": "reset_recip",
        "message": r"event \d+: got tc_done with tc_error high, expected tc_done with tc_error low",
    },
    {
        "number": 18,
        "change": "rtl/factor_bank.sv:267: bit 0 of a constant inverted in 'raw_kind == SOLVE', "
                  "in the logic of u_factor_bank.tile_uncorrectable",
        "file": "factor_bank.sv",
        "old": "      tile_uncorrectable <= raw_kind == SOLVE && |double_error;",
        "new": "      tile_uncorrectable <= raw_kind == 2'd0 && |double_error;",
        "probe": "ecc_last_read",
        "message": r"case probe_ecc_last_read event \d+ of \d+: beat 9\w+ differs from 9\w+",
    },
    {
        "number": 102,
        "change": "rtl/rhs_bank.sv:363: bit 0 of a constant inverted in 'if (rst) begin', "
                  "in the logic of u_rhs_bank.tile_uncorrectable",
        "file": "rhs_bank.sv",
        "old": "      tile_corrected     <= 1'b0;\n      tile_uncorrectable <= 1'b0;\n"
               "    end else begin\n      tile_corrected     <= solve_kind == OPERAND",
        "new": "      tile_corrected     <= 1'b0;\n      tile_uncorrectable <= 1'b1;\n"
               "    end else begin\n      tile_corrected     <= solve_kind == OPERAND",
        "probe": "reset_idle",
        "message": r"reset \d+: rhs group clock passed \d+ edges after its reset copy fell, with no input",
    },
    {
        "number": 109,
        "change": "rtl/stream_in.sv:288: 'head_waiting && kind == FACTOR' stuck at 1, "
                  "in the logic of u_stream_in.factor_pending",
        "file": "stream_in.sv",
        "old": "assign factor_pending = (head_waiting && kind == FACTOR) ||",
        "new": "assign factor_pending = (1'b1) ||",
        "probe": "wake",
        # The quiet probe after the first reset sees it before the idle windows do.
        "message": r"factor group (enable is 1|clock passed \d+ edges after its reset copy fell)",
    },
]

PROVED = [
    (6, "rtl/fma_lane.sv:433: u_lane[1].lane.stage4_term stuck at 1 in 'if (rst) begin', in the logic of "
        "u_lane[1].lane.stage5_term", "lane_term_flags"),
    (103, "rtl/sequencer.sv:265: the case match for 'if (tile_begin) begin' stuck at 0, in the logic of "
          "u_sequencer.group", "sequencer_group"),
]


def design_files(rtl):
    files = sorted(rtl.glob("*.sv"))
    return [f for f in files if f.name.endswith("_pkg.sv")] + [f for f in files if not f.name.endswith("_pkg.sv")]


def build(verilator, rtl, bench, folder):
    """Builds one bench on one RTL folder and returns its binary."""
    top = "trsm_tile_tb" if bench == "block" else "idle_tb"
    source = ROOT / ("tb/trsm_tile_tb.sv" if bench == "block" else "tests/idle/idle_tb.sv")
    obj = folder / f"obj_{bench}"
    shutil.rmtree(obj, ignore_errors=True)
    command = shlex.split(verilator) + [
        "--binary", "--timing", "-j", "1", "--timescale", "1ns/1ps", "-Wno-fatal", "--quiet",
        "--Mdir", str(obj), "--top-module", top,
        *map(str, design_files(rtl)), *map(str, sorted((ROOT / "tb" / "models").glob("*.v"))), str(source)]
    log = folder / f"build_{bench}.log"
    with open(log, "w") as out:
        code = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    binary = obj / f"V{top}"
    if code != 0 or not binary.exists():
        raise RuntimeError(f"build of the {bench} bench on {rtl} failed, see {log}")
    return binary


def run(binary, probe, log):
    """Runs a probe; returns (passed, first error line)."""
    _, plusargs = PROBES[probe]
    with open(log, "w") as out:
        code = subprocess.call([str(binary), *plusargs, "+period_ns=0.8"], stdout=out,
                               stderr=subprocess.STDOUT, cwd=ROOT, timeout=600)
    lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
    errors = [line for line in lines if line.startswith("ERROR") or "%Error" in line]
    passed = code == 0 and lines and lines[-1] == "BENCH PASS" and not errors \
        and not any("BENCH FAIL" in line for line in lines)
    return passed, errors[0] if errors else (lines[-1] if lines else "no output")


def original(verilator, out):
    folder = out / "original"
    folder.mkdir(parents=True, exist_ok=True)
    binaries = {bench: build(verilator, ROOT / "rtl", bench, folder) for bench in ("block", "idle")}
    results = []
    for probe, (bench, _) in PROBES.items():
        passed, line = run(binaries[bench], probe, folder / f"{probe}.log")
        results.append((probe, passed, line))
    return results


def mutant(verilator, out, survivor):
    folder = out / f"mutant_{survivor['number']}"
    shutil.rmtree(folder, ignore_errors=True)
    rtl = folder / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    path = rtl / survivor["file"]
    text = path.read_text()
    count = text.count(survivor["old"])
    if count != 1:
        return False, f"the edit matches {count} times in rtl/{survivor['file']}"
    path.write_text(text.replace(survivor["old"], survivor["new"]))
    bench, _ = PROBES[survivor["probe"]]
    binary = build(verilator, rtl, bench, folder)
    passed, line = run(binary, survivor["probe"], folder / f"{survivor['probe']}.log")
    if passed:
        return False, "the probe passed"
    if not re.search(survivor["message"], line):
        return False, f"the probe failed with another message: {line[:300]}"
    return True, line


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "probe_survivors")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", type=int, action="append", help="run only this survivor (and no original)")
    parser.add_argument("--fault", action="store_true",
                        help="give survivor 18 the reset_idle probe, which holds no ECC error: the run must fail")
    args = parser.parse_args()
    verilator = os.environ.get("VERILATOR", "verilator")
    args.out.mkdir(parents=True, exist_ok=True)

    failed = 0
    chosen = [s for s in SURVIVORS if not args.only or s["number"] in args.only]
    if args.fault:
        args.only = [18]
        chosen = [{**s, "probe": "reset_idle"} for s in SURVIVORS if s["number"] == 18]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        base = None if args.only else pool.submit(original, verilator, args.out)
        futures = [(s, pool.submit(mutant, verilator, args.out, s)) for s in chosen]
        if base is not None:
            for probe, passed, line in base.result():
                print(f"{'PASS' if passed else 'FAIL'}  original rtl, probe {probe}")
                if not passed:
                    failed += 1
                    print(f"      {line[:300]}")
        for survivor, future in futures:
            caught, line = future.result()
            print(f"{'CAUGHT' if caught else 'MISSED'}  survivor {survivor['number']}: {survivor['change']}")
            print(f"      probe {survivor['probe']}: {line[:300]}")
            failed += not caught
    for number, change, proof in PROVED:
        print(f"PROVED  survivor {number}: {change}")
        print(f"      make prove-survivors, proof {proof} (not run here)")
    print(f"{len(chosen)} survivors probed, {failed} failures")
    print("PROBE SURVIVORS FAILED" if failed else "PROBE SURVIVORS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

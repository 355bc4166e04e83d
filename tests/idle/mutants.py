#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"

# Mutants that no bench can tell apart, with the reason. The run fails when
# one of them is caught, or when any other mutant survives.
NEVER_ALONE = "the term is never alone, so the gate does not change"
CLOSES_EARLIER = "the gate closes in cycles where it was open, and no run sees a difference"
SURVIVORS = {
    "wake_factor_drop_tile_pending": CLOSES_EARLIER,
    "wake_factor_drop_tile_waiting": CLOSES_EARLIER,
    "wake_factor_drop_factor_bank_pending": NEVER_ALONE,
    "wake_recip_drop_recip_pending": NEVER_ALONE,
    "wake_rhs_drop_tile_waiting": NEVER_ALONE,
    "wake_rhs_drop_rhs_solve_pending": NEVER_ALONE,
    "wake_output_drop_tile_finished": CLOSES_EARLIER,
    "wake_output_drop_drain_waiting": CLOSES_EARLIER,
    "tile_pending_drop_keep": "wakes groups for a refused RHS packet, outside the idle state",
    "head_waiting_drop_packet_active":
        "wakes groups for a head beat behind a packet in progress, outside the idle state",
    **{f"recip_pending_drop_{term}": "recip_pending is never alone in the recip wake"
       for term in ("recip_busy", "recip_done")},
    **{f"bank_pending_drop_{term}": "factor_bank_pending is never alone in the factor wake"
       for term in ("port_enable", "port_write", "port_kind", "flight_kind", "raw_kind", "decoded_kind",
                    "tile_corrected", "tile_uncorrectable", "factor_corrected", "factor_damaged")},
    **{f"solve_pending_drop_{term}": "rhs_solve_pending is never alone in the rhs wake"
       for term in ("port_busy", "solve_port_kind", "solve_flight_kind", "solve_kind", "tile_corrected",
                    "tile_uncorrectable")},
    **{f"drain_pending_drop_{term}": CLOSES_EARLIER
       for term in ("drain_port_read", "drain_flight_read", "drain_read", "drain_corrected",
                    "drain_uncorrectable")},
}


# MUTANT TABLE
# A mutant is a name, a file, its edits (old text, new text, occurrences)
# and a line that says what it changes.
def exact(name, file, edits, change):
    return {"name": name, "file": file, "edits": edits, "change": change}


def or_terms(prefix, file, pattern, label, stuck_low=False, invert=(), group=None):
    """Drops each term of the OR that the pattern's group holds, then holds it high (and low)."""
    text = (RTL / file).read_text()
    matches = list(re.finditer(pattern, text, re.S))
    if len(matches) != 1:
        sys.exit(f"{file}: {len(matches)} matches for {pattern}")
    match = matches[0]
    whole = match.group(0)
    start = match.start(1) - match.start(0)
    end = match.end(1) - match.start(0)
    terms = re.split(r"\s*\|\|\s*", match.group(1).strip())

    def mutant(expression):
        return [(whole, whole[:start] + expression + whole[end:], 1)]

    mutants = []
    for index, term in enumerate(terms):
        rest = terms[:index] + terms[index + 1:]
        mutants.append(exact(f"{prefix}_drop_{slug(term)}", file, mutant(" || ".join(rest)),
                             f"{label}: ``{term}`` dropped"))
        if group:
            mutants[-1]["term"] = f"{group} {term}"
    for term in invert:
        flipped = term[1:] if term.startswith("!") else "!" + term
        changed = [flipped if t == term else t for t in terms]
        mutants.append(exact(f"{prefix}_invert_{slug(term)}", file, mutant(" || ".join(changed)),
                             f"{label}: ``{term}`` inverted"))
    mutants.append(exact(f"{prefix}_stuck_1", file, mutant("1'b1"), f"{label} held at 1"))
    if stuck_low:
        mutants.append(exact(f"{prefix}_stuck_0", file, mutant("1'b0"), f"{label} held at 0"))
    return mutants


def slug(term):
    name = re.findall(r"[A-Za-z_][A-Za-z0-9_]*", term)[0]
    return {"head_waiting": "head", "packet_active": "packet"}.get(name, name)


def mutant_table():
    wake = r"clock_group {} \([^;]*?\.wake\s*\(([^)]*)\)"
    table = []

    # Wake terms of the five groups
    for group in ("factor", "recip", "rhs", "output", "schedule"):
        invert = ("!output_idle",) if group == "output" else ()
        table += or_terms(f"wake_{group}", "trsm_tile.sv", wake.format(f"u_group_{group}"),
                          f"{group} wake", stuck_low=True, invert=invert, group=group)
    table += or_terms("job_active", "trsm_tile.sv", r"assign job_active = ([^;]*);", "job_active")

    # Group gate
    table += [
        exact("group_enable_drop_rst", "clock_group.sv", [("enable <= wake || rst;", "enable <= wake;", 1)],
              "group enable: reset term dropped"),
        exact("group_enable_drop_wake", "clock_group.sv", [("enable <= wake || rst;", "enable <= rst;", 1)],
              "group enable: wake dropped"),
        exact("group_enable_stuck_1", "clock_group.sv", [("enable <= wake || rst;", "enable <= 1'b1;", 1)],
              "group enable held at 1"),
        exact("group_ready_drop_opened", "clock_group.sv",
              [("assign ready = enable && opened;", "assign ready = enable;", 1)], "group ready: opened dropped"),
        exact("group_ready_drop_enable", "clock_group.sv",
              [("assign ready = enable && opened;", "assign ready = opened;", 1)], "group ready: enable dropped"),
        exact("group_ready_stuck_1", "clock_group.sv",
              [("assign ready = enable && opened;", "assign ready = 1'b1;", 1)], "group ready held at 1"),
        exact("group_test_enable_stuck_0", "clock_group.sv",
              [(".test_enable (scan_en),", ".test_enable (1'b0),", 1)], "group gate SE held at 0"),
    ]

    # Ready guards of the first write
    for guard, before in (("factor_ready", "tiles_idle"), ("rhs_ready", "!busy[load_slot]"),
                          ("output_ready", "status_ready")):
        table += [
            exact(f"guard_drop_{guard}", "stream_in.sv", [(f"{before} && {guard}", before, 2)],
                  f"stream_in: {guard} guard dropped"),
            exact(f"guard_invert_{guard}", "stream_in.sv", [(f"{before} && {guard}", f"{before} && !{guard}", 2)],
                  f"stream_in: {guard} guard inverted"),
        ]

    # Pending outputs of stream_in
    table += or_terms("factor_pending", "stream_in.sv", r"assign factor_pending = ([^;]*);", "factor_pending")
    table += or_terms("tile_pending", "stream_in.sv", r"assign tile_pending   = ([^;]*);", "tile_pending")
    table += [
        exact("tile_pending_drop_keep", "stream_in.sv",
              [("(packet_active && packet_kind == RHS && packet_keep)", "(packet_active && packet_kind == RHS)", 1)],
              "tile_pending: packet_keep dropped"),
        exact("status_pending_stuck_0", "stream_in.sv",
              [("assign status_pending = head_waiting && kind == STATUS_REQ;", "assign status_pending = 1'b0;", 1)],
              "status_pending held at 0"),
        exact("status_pending_stuck_1", "stream_in.sv",
              [("assign status_pending = head_waiting && kind == STATUS_REQ;", "assign status_pending = 1'b1;", 1)],
              "status_pending held at 1"),
        exact("head_waiting_drop_packet_active", "stream_in.sv",
              [("assign head_waiting   = head_valid && !packet_active;", "assign head_waiting   = head_valid;", 1)],
              "head_waiting: !packet_active dropped"),
    ]

    # Pending outputs of the banks
    table += or_terms("recip_pending", "factor_bank.sv", r"assign recip_pending\s*= ([^;]*);", "recip_pending")
    table += or_terms("bank_pending", "factor_bank.sv", r"assign bank_pending = ([^;]*);", "factor bank_pending")
    table += or_terms("solve_pending", "rhs_bank.sv", r"assign solve_pending = ([^;]*);", "rhs solve_pending")
    table += or_terms("drain_pending", "rhs_bank.sv", r"assign drain_pending = ([^;]*);", "rhs drain_pending")

    # SRAM gate enables
    for bank, enable in (("factor", "port_enable[p]"), ("rhs", "port_enable")):
        file = f"{bank}_bank.sv"
        old = f"assign sram_enable = {enable} && !scan_en;"
        table += [
            exact(f"sram_{bank}_drop_scan_en", file, [(old, f"assign sram_enable = {enable};", 1)],
                  f"{bank} SRAM gates: !scan_en dropped"),
            exact(f"sram_{bank}_drop_port_enable", file, [(old, "assign sram_enable = !scan_en;", 1)],
                  f"{bank} SRAM gates: port_enable dropped"),
            exact(f"sram_{bank}_invert_port_enable", file, [(old, f"assign sram_enable = !{enable} && !scan_en;", 1)],
                  f"{bank} SRAM gates: port_enable inverted"),
            exact(f"sram_{bank}_stuck_1", file, [(old, "assign sram_enable = 1'b1;", 1)],
                  f"{bank} SRAM gates: enable held at 1"),
        ]
    return table


# RUNS
def make_value(name, *settings):
    rule = f"print-idle-value: ; @printf '%s\\n' $({name})"
    result = subprocess.run(["make", "-s", "-f", "tools/sim.mk", *settings, f"--eval={rule}", "print-idle-value"],
                            cwd=ROOT, capture_output=True, text=True, check=True)
    return result.stdout


def run_label(plusargs):
    fields = dict(arg[1:].split("=", 1) for arg in plusargs.split())
    if fields.get("test") == "workload":
        return "workload"
    case = fields.get("cases", "").split(",")[0]
    return f"reset {case}" if fields.get("test") == "reset" else case


def passed(log):
    lines = [line for line in log.splitlines() if not line.startswith("- ")]
    return bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in log and "%Error" not in log


def apply(mutant, folder):
    shutil.copytree(RTL, folder)
    path = folder / mutant["file"]
    text = path.read_text()
    for old, new, count in mutant["edits"]:
        if text.count(old) != count:
            raise SystemExit(f"{mutant['name']}: {old!r} found {text.count(old)} times in {mutant['file']}, "
                             f"expected {count}")
        text = text.replace(old, new)
    path.write_text(text)


def run_mutant(mutant, folder, tools, timeout):
    """Returns the names of the runs that fail, or None when the mutant does not build."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    rtl = folder / "rtl"
    if mutant is None:
        shutil.copytree(RTL, rtl)
    else:
        apply(mutant, rtl)

    # Block testbench
    design = sorted(str(p) for p in rtl.glob("*.sv"))
    models = sorted(str(p) for p in (ROOT / "tb" / "models").glob("*.v"))
    obj = folder / "bench"
    command = (shlex.split(tools["verilate"]) + ["-Mdir", str(obj)] + design + models
               + [str(ROOT / "tb/trsm_tile_tb.sv")])
    with open(folder / "bench_build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None
    failures = []
    for index, plusargs in enumerate(tools["runs"]):
        try:
            result = subprocess.run([str(obj / "Vtrsm_tile_tb"), *plusargs.split(), f"+period_ns={tools['period']}"],
                                    cwd=ROOT, capture_output=True, text=True, timeout=timeout)
            log = result.stdout + result.stderr
            ok = result.returncode == 0 and passed(log)
        except subprocess.TimeoutExpired:
            log, ok = "time-out\n", False
        (folder / f"bench_{index}.log").write_text(log)
        if not ok:
            failures.append(f"tb {run_label(plusargs)}")
    if len(failures) == len(tools["runs"]):
        failures = ["tb all"]

    # Idle benches
    try:
        result = subprocess.run(["bash", str(ROOT / "tests/idle/run.sh")], cwd=ROOT, capture_output=True, text=True,
                                env={**tools["env"], "RTL": str(rtl), "OUT": str(folder / "idle"), "FAULTS": "0",
                                     "VERILATOR": tools["unit"]}, timeout=timeout * 5)
    except subprocess.TimeoutExpired:
        (folder / "idle.log").write_text("time-out\n")
        return failures + ["idle time-out"]
    (folder / "idle.log").write_text(result.stdout + result.stderr)
    if "FAIL build" in result.stdout:
        return None
    verdicts = re.findall(r"^(PASS|FAIL)  (\S+)", result.stdout, re.M)
    expected = tools.get("idle_runs")
    if not verdicts or (expected is not None and len(verdicts) != expected):
        raise SystemExit(f"{folder / 'idle.log'}: {len(verdicts)} bench verdicts, expected {expected}")
    tools["idle_runs"] = len(verdicts)
    failures += [f"idle {name}" for verdict, name in verdicts if verdict == "FAIL"]
    return failures


# WAKE TERMS
# On the unchanged RTL, counts the cycles of the wake runs in which each
# wake term is high, and in which it alone holds its group open. A term
# that is never alone leaves the gate as it was when it is dropped.
def wake_terms(folder, tools):
    obj = folder / "terms"
    models = sorted(str(p) for p in (ROOT / "tb" / "models").glob("*.v"))
    command = shlex.split(tools["unit"]) + [
        "--binary", "--timing", "-j", "1", "--timescale", "1ns/1ps", "-Wno-fatal", "--quiet",
        "--Mdir", str(obj), "--top-module", "idle_tb", *sorted(str(p) for p in RTL.glob("*.sv")), *models,
        str(ROOT / "tests/idle/idle_tb.sv"), str(ROOT / "tests/idle/wake_terms.sv")]
    with open(folder / "terms_build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise SystemExit(f"wake term build failed, see {folder / 'terms_build.log'}")
    cases = ",".join(sorted(p.name[:-len(".in.hex")] for p in (ROOT / "tests/cases").glob("*.in.hex")
                            if not p.name.startswith("probe_")))
    result = subprocess.run([str(obj / "Vidle_tb"), "+test=wake", f"+cases={cases}", "+idle=200",
                             f"+case_dir={ROOT / 'tests/cases'}"], cwd=ROOT, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (folder / "terms.log").write_text(log)
    if result.returncode != 0 or not passed(re.sub(r"^WAKE TERM .*\n", "", log, flags=re.M)):
        raise SystemExit(f"wake term run failed, see {folder / 'terms.log'}")
    counts = {f"{group} {term}": (int(high), int(alone)) for group, term, high, alone
              in re.findall(r"^WAKE TERM (\S+) (\S+) high (\d+) alone (\d+)$", log, re.M)}
    if not counts:
        raise SystemExit(f"no wake term counts in {folder / 'terms.log'}")
    return counts


# REPORT
def alone_note(mutant, counts):
    if "term" not in mutant:
        return ""
    high, alone = counts[mutant["term"]]
    return f"{alone:,} of {high:,}"


def write_table(path, rows, counts, commit):
    lines = [f"Made by tests/idle/mutants.py on the RTL of commit {commit}.", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - mutant", "     - change", "     - cycles alone", "     - caught by"]
    for mutant, failures in rows:
        if failures is None:
            caught = "does not build"
        elif failures:
            caught = ", ".join(failures)
        else:
            caught = f"survives: {SURVIVORS.get(mutant['name'], 'no reason known')}"
        lines += [f"   * - ``{mutant['name']}``", f"     - {mutant['change']}",
                  f"     - {alone_note(mutant, counts)}".rstrip(), f"     - {caught}"]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Mutation run over the idle clock gating of the RTL.")
    parser.add_argument("--out", default=str(ROOT / "build" / "idle_mutants"), help="build folder")
    parser.add_argument("--only", default="", help="comma-separated mutant names")
    parser.add_argument("--list", action="store_true", help="list the mutants and stop")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    args = parser.parse_args()

    table = mutant_table()
    names = [m["name"] for m in table]
    if len(set(names)) != len(names):
        sys.exit("two mutants share a name")
    if args.list:
        for mutant in table:
            print(f"{mutant['name']:48s} {mutant['change']}")
        return 0
    if args.only:
        wanted = args.only.split(",")
        unknown = [name for name in wanted if name not in names]
        if unknown:
            sys.exit(f"unknown mutants: {', '.join(unknown)}")
        table = [m for m in table if m["name"] in wanted]

    tools = {
        "verilate": make_value("SIM_VERILATE", "SIM_THREADS=1").strip(),
        "unit": make_value("SIM_UNIT").strip(),
        "period": make_value("SIM_PERIOD_NS").strip(),
        "runs": [line for line in make_value("SIM_RUNS").splitlines() if line.strip()],
        "env": dict(os.environ),
    }
    if len(tools["runs"]) != 10:
        sys.exit(f"SIM_RUNS holds {len(tools['runs'])} runs, expected 10")
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    dirty = subprocess.run(["git", "diff", "--quiet", "--", "rtl"], cwd=ROOT).returncode != 0
    if dirty:
        commit += " with changes not committed"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # The RTL as it stands must pass every run first.
    start = time.time()
    failures = run_mutant(None, out / "unchanged", tools, args.timeout)
    if failures != []:
        print(f"FAIL  unchanged RTL: {'does not build' if failures is None else ', '.join(failures)}")
        print("0 passed, 1 failed")
        return 1
    print(f"PASS  unchanged RTL passes all {len(tools['runs']) + tools['idle_runs']} runs "
          f"({time.time() - start:.0f} s)")
    counts = wake_terms(out / "unchanged", tools)
    for mutant in table:
        if "term" in mutant and mutant["term"] not in counts:
            sys.exit(f"no wake term count for {mutant['term']}")

    rows = []
    good = bad = 0
    for mutant in table:
        start = time.time()
        failures = run_mutant(mutant, out / mutant["name"], tools, args.timeout)
        rows.append((mutant, failures))
        survived = failures == []
        expected = mutant["name"] in SURVIVORS
        verdict = "survives" if survived else ("does not build" if failures is None else ", ".join(failures))
        if failures is not None and survived == expected:
            good += 1
            mark = "PASS"
        else:
            bad += 1
            mark = "FAIL"
        note = alone_note(mutant, counts)
        note = f", alone in {note} cycles" if note else ""
        print(f"{mark}  {mutant['name']:44s} {verdict}{note} ({time.time() - start:.0f} s)", flush=True)
    write_table(out / "mutants.rst", rows, counts, commit)
    print(f"table in {out / 'mutants.rst'}")
    print(f"{good} passed, {bad} failed")
    return 0 if bad == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/bin/bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/formal/status_clear
out=${OUT:-$root/build/formal_status}
mode=${1:-}

if [ "$mode" = fault ]; then
  work=$out/fault
  tasks="prove trace"
else
  work=$out/run
  tasks="prove prove_cut cover cover_tile"
fi
rm -rf "$work" && mkdir -p "$work"

# DESIGN FILES
# With the argument fault, a copy of stream_in.sv raises status_request
# without waiting for idle slots.
python3 - "$root" "$root/design.json" "$work" "$mode" <<'PY'
import json, os, sys
root, design, work, mode = sys.argv[1:]
spec = json.load(open(design))
files = [os.path.join(root, f) for f in spec["files"]]
files += [os.path.join(root, f) for f in spec["bench"]["files"] if "/models/" in f]
if mode == "fault":
    os.makedirs(os.path.join(work, "rtl"))
    copied = []
    for f in files:
        if f.endswith("stream_in.sv"):
            target = os.path.join(work, "rtl", "stream_in.sv")
            text = open(f).read()
            old = ("consume        = tiles_idle && status_ready && output_ready;\n"
                   "            status_request = tiles_idle && status_ready && output_ready;")
            if text.count(old) != 1:
                sys.exit("expected one STATUS_REQ request on idle slots, found %d" % text.count(old))
            new = ("consume        = status_ready && output_ready;\n"
                   "            status_request = status_ready && output_ready;")
            open(target, "w").write(text.replace(old, new))
            f = target
        copied.append(f)
    files = copied
files.append(os.path.join(root, "tests/formal/status_clear/status_clear_check.sv"))
missing = [f for f in files if not os.path.isfile(f)]
if missing:
    sys.exit("missing design files: " + " ".join(missing))
open(os.path.join(work, "files.f"), "w").write("\n".join(files) + "\n")
PY
cp "$here/status_clear.sby" "$work/"

# PROOF
# SBY, Yosys and Yices are open tools from the PATH. Every task is
# single-threaded, and at most four run at once.
start=$(date +%s)
(cd "$work" && sby -j 4 -f status_clear.sby $tasks > sby.log 2>&1) || true
seconds=$(( $(date +%s) - start ))

status () {
  local file=$work/status_clear_$1/status
  if [ -f "$file" ]; then cut -d' ' -f1 "$file"; else echo ERROR; fi
}

note () {
  local log=$work/status_clear_$1/logfile.txt
  if grep -q "successful proof by k-induction" "$log" 2>/dev/null; then
    echo "k-induction closed"
  elif grep -q "summary: .*reached cover statement" "$log" 2>/dev/null; then
    echo "$(grep -c "summary:   reached cover" "$log") covers reached, $(grep -c "summary:   unreached cover" "$log") unreached"
  elif grep -q "Temporal induction failed" "$log" 2>/dev/null; then
    echo "induction does not close, $(grep -h -m1 "failed assertion" "$log" | sed 's/.* at [./]*\/[^ ]*\/\([^/ ]*\)/at \1/')"
  elif grep -q "failed assertion" "$log" 2>/dev/null; then
    grep -h -m1 "failed assertion" "$log" | sed 's/.*summary: *//; s/ at [./]*\/[^ ]*\/\([^/ ]*\)/ at \1/'
  else
    echo "no result, see $log"
  fi
}

for task in $tasks; do
  printf '%-8s %-11s %s\n' "$(status "$task")" "$task" "$(note "$task")"
done

# VERDICT
exclusion=$(grep -n "assert (!(status_request && count_event))" "$here/status_clear_check.sv" | cut -d: -f1)
if [ "$mode" = fault ]; then
  if [ "$(status prove)" = PASS ]; then
    echo "The proof passed on the fault RTL, see $work/sby.log"
    exit 0
  fi
  if [ "$(status trace)" = FAIL ] && grep -q "failed assertion .*status_clear_check.sv:$exclusion\." "$work/status_clear_trace/logfile.txt"; then
    step=$(grep -h "Checking assertions in step" "$work/status_clear_trace/logfile.txt" | tail -1 | sed 's/.*step \([0-9]*\).*/\1/')
    echo "Counterexample: status_request and a count event in step $step, trace $work/status_clear_trace/engine_0/trace.vcd (${seconds} s)"
    echo "STATUS CLEAR PROOF ON REQUESTS WITH BUSY SLOTS FAIL"
  else
    echo "STATUS CLEAR PROOF ON REQUESTS WITH BUSY SLOTS UNDECIDED: no counterexample, see $work/sby.log"
  fi
  exit 1
fi

verdict=PASS
for task in $tasks; do
  case $(status "$task") in
    PASS) ;;
    FAIL) verdict=FAIL ;;
    *) [ $verdict = FAIL ] || verdict=UNDECIDED ;;
  esac
done
echo "STATUS CLEAR PROOF $verdict: $tasks in ${seconds} s, $work"
[ $verdict = PASS ]

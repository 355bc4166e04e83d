#!/usr/bin/env bash
# Idle clocking benches under Verilator. VERILATOR names another
# Verilator-compatible command, RTL another RTL folder (a mutant's), OUT the
# build folder. FAULTS=0 leaves out the runs on bad inputs.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/idle}
verilator=${VERILATOR:-verilator}
faults=${FAULTS:-1}
mkdir -p "$out"

passed=0
failed=0

# BUILD
rm -rf "$out/obj"
if ! $verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal --quiet \
    --Mdir "$out/obj" --top-module idle_tb \
    "$rtl"/*.sv "$root"/tb/models/*.v "$root/tests/idle/idle_tb.sv" >"$out/build.log" 2>&1; then
  tail -n 30 "$out/build.log"
  echo "FAIL build"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
# A run passes when it exits 0 and its last line is BENCH PASS.
bench () {
  local name=$1
  local log=$out/$name.log
  shift
  "$out/obj/Vidle_tb" +case_dir="$root/${case_dir:-tests/cases}" "$@" >"$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $name"
    grep '^FIGURE' "$log" | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    grep -m 1 'ERROR\|%Error\|BENCH FAIL' "$log" | cut -c 1-300 | sed 's/^/      /'
  fi
}

# A run on a bad input passes only when it fails with the expected message.
fault () {
  local name=$1
  local message=$2
  local log=$out/$name.log
  shift 2
  "$out/obj/Vidle_tb" +case_dir="$root/tests/cases" "$@" >"$log" 2>&1
  if grep -q '^BENCH FAIL' "$log" && grep -m 1 '^ERROR' "$log" | grep -q "$message"; then
    passed=$((passed + 1))
    echo "PASS  $name (fails as it must)"
    grep -m 1 '^ERROR' "$log" | cut -c 1-300 | sed 's/^/      /'
  else
    failed=$((failed + 1))
    echo "FAIL  $name (should fail with \"$message\")"
    grep -m 1 'ERROR\|BENCH' "$log" | cut -c 1-300 | sed 's/^/      /'
  fi
}

bench wake_open +test=wake +hold_open +latency_out="$out/wake_open.txt"
bench wake +test=wake +latency_ref="$out/wake_open.txt"

# Every other case of the release bench, with shorter idle stretches. The
# probe cases are left out, as the probes run them.
cases=$(cd "$root/tests/cases" && ls *.in.hex | sed 's/\.in\.hex$//' | grep -vx nb_lower | grep -v '^probe_' | paste -sd ,)
bench wake_all_open +test=wake +cases="$cases" +idle=200 +hold_open +latency_out="$out/wake_all_open.txt"
bench wake_all +test=wake +cases="$cases" +idle=200 +latency_ref="$out/wake_all_open.txt"

bench reset_idle +test=reset_idle
bench reset_wake +test=reset_wake
bench shift +test=shift
# A reset while the inversion of a factor with zero pivots runs, in each of
# the first 61 cycles after its offer, and a clean factor and tile at once
bench reset_recip +test=reset_recip +cases=probe_reset_pivot +last_delay=60

if [ "$faults" != 0 ]; then
  fault fault_open_gate "gate open in idle" +test=wake +hold_open +probe_idle=1
  fault fault_expected "differs from" +test=wake +corrupt_event=40
  fault fault_cost "wake-up cost" +test=wake +latency_ref="$out/wake_open.txt" +latency_bias=3
  fault fault_reset_edge "passed no edge while its reset copy" +test=reset_idle +hold_closed
  fault fault_reset_quiet "edges after its reset copy fell" +test=reset_idle +hold_open +probe_quiet=1
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Lane testbench under Verilator. VERILATOR names another Verilator-compatible
# command, MODEL another folder for the reference model (default: model/),
# SEED the seed of the random terms and RANDOM_TERMS their number (12,000),
# OUT the build folder (build/lane) and RTL_DIR the folder of the lane's RTL.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/lane}
vectors=$out/vectors
verilator=${VERILATOR:-verilator}
sources=("${RTL_DIR:-$root/rtl}"/fma_*.sv)
mkdir -p "$out"

passed=0
failed=0

# LINT
if verilator --lint-only -Wall --quiet --top-module fma_lane "${sources[@]}"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  echo "FAIL lint"
fi

# VECTORS
if ! python3 "$root/tests/lane/gen_vectors.py" --out "$vectors" ${MODEL:+--model "$MODEL"} ${SEED:+--seed "$SEED"} \
    ${RANDOM_TERMS:+--random "$RANDOM_TERMS"}; then
  echo "FAIL vectors"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# BENCH
log=$out/fma_lane_tb.log
rm -rf "$out/obj"
if ! $verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --quiet \
    --x-assign unique --x-initial unique \
    --Mdir "$out/obj" --top-module fma_lane_tb \
    "$root/tests/lane/fma_lane_tb.sv" "${sources[@]}" >"$out/build.log" 2>&1; then
  cat "$out/build.log"
  echo "FAIL build"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi
# Registers start from random values, as the datapath has no reset.
"$out/obj/Vfma_lane_tb" +vectors="$vectors" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} >"$log" 2>&1
status=$?
cat "$log"

# An assertion in the design stops the run, or at least sets its exit status.
# The total line only; the held rows line above it counts a share of the same checks.
checks=$(sed -n 's/^[0-9]* cycles, \([0-9]*\) checks passed, \([0-9]*\) failed$/\1 \2/p' "$log")
checks=${checks:-0 1}
passed=$((passed + ${checks% *}))
failed=$((failed + ${checks#* }))
if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$log"; then
  [ "${checks#* }" -eq 0 ] && failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Unit testbenches under Verilator. SWEEP=0x7F adds every significand under
# that sign and exponent field to the reciprocal run.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/units
vectors=$out/vectors
jobs=2
mkdir -p "$out"

passed=0
failed=0

record () {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# LINT
verilator --lint-only --quiet -Wall --top-module secded_decode "$root/rtl/secded_decode.sv" "$root/rtl/secded_encode.sv"
record $? "lint secded"
verilator --lint-only --quiet -Wall "$root/rtl/recip_unit.sv"
record $? "lint recip_unit"
verilator --lint-only --quiet -Wall "$root/rtl/sync_cell.sv"
record $? "lint sync_cell"

# VECTORS
if ! python3 "$root/tests/units/make_vectors.py" --out "$vectors" ${SWEEP:+--sweep "$SWEEP"}; then
  record 1 "vectors"
  echo "$passed passed, $failed failed"
  exit 1
fi

# BENCHES
build () {
  local top=$1
  shift
  mkdir -p "$out/obj/$top"
  ${VERILATOR:-verilator} --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal --quiet \
    --Mdir "$out/obj/$top" --top-module "$top" "$@" >"$out/$top.build.log" 2>&1 && return
  cat "$out/$top.build.log"
  record 1 "$top build"
  return 1
}

simulate () {
  local top=$1
  local log=$out/$2.log
  shift 2
  "$out/obj/$top/V$top" +vectors="$vectors" "$@" >"$log" 2>&1
  grep -v '^- ' "$log"
  grep -q '^PASS' "$log"
  record $? "$top $*"
}

bench () {
  build "$@" && simulate "$1" "$1"
}

bench secded_tb "$root/tests/units/secded_tb.sv" "$root/rtl/secded_encode.sv" "$root/rtl/secded_decode.sv"
bench recip_tb "$root/tests/units/recip_tb.sv" "$root/rtl/recip_unit.sv"
if [ -n "${SWEEP:-}" ]; then
  simulate recip_tb recip_sweep +set=recip_sweep
fi
bench sram_tb "$root/tests/units/sram_tb.sv" "$root/rtl/sram_256x128.sv" "$root/rtl/sram_256x32.sv" \
  "$root/tb/models/fakeram_256x128.v" "$root/tb/models/fakeram7_256x32.v"
bench cells_tb "$root/tests/units/cells_tb.sv" "$root/rtl/clock_gate.sv" "$root/rtl/sync_cell.sv" \
  "$root/tb/models/ICGx1_ASAP7_75t_R.v"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

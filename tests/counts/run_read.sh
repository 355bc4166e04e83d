#!/usr/bin/env bash
# The unit bench of the tile counts with the STATUS read (status_request).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl}
out=${OUT:-$root/build/counts/read}
verilator=${VERILATOR:-verilator}
mkdir -p "$out"

# BUILD
rm -rf "$out/obj"
if ! $verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --quiet \
    --Mdir "$out/obj" --top-module status_counts_tb \
    "$rtl/ctrl_status.sv" "$root/tests/counts/status_read_tb.sv" >"$out/build.log" 2>&1; then
  tail -n 30 "$out/build.log"
  echo "FAIL build"
  exit 1
fi

# RUN
"$out/obj/Vstatus_counts_tb" >"$out/status_counts.log" 2>&1
grep -v '^- ' "$out/status_counts.log"
[ "$(grep -c '^PASS' "$out/status_counts.log")" -eq 1 ] && ! grep -q '^ERROR\|%Error' "$out/status_counts.log"

#!/bin/bash
# Proofs that the two surviving mutants of the sign-off draw change no output.
# SBY names the formal tool; it is an open tool run from the PATH.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/formal}
rm -rf "$out" && mkdir -p "$out/rtl"
cp "$root"/rtl/fma_*.sv "$root"/rtl/sequencer.sv "$out/rtl/"

# Lane with the term-flag invariant placed before its endmodule
python3 - "$root/rtl/fma_lane.sv" "$root/tests/formal/lane_term_flags.svh" "$out/fma_lane.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
block = open(sys.argv[2]).read()
end = text.rindex("endmodule")
open(sys.argv[3], "w").write(text[:end] + block + "\n" + text[end:])
PY

# Sequencer without the clear of group at the start of a tile (mutant 100).
# With the argument fault the clear sets 1 instead, which must fail the proof.
python3 - "$root/rtl/sequencer.sv" "$out/sequencer_skip_clear.sv" "${1:-}" <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
starts = [i for i, line in enumerate(lines) if "if (tile_begin) begin" in line]
clears = [i for start in starts for i in range(start, start + 10) if lines[i].strip() == "group           <= 3'd0;"]
if len(clears) != 1:
    sys.exit("expected one clear of group after tile_begin, found %d" % len(clears))
clear = clears[0]
if len(sys.argv) > 3 and sys.argv[3] == "fault":
    lines[clear] = lines[clear].replace("3'd0", "3'd1")
else:
    del lines[clear]
text = "\n".join(lines).replace("module sequencer", "module sequencer_skip_clear", 1)
open(sys.argv[2], "w").write(text)
PY

status=0
proofs="lane_term_flags sequencer_group"
[ "${1:-}" = fault ] && proofs=sequencer_group
for proof in $proofs; do
  cp "$root/tests/formal/$proof.sby" "$out/"
  if (cd "$out" && sby -f "$proof.sby" > "$proof.log" 2>&1); then
    echo "PASS  $proof"
  else
    echo "FAIL  $proof (see $out/$proof.log)"; status=1
  fi
done
exit $status

#!/bin/bash
# Proofs that three surviving mutants of the sign-off draws change no output.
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

# ctrl_status whose inject_row resets to 8 (mutant 17 of release 1.8's draw).
# Both copies lose their assertion on status_request, which
# tests/formal/status_clear proves, so that every input sequence is
# compared. With the argument fault the mutant resets inject to 1 as well,
# which must fail the proof.
cp "$root/tests/formal/ctrl_inject_row_check.sv" "$out/"
python3 - "$root/rtl/ctrl_status.sv" "$out/ctrl_status.sv" "$out/ctrl_status_mutant.sv" "${1:-}" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
check = re.compile(r"  always @\(posedge clk\) begin\n    if \(!rst\) begin\n      assert \(!\(status_request[^\n]*\n    end\n  end\n")
if len(check.findall(text)) != 1:
    sys.exit("expected one assertion on status_request, found %d" % len(check.findall(text)))
text = check.sub("", text)
open(sys.argv[2], "w").write(text)
old = "      inject_row        <= 8'd0;\n"
if text.count(old) != 1:
    sys.exit("expected one reset of inject_row, found %d" % text.count(old))
text = text.replace(old, "      inject_row        <= 8'd8;\n")
if len(sys.argv) > 4 and sys.argv[4] == "fault":
    reset = "      inject            <= 1'b0;\n"
    if text.count(reset) != 1:
        sys.exit("expected one reset of inject, found %d" % text.count(reset))
    text = text.replace(reset, "      inject            <= 1'b1;\n")
open(sys.argv[3], "w").write(text.replace("module ctrl_status", "module ctrl_status_mutant", 1))
PY

status=0
proofs="lane_term_flags sequencer_group ctrl_inject_row"
[ "${1:-}" = fault ] && proofs="sequencer_group ctrl_inject_row"
for proof in $proofs; do
  cp "$root/tests/formal/$proof.sby" "$out/"
  if (cd "$out" && sby -f "$proof.sby" > "$proof.log" 2>&1); then
    echo "PASS  $proof"
  else
    echo "FAIL  $proof (see $out/$proof.log)"; status=1
  fi
done
exit $status

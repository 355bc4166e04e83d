#!/bin/bash
# Equivalence of the release 1.7 lane (tests/formal/release_1_7, or LANE_DIR)
# with the release 1.2 lane (tests/formal/release_1_2), with the loop opened
# at the registers that both keep. The lane of rtl/ holds its special word
# and T index rows, which this proof's pipeline rows cannot take; it is
# proved equal to the release 1.7 lane by lane_held_rows.sh, and the two
# proofs together make it equal to the release 1.2 lane.
#
# Both lanes are read by Yosys (an open tool, from the PATH). Every register
# outside stages 4 to 8 (stages 1 to 3, the hold and T registers, the
# outputs) becomes an input for its output and an output for its input, so
# the loop is cut at the stage 1 registers and both sides read the same
# register values. Between those registers lie the datapath of stages 4 to 8
# and the rounding, cut differently in the two lanes. Each side is first
# checked to be a pipeline of exactly five register rows there: every
# register of stage k is fed only by registers of stage k - 1 (stage 3 for
# stage 4), and the kept registers and the outputs only by stage 8 among
# stages 4 to 8. With the same latency on every path, the two sides are
# equal as sequential circuits exactly when they are equal with those rows
# made wires, so the rows become wires, and ABC proves the combinational
# miter of every output and every kept register input. Stages 4, 6 and 7 are
# those rows; stage 5 (the sum) and stage 8 hold the same values in both
# lanes and are kept, which splits the proof at them.
#
# With the argument fault, the alignment sticky (tail) of the lane is
# lost on its way to stage 4 (ANDed with the carry-in, which is 0 whenever the
# tail is 1), which must fail the proof. The folder is
# build/formal_lane, or OUT.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/formal_lane}
rm -rf "$out" && mkdir -p "$out/old" "$out/new"
cp "$root"/tests/formal/release_1_2/fma_*.sv "$out/old/"
cp "${LANE_DIR:-$root/tests/formal/release_1_7}"/fma_*.sv "$out/new/"
if [ "${1:-}" = fault ]; then
  python3 - "$out/new/fma_lane.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "stage4_tail         <= stage3_tail;"
if text.count(old) != 1:
    sys.exit("expected one stage 4 tail register, found %d" % text.count(old))
open(path, "w").write(text.replace(old, "stage4_tail         <= stage3_tail & stage3_carry_in;"))
PY
fi

cat > "$out/row_to_wire.v" <<'V'
(* techmap_celltype = "$dff" *)
module row_to_wire (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  assign Q = D;
endmodule
V

side () {
  local folder=$1 name=$2
  echo "read_slang -top fma_lane $(ls "$out/$folder"/fma_*.sv | tr '\n' ' ')"
  cat <<YS
hierarchy -top fma_lane
proc; flatten; memory; dffunmap; opt_clean
chformal -remove
select -set named w:stage* w:hold w:t_word* w:out_* i:* o:*
rename -hide w:* @named %d
opt_clean
select -set row_names w:stage4_* w:stage6_* w:stage7_*
select -set rows @row_names %ci1:+\$dff[Q] t:\$dff %i
select -set kept t:\$dff @rows %d
YS
  for stage in 3 4 5 6 7 8; do
    echo "select -set s$stage w:stage${stage}_* %ci1:+\$dff[Q] t:\$dff %i"
    echo "select -assert-any @s$stage"
  done
  cat <<YS
select -assert-none @s4 %x:+[D] @s4 %d %ci*:-\$dff[D,CLK] t:\$dff %i @s3 %d
select -assert-none @s6 %x:+[D] @s6 %d %ci*:-\$dff[D,CLK] t:\$dff %i @s5 %d
select -assert-none @s7 %x:+[D] @s7 %d %ci*:-\$dff[D,CLK] t:\$dff %i @s6 %d
select -assert-none @s5 %x:+[D] @s5 %d %ci*:-\$dff[D,CLK] @rows %i @s4 %d
select -assert-none @s8 %x:+[D] @s8 %d %ci*:-\$dff[D,CLK] @rows %i @s7 %d
select -assert-none @kept @s5 %d @s8 %d %x:+[D] @kept %d o:* %u %ci*:-\$dff[D,CLK] @rows %i
expose -evert-dff t:\$dff @kept %i
techmap -map $out/row_to_wire.v t:\$dff @rows %i
opt_clean
select -assert-none t:\$dff
rename fma_lane $name
design -stash $name
YS
}

{
  side old gold
  side new gate
  cat <<YS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt -fast
stat
flatten; techmap; opt -fast; aigmap
write_aiger -zinit miter.aig
YS
} > "$out/proof.ys"

cd "$out"
status=0
yosys -q -l proof.log proof.ys > yosys.out 2>&1 || status=$?
# ABC (yosys-abc, shipped with Yosys) proves the miter's outputs constant 0
# by SAT sweeping. UNSATISFIABLE is the proof; SATISFIABLE is a difference.
if [ "$status" -eq 0 ]; then
  timeout 1800 yosys-abc -c "read_aiger miter.aig; print_stats; strash; iprove -v" > abc.log 2>&1 || status=$?
fi
if [ "$status" -eq 0 ] && grep -q "^UNSATISFIABLE" abc.log; then
  echo "LANE PROOF PASS: the release 1.7 lane equals the release 1.2 lane ($(grep -m1 'i/o =' abc.log | sed 's/.*i\/o/i\/o/' | tr -s ' ')), $out"
  exit 0
fi
grep -hE "ERROR|SATISFIABLE|UNDECIDED" proof.log yosys.out abc.log 2>/dev/null | head -5 || true
if [ "$status" -eq 0 ] && grep -q "^SATISFIABLE" abc.log; then
  echo "The lanes differ: ABC found inputs that tell them apart, see $out/abc.log"
  echo "LANE PROOF FAIL"
else
  echo "LANE PROOF UNDECIDED: the proof did not run to an answer, see $out/proof.log and $out/abc.log"
fi
exit 1

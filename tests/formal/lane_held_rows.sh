#!/bin/bash
# Equivalence of the lane with the release 1.7 lane (tests/formal/release_1_7),
# whose special word and T index rows take a new value on every cycle, where
# the lane holds them behind the flags that read them. The lane's signalling
# NaN term of the invalid flag is tied to 0 first.
#
# Both lanes are read by Yosys (an open tool, from the PATH). The held rows
# (stage2_special_word to stage8_special_word, stage1_index to stage8_index)
# and the flag rows that enable and read them (stage2_special to
# stage8_special, stage1_capture to stage8_capture) stay registers. Every
# other register becomes a cut: an input for its output, shared by the two
# lanes, and an output for its input, compared between them. Each side is
# first checked to hold exactly the held and flag rows named above and no
# other register. The miter of the two lanes, with every cut register's
# input and every output compared, is then proved by ABC's dprove
# (sequential equivalence by signal correspondence and induction) from a
# start in which every register is 0 in both lanes. Since the cut registers
# take equal inputs in every cycle, they hold equal values in the whole
# lanes too, so the lanes are equal as sequential circuits from that start.
#
# With the lane proof against release 1.2 (lane_rebalance.sh, which takes the
# release 1.7 lane), this makes the lane equal to the release 1.2 lane.
#
# With the argument fault, the stage 5 special word is enabled by the stage 4
# capture flag in place of its special flag, which must fail the proof. The
# folder is build/formal_held, or OUT.
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/formal_held}
rm -rf "$out" && mkdir -p "$out/old" "$out/new"
cp "$root"/tests/formal/release_1_7/fma_*.sv "$out/old/"
cp "${LANE_DIR:-$root/rtl}"/fma_*.sv "$out/new/"

# The signalling-NaN term of the invalid flag (release 1.9) is tied to 0,
# so the proof shows that nothing else of the lane changed. The lane bench
# checks the term itself against the model.
python3 - "$out/new/fma_special.sv" <<'PY'
import re
import sys
path = sys.argv[1]
text = open(path).read()
term = re.compile(r"^  assign signalling   = .*;$", re.M)
if len(term.findall(text)) != 1:
    sys.exit("expected one signalling term, found %d" % len(term.findall(text)))
open(path, "w").write(term.sub("  assign signalling   = 1'b0;", text))
PY
if [ "${1:-}" = fault ]; then
  python3 - "$out/new/fma_lane.sv" <<'PY'
import sys
path = sys.argv[1]
text = open(path).read()
old = "if (stage4_special) stage5_special_word <= stage4_special_word;"
if text.count(old) != 1:
    sys.exit("expected one held stage 5 special word, found %d" % text.count(old))
open(path, "w").write(text.replace(old, "if (stage4_capture) stage5_special_word <= stage4_special_word;"))
PY
fi

side () {
  local folder=$1 name=$2
  echo "read_slang -top fma_lane $(ls "$out/$folder"/fma_*.sv | tr '\n' ' ')"
  cat <<YS
hierarchy -top fma_lane
proc; flatten; memory; opt_clean
chformal -remove
dffunmap
select -set named w:stage* w:hold w:t_word* w:out_* i:* o:*
rename -hide w:* @named %d
opt_clean
select -set held_names w:stage*_special_word w:stage*_index w:stage*_special w:stage*_capture
select -set held @held_names %ci1:+\$dff[Q] t:\$dff %i
YS
  # Each held or flag row is one register of its own width, and nothing
  # else stays a register.
  for stage in 2 3 4 5 6 7 8; do
    echo "select -assert-count 1 w:stage${stage}_special_word %ci1:+\$dff[Q] t:\$dff r:WIDTH=32 %i %i"
    echo "select -assert-count 1 w:stage${stage}_special %ci1:+\$dff[Q] t:\$dff %i"
  done
  for stage in 1 2 3 4 5 6 7 8; do
    echo "select -assert-count 1 w:stage${stage}_index %ci1:+\$dff[Q] t:\$dff r:WIDTH=3 %i %i"
    echo "select -assert-count 1 w:stage${stage}_capture %ci1:+\$dff[Q] t:\$dff %i"
  done
  cat <<YS
select -set cut t:\$dff @held %d
select -assert-any @cut
expose -evert-dff @cut
opt_clean
select -assert-count 30 t:\$dff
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
miter -equiv -flatten gold gate miter
hierarchy -top miter
flatten; techmap; opt -fast -nodffe -nosdff; dffunmap; setundef -zero; setundef -init -zero; aigmap
stat
write_aiger -zinit miter.aig
YS
} > "$out/proof.ys"

cd "$out"
status=0
yosys -q -l proof.log proof.ys > yosys.out 2>&1 || status=$?
# "Networks are equivalent" is the proof; "not equivalent" is a difference,
# anything else no answer.
if [ "$status" -eq 0 ]; then
  timeout 1800 yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > abc.log 2>&1 || status=$?
fi
if [ "$status" -eq 0 ] && grep -q "^Networks are equivalent" abc.log; then
  echo "HELD ROWS PROOF PASS: the lane, its signalling term tied to 0, equals the release 1.7 lane ($(grep -m1 'i/o =' abc.log | sed 's/.*i\/o/i\/o/' | tr -s ' ')), $out"
  exit 0
fi
grep -hE "ERROR|Networks are" proof.log yosys.out abc.log 2>/dev/null | head -5 || true
if [ "$status" -eq 0 ] && grep -q "^Networks are not equivalent" abc.log; then
  echo "The lanes differ: ABC found inputs that tell them apart, see $out/abc.log"
  echo "HELD ROWS PROOF FAIL"
else
  echo "HELD ROWS PROOF UNDECIDED: the proof did not run to an answer, see $out/proof.log and $out/abc.log"
fi
exit 1

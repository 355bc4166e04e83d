Release 1.8
===========

Release 1.8 takes power out of the standard cells' full load at 800 ps,
with release 1.7's outline, pins and LEF. Three changes carry it: the lane's
special word and T index rows are held behind the flags that read them
(an RTL change after the freeze of 2e6a07a), the clock tree is built with
leaves at a higher slew and clock nets at twice the spacing, and the repair
on the routed wires stops at the margin that the timer comparison gives.

Where the power was
-------------------

Release 1.7's idle-power report (release_1_7, the clean-checkout run of
f501129) split the standard cells' 20.103 mW at full load into registers
9.840 mW, clock tree 4.763, logic 5.221 and clock gates 0.280. ``make
report-power`` reads the same check folder by register row
(``release_1_8/power_rows_release_1_7.rpt``). The lanes' rows took 8.808 mW.
Of these, the special word of stages 2 to 8 (896 flops, 1.623 mW) is read
only where the stage's special flag is set, in 10.5% of the workload's
cycles, and the T index of stages 1 to 8 (96 flops, 0.189 mW) only by a T
capture, in 2.7%. Every other lane row is read on each term slot, 89.5% of
the cycles, and the T words and the hold register already load behind their
enables. Those two rows are the ones held.

Runs
----

Each run is a whole flow to the final database and ``make
check-idle-power`` on it (standard cells at SS with the workload's
activity, mW). The mean arrival is the tree stage's placement estimate
(release 1.7: 192.8 ps at FF, 350.5 ps at SS); "fl" setup is the flow's own
reading on its final database, in ps.

===========  ========================================  =====  =====  =====  ======  ======  =============  =======
run          change, on the run above unless named     tree   regs   logic  cells   idle    mean FF / SS   setup
===========  ========================================  =====  =====  =====  ======  ======  =============  =======
release_1_7  (reference)                               4.763  9.840  5.221  20.103  0.857   192.8 / 350.5  +44.0
a            special word and index rows held          5.503  8.194  5.129  19.170  0.768   191.7 / 346.5  +33.4 fl
b1           a; setup margin 15, recovery floor 15     5.502  8.210  4.952  19.008  0.756   191.7 / 346.5  +8.3 fl
c1           a; leaf slew limit 65, eight buffer sizes 4.459  8.132  5.409  18.342  0.780   212.1 / 389.2  +39.6 fl
c2           a; eight buffer sizes                     4.507  8.154  5.320  18.326  0.666   210.0 / 383.1  +41.3 fl
c3           a; leaf slew 52, eight buffer sizes       3.711  8.124  5.270  17.454  0.689   209.0 / 384.5  +20.7 fl
c4           a; leaf slew 52                           3.964  8.109  5.337  17.755  0.757   199.7 / 367.2  +40.5 fl
c5           a; leaf slew 45                           3.953  8.130  5.179  17.608  0.780   194.9 / 351.9  +40.8 fl
c6           a; leaf slew 52, BUFx16f root, NDR full   4.645  8.133  5.376  18.496  0.713   193.8 / 348.3  +40.3 fl
c7           c5; NDR on every upper level              3.944  8.131  5.192  17.612  0.778   194.9 / 351.9  +41.2 fl
c8           c7; every clock net at twice the spacing  3.913  8.139  5.144  17.542  0.774   194.9 / 351.9  +39.8 fl
closure_1_8a c8's tree; margin and floor 15     3.913  8.175  4.951  17.383  0.764   194.9 / 351.9  +12.7
closure_1_8  margin and floor 18, twins keep wires     3.913  8.176  4.953  17.387  0.764   194.9 / 351.9  +19.8
===========  ========================================  =====  =====  =====  ======  ======  =============  =======

Runs a to c8 ran on the RTL of d00659f, each in a folder of its own with
the tree stage's or the ECO's script edited for the run; b1 and the c runs
reuse a's database up to placement (b1 up to routing). closure_1_8a is
``make signoff SIGNOFF_FLAGS=--record`` at 87ce637 and closure_1_8 the same
at 88c9926; their setup is sign-off's. Between them, a flow with margin and
floor 18 and the old rerouting (not signed off) ended the first ECO round at
+18.1 ps, lost 1.8 ps when the round rerouted 5,584 nets, and ended at
+16.2 ps on the flow's timer.

What each change gained, on its own layout:

- Held rows (a): registers 9.840 to 8.194 mW, the special word rows alone
  1.623 to 0.205 mW and the index rows 0.189 to 0.010 mW. The 88 new fine
  gates took 0.064 mW, and the tree built below them 0.740 mW more
  (1,049 cells against 954), so the cells fell by 0.933 mW.
- Margins (b1): 0.162 mW, nearly all logic (fewer repair buffers, more
  cells back at RVT).
- Leaf slew (c5): the tree fell from 5.503 to 3.953 mW, with 859 cells and
  the mean arrival within 2.1 ps of release 1.7's estimate. Leaves aimed at
  52 ps (c4) gave the same power and moved the mean by 17 ps at SS, and the
  library's smaller buffers (c1 to c3) slowed the tree by 34 to 43 ps at SS;
  a BUFx16f root (c6) put 382 of them into the tree and cost 0.7 mW. None of
  those was kept.
- Spacing: non-default rules on every upper level (c7) changed nothing
  measurable; every clock net at twice the spacing, leaves included (c8),
  took 0.031 mW off the tree and routed without violations. The clock
  layers stay M4 to M7; other layer ranges were not tried.

The tree builder clusters the sinks of each leaf up to the slew aim and
sizes every buffer to its load; the leaf slew is therefore what sets the
sinks per leaf and the leaf drive.

Before and after
----------------

Standard cells at SS with the workload's activity (mW), release_1_7
against closure_1_8:

================  ====================  ====================
group             release 1.7           release 1.8
================  ====================  ====================
registers         9,858, 9.840 / 0.108  9,858, 8.176 / 0.107
clock tree        954, 4.763 / 0.629    859, 3.913 / 0.542
logic             29,429, 5.221 / 0.085 28,872, 4.953 / 0.077
clock gates       418, 0.280 / 0.035    506, 0.346 / 0.038
standard cells    20.103 / 0.857        17.387 / 0.764
SRAMs, estimate   3.750 / 1.031         3.750 / 1.031
block, estimate   23.854 / 1.888        21.137 / 1.795
================  ====================  ====================

Each entry is cells, full load / idle. The lanes' register rows at full
load (``release_1_8/power_rows_*.rpt``; flops over the four lanes):

===========================  =====  ===========  ===========
rows                         flops  release 1.7  release 1.8
===========================  =====  ===========  ===========
special word, stages 2 to 8  896    1.623        0.205
T index, stages 1 to 8       96     0.189        0.010
stage 1                      420    0.747        0.691
stage 2                      536    0.966        0.767
stage 3                      1,112  2.117        1.890
stage 4                      652    1.333        1.092
stage 5                      508    0.983        0.760
stage 6                      504    0.918        0.693
stage 7                      424    0.780        0.554
stage 8                      364    0.660        0.423
T words, hold register       1,152  0.254        0.254
all lane rows                5,813  8.808        7.173
===========================  =====  ===========  ===========

The stage totals hold the special word and index rows of their stage.
Sign-off's own power figure (TT, with the SRAMs at the limits file's
3.0 and 1.0 mW) went from 44.922 to 41.534 mW.

Held rows
---------

Commit d00659f holds stage2_special_word to stage8_special_word behind the
special flag of the stage before, and stage1_index to stage8_index behind
the capture flag. Synthesis gives each word row two fine gates of 16 bits
and each index row one, 88 gates in all (418 to 506), all below the lane
gates. ``make check-gate-timing`` on closure_1_8 reads the inferred gates'
enables at +19.8 ps at SS at worst (clockgate$_135, one of the skid
buffer's gates on a port feed), over the floor of 15 ps. The new gates'
enables are the special and capture flags of the stage before, and for
stage 2's word the special logic of stage 1.

The lane bench's new case (924 cycles, 917 checks) and the two-step lane
proof are in ``doc/verification.rst``, section "Held rows of release 1.8".
The lane bench gives 36,037 checks, ``make test-lane-long`` 1,460,970.
Sign-off's mutant draw moved with the RTL: of 30 mutants over all modules
26 are caught (release 1.7: 27), and 17 of 20 in control logic. The new
survivor 17 resets ctrl_status.inject_row to 8; the RHS bank reads that
row only with inject, which resets to 0 and loads with it, and
``tests/formal/ctrl_inject_row.sby`` proves the copy equal on every input
sequence (``make prove-survivors``, with a fault that must fail).

The tree
--------

``make report-power`` on release_1_7 and closure_1_8
(``release_1_8/clock_tree_*.rpt``), at SS with the workload's activity:

==============  =================  =================
buffers         release 1.7        release 1.8
==============  =================  =================
BUFx12f         524, 2.184 mW      520, 1.911 mW
BUFx8           295, 2.280 mW      151, 1.340 mW
BUFx4           135, 0.298 mW      188, 0.662 mW
leaf            673, 2.741 mW      631, 2.088 mW
inner           281, 2.022 mW      228, 1.824 mW
free root       96, 0.620 mW       77, 0.534 mW
all             954, 4.763 mW      859, 3.913 mW
sinks a leaf    14.3 (1 to 34)     15.1 (1 to 32)
clock gates     418                506
==============  =================  =================

By level (cells, full load in mW), level 1 at clk and a gate counting as a
level:

=====  ============  ============
level  release 1.7   release 1.8
=====  ============  ============
1-3    5, 0.072      4, 0.060
4      16, 0.122     9, 0.083
5      14, 0.115     11, 0.127
6      24, 0.273     28, 0.270
7      115, 1.031    78, 0.870
8      332, 2.289    264, 1.543
9      429, 0.818    410, 0.923
10     19, 0.042     55, 0.038
=====  ============  ============

The free root is the part of the tree that runs in the idle state. No gate
moved: the lane, group and SRAM gates go to the middle of their sinks as in
release 1.7, and the fine gates stay where placement puts them. The free
root fell from 96 cells and 0.620 mW to 77 cells and 0.534 mW.

Sign-off reads a clock slew of 43.1 ps at TT (release 1.7: 33.8 ps; limit
60 ps) and a skew of 69.2 ps.

The two timers
--------------

``make check-timer-compare`` on release 1.8's first routed layout
(closure_1_8a) and on closure_1_8 (``release_1_8/timer_compare_*.rpt``).
Gap = the flow's slack less sign-off's on the 200 worst endpoints; mean,
least and most, in ps:

============  =====  ============  ======================  ======================
layout        check  class         gap                     extraction
============  =====  ============  ======================  ======================
closure_1_8a  setup  bank (70)     -5.5  (-9.9 to +1.4)    -5.4  (-9.9 to +1.6)
closure_1_8a  setup  gate (2)      -5.9  (-9.7 to -2.1)    -4.2  (-8.7 to +0.4)
closure_1_8a  setup  lane (95)     -6.4  (-14.0 to -2.1)   -5.6  (-13.6 to -2.1)
closure_1_8a  setup  other (33)    -7.8  (-12.5 to -3.3)   -6.7  (-9.9 to -2.7)
closure_1_8a  hold   all (200)     +0.6  (-0.3 to +3.4)    +0.6  (-0.3 to +3.2)
closure_1_8   setup  bank (73)     -5.5  (-9.7 to +2.5)    -5.4  (-9.6 to +2.6)
closure_1_8   setup  lane (84)     -6.1  (-14.5 to -2.2)   -5.6  (-14.2 to -2.3)
closure_1_8   hold   all (200)     +0.6  (-0.4 to +3.2)    +0.6  (-0.4 to +3.1)
============  =====  ============  ======================  ======================

On closure_1_8a the repair stopped at +15 ps on the flow's timer; the first
round's rerouting took the flow to +14.2 ps, which the second round did not
repair, and the final database read +14.1 ps. Sign-off
read +12.7 ps at u_rhs_bank.tile_uncorrectable, a bank path that the flow
reads 1.4 ps above sign-off. The margin by class is therefore 16.4 ps for
bank paths and 15 ps for the rest (no credit where the flow reads lower).
The repair and the threshold recovery take one margin, the larger, with room
for the rerouting: 18 ps. Hold stays at 14 ps on the routed wires; the flow
reads hold at most 3.4 ps above sign-off.

The rerouting also changed: a cell that the recovery returns to RVT keeps
its wires, since the kit's RVT, LVT and SLVT cells have the same outline
and pins. The first ECO round then reroutes 198 nets instead of 5,584, and
closure_1_8's flow ends at +18.4 ps; sign-off reads +19.8 ps.

Leakage
-------

``make check-vt`` at SS against the same cells at RVT:

=========================  ======================  =========  =========
layout                     cells (LVT, SLVT)       leakage    added
=========================  ======================  =========  =========
after placement repair     38,832 (3,960, 140)     0.105 mW   0.035 mW
after routed repair        40,095 (2,251, 82)      0.105 mW   0.029 mW
=========================  ======================  =========  =========

SLVT is 0.20% of the cells after routing, all from synthesis.

Lanes
-----

closure_1_8's stage report: four-lane spread 14.8 ps. Each lane's own
spread, with its slowest and fastest stage from the report's worst paths.
The repair now stops at 18 ps, so a stage whose paths keep more slack than
that keeps it, and stage 8 (the fine shift and exponent) is the fast stage
of lanes 0 and 2:

====  ======  ==============================================================
lane  spread  cause
====  ======  ==============================================================
0     76.9    stage 1 (717.8 ps, the loop return from stage8_fraction)
              against stage 8 (641.0 ps)
1     21.8    stage 3 (712.8 ps) against stage 1 (691.0 ps)
2     66.7    stage 4 (718.3 ps, stage3_row0 to stage4_low_carry) against
              stage 8 (651.6 ps)
3     35.6    stage 3 (712.8 ps) against stage 7 (677.2 ps)
====  ======  ==============================================================

Seeds
-----

``make seed SEED=2`` and ``SEED=3`` on 88c9926, each timed by sign-off's
timing group with its own folder, and measured by the idle-power check:

=======  ==============  =======  ==========  =========  ==============
seed     setup / hold    spread   port skew   full load  mean FF / SS
=======  ==============  =======  ==========  =========  ==============
2        +23.4 / +13.1   25.4     36.4 ps     18.089     229.0 / 416.8
3        +24.2 / +12.4   26.8     44.0 ps     18.072     205.8 / 371.7
=======  ==============  =======  ==========  =========  ==============

The mean arrival is the tree stage's estimate, the full load the
idle-power check's (standard cells, mW). Both seeds meet setup, hold and
the lane spread, and both draw more than the release layout (17.387 mW),
mostly in the tree (4.378 and 4.267 mW against 3.913).

Seed 2's port registers now keep inside sign-off's window (36.4 ps against
40; release 1.7's seed2_c read 46.1 ps). Seed 3 misses it: 112 of 529 port
registers lead the mean by up to 44.0 ps at SS (u_stream_in.skid[110]),
and sign-off's clocks check fails on that item alone. The cause is the one
of release 1.7's seed 2: the tree stage sets the port feeds on a placement
estimate, in which seed 3's registers led by at most 20.7 ps at SS against
the 12 ps that the feed check allows for the routing's addition, and no
feed could move down without another register lagging by more than the
window; routing then added about 23 ps. The release layout reads 29.7 ps.

The seeds' trees are also slower: seed 2's clock latency reads 357 ps at
sign-off and seed 3's 329 ps, against 319 ps on closure_1_8 and 319 ps on
release 1.7. A seed is therefore not a drop-in for release 1.7's clock tree
without its own comparison; only the release layout is compared.

Drop-in
-------

``make handoff-drop-in`` on closure_1_8's views against release 1.7's
(``release_1_8/drop_in_closure_1_8.txt``):

=========================================  ================  ================
figure                                     FF (limit 5 ps)   SS (limit 10 ps)
=========================================  ================  ================
mean clock arrival at the registers        174.2 to 175.0    317.8 to 317.7
clk's max_clock_tree_path, worst table     +5.5              +10.1
clk's min_clock_tree_path, worst table     +2.9              +1.9
in_data hold constraint, median (range)    -10.7 (-27.9 to +4.4)    -20.3
in_data setup constraint, median (range)   +10.0 (-8.7 to +23.2)    +17.5
out_data clock to output, early, median    -5.1 (-19.6 to +16.0)    -11.6
=========================================  ================  ================

The pin figures are taken at a clock and input slew of 20 ps and a load of
4 fF. The mean arrival passes; the latest insertion path misses by 0.5 ps at
FF and 0.1 ps at SS; the arcs of every pin group miss. The port registers
that take in_data lead the mean by 10.6 to 16.9 ps at FF, where release 1.7's
led by -3.0 to 13.2 ps, so in_data needs about 10 ps more setup and 11 ps
less hold at the pin. The output registers sit on the free tree and each
takes the arrival of its own leaf, which a new tree moves by up to about
20 ps either way. A chip that swaps the tile in needs no change of its tree
for the mean, but must time its ports again with release 1.8's views: an
out_data bit can leave up to 19.6 ps earlier at FF than release 1.7's.

A trial on bd6bce0 (port_p1) aimed the port feeds at a lead of 20 ps at FF
instead of 30. The tree stage chose the same nets for every feed and the
flow gave closure_1_8's DEF byte for byte: the feeds' taps come in steps of
a tree level, about 20 ps at FF, so the aim alone cannot move the in_data
registers by 10 ps. Matching each pin within 5 ps would need per-port
delay or clock control on the routed layout, which the flow does not have.

Release run
-----------

release_1_8: ``make signoff SIGNOFF_FLAGS=--release``, ``make handoff``,
``make handoff-readback`` and ``make handoff-drop-in`` on a clean clone of
7a8e995 (the release commit, which drops ``tb/pending``) with an empty HOME,
18.4 minutes in all:

- It rebuilt closure_1_8's layout byte for byte: DEF 2224dca144ba, GDS
  3595ec20f994.
- SIGNOFF PASS under the release bars: 29 checks (lock 3 of 3, record 21
  of 21; frozen, antenna, rebuilt, levels and faults not applicable), with
  the same figures as closure_1_8.
- Every own check passed, and ``make equiv-final`` gave EQUIVALENT.
- ``make handoff``: PORTS AGREE for both modes at both corners (360 ports
  within 0.5 ps), LEF COMPARE PASS against release 1.7's LEF.
- ``make handoff-readback``: READBACK PASS; every stream port holds at FF in
  the test top, out_data by 2.5 ps, out_valid by 40.3 ps.
- ``make handoff-drop-in``: DROP-IN FAIL, as on closure_1_8 (section
  "Drop-in"): the mean arrival passes, clk's latest insertion path and the
  pin arcs miss.

An earlier run of the same commit in a clone outside the project's
workspace (release_1_8a) gave the same layout and results, but sign-off
found no lock to compare with there and counted its lock check as not
applicable (28 checks); ``signoff lock`` on that clone against the lock
passed. It is not the release record.

CI (``.ci/run`` on a clean clone of 7a8e995 with an empty HOME, three cores)
passed in 20.3 minutes with 26 fault targets caught and none missed,
prove-lane-held-fault among them.

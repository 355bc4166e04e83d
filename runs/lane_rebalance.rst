Lane rebalance (release 1.3)
============================

Release 1.2 met the lane stage rule on its adopted layout (74.2 ps against
83.3 ps) but missed it on two of three further placement seeds (100.7 and
86.8 ps). Its stages 3 to 5 held 40 to 75 ps more than stages 2, 7 and 8,
which left little room for the sizing that varies from lane to lane and
seed to seed. Release 1.3 moves register rows of ``fma_lane`` to even the
stages. This record gives the cuts, the runs that chose them and the
figures before and after. The specification's section "Lane pipeline" gives
the resulting stages.

How the runs were made
----------------------

Each candidate was a copy of ``rtl/fma_lane.sv`` with one or more moves.
It was built in a copy of the working tree without its Git folder
(``/var/cache/trsm/exp/NAME``) by ``make final`` and judged by ``make
check-lanes`` on the final DEF and SPEF, the routed stage check, with the
lane bench run on the same copy. The seed is the placer's
(``FLOW_PLACE_SEED``; the flow's own is 1). The flow gave the same netlist,
layout and figures on three and on eight threads (g1 and g1t8s1 below), so
thread counts differ between runs without changing a figure. "flow setup"
is the flow's own worst setup slack after the ECO, which reads 2 to 4 ps
below sign-off's. Synthesis of the changed lane redraws its cells, so
stages whose logic did not change still moved by up to 70 ps between runs.

Moves tried
-----------

=====  ==================================================================
move   change
=====  ==================================================================
m1     stage 7 shifts by multiples of 8 and keeps 31 places; stage 8
       shifts by 0 to 7 places
m2     the trailing-zero count moves from the sum in stage 6 to the
       magnitude in stage 7 (negation keeps the trailing zeros); 7 flops
       fewer a lane
m3     the low sum of stage 4 covers 16 places in place of 24, stage 5
       the rest; 8 flops more a lane
m4     stage 5 forms places 50 to 74 as the addend less one, the addend,
       or the addend plus one, chosen by the carry and stage 4's top bit,
       in place of the full sum
m5     stage 7 shifts by multiples of 16 and keeps 39 places; stage 8
       shifts by 0 to 15 places; 12 flops more a lane
m6     stage 7 shifts by multiples of 32 and keeps 55 places; stage 8
       shifts by 0 to 31 places; 28 flops more a lane
=====  ==================================================================

Four-lane worst path into each stage on the routed layout, seed 1 unless
named (ps):

=========  ===========  =====  =====  =====  =====  =====  =====  =====  =====  ======  ==========
run        moves        1      2      3      4      5      6      7      8      spread  flow setup
=========  ===========  =====  =====  =====  =====  =====  =====  =====  =====  ======  ==========
base       release 1.2  695.8  678.0  717.7  730.1  727.2  696.1  677.2  655.9  74.2    39.4
e1         m1           708.1  699.7  714.7  728.7  718.1  697.7  708.5  649.1  79.6    39.4
e2         m2           693.2  714.6  719.6  738.2  721.7  702.2  715.8  642.5  95.7    34.9
e3         m3           710.7  719.4  714.6  724.2  717.6  712.7  722.2  651.5  72.7    37.2
e4         m4           n/a    n/a    n/a    n/a    n/a    n/a    n/a    n/a    n/a     n/a
e5         m1 to m4     729.7  729.5  718.6  723.0  742.4  750.4  715.4  657.9  92.5    24.4
f1         m5           715.5  716.5  721.1  734.4  726.2  704.8  722.0  672.0  62.4    9.5
f2         m5 m2        693.3  709.9  722.5  727.9  711.6  694.6  697.3  673.3  54.6    31.5
f2s2       f2, seed 2   712.2  721.8  709.7  728.2  725.9  716.1  704.9  669.7  58.5    27.9
f2s3       f2, seed 3   682.7  714.6  699.4  727.9  719.0  720.8  693.2  662.4  65.5    33.6
f3         m6 m2        715.1  681.6  707.7  721.1  713.1  705.2  653.5  686.5  67.7    36.3
f4         m1 m2 m3     n/a    n/a    n/a    n/a    n/a    n/a    n/a    n/a    n/a     n/a
g1         m5 m2 m3     715.2  736.7  715.0  719.8  712.3  711.8  702.7  690.9  45.8    41.5
g1s2       g1, seed 2   715.4  721.1  704.2  731.4  723.1  705.5  726.6  713.8  27.1    27.5
g2         g1 and m4    721.7  714.8  710.7  709.2  725.4  714.3  727.3  681.1  46.2    21.4
g1t8s3     g1, seed 3   719.3  750.8  702.2  721.0  709.5  700.1  687.9  681.7  69.2    35.8
g1t8s4     g1, seed 4   721.4  747.5  710.8  721.5  722.7  714.0  730.0  670.1  77.4    33.4
=========  ===========  =====  =====  =====  =====  =====  =====  =====  =====  ======  ==========

e4 and f4 reached no layout: the clock tree stage stopped with port
registers outside the window, at SS for e4 and at FF for f4.

(base is a clean clone of release 1.2's commit 5c50789, which gave release
1.2's figures and cell count again. g1t8s1 and g1t8s2, the same as g1 and
g1s2 on eight threads, gave the same figures. fin_s1 to fin_s4, the
committed RTL of g1 with its comments and declarations in their final
order, gave the same figures as g1, g1s2, g1t8s3 and g1t8s4.)

What the runs showed:

- Stage 8 was the lightest in every run of release 1.2 and of the first
  moves. Its worst path is the exponent subtract (``stage7_leading`` to
  ``stage8_exponent``), whose source drives the fine shift's selects too.
  One shift level more in stage 8 (m1) left it where it was: the shift was
  not its worst path. Two and three levels (m5, m6) lifted it by 17 to
  31 ps.
- Taking shift levels out of stage 7 lowers it only when it gets other
  work: m6 with m2 took stage 7 to 653.5 ps, below everything else. The
  trailing-zero count (m2) runs beside the leading-zero count in stage 7,
  so it adds little there, and it takes the count out of stage 6.
- Narrowing the low sum (m3) lowered stage 4, which was the worst stage in
  release 1.2 and in most runs, by about 10 ps.
- m4 makes stage 5 lighter by logic rather than by a move, and gave no
  better spread with g1 (g2, 46.2 ps) at a worse setup figure (21.4 ps), so
  it was left out.
- Two candidates (e4 and f4) stopped in the clock tree stage, whose check
  keeps the input port registers inside the window with a calibrated
  estimate. They were not pursued; the adopted netlist passes that check.

Cuts chosen
-----------

g1 (m5, m2 and m3) was adopted: the only candidate under 50 ps on seed 1
that kept setup above 40 ps, with 27.1, 69.2 and 77.4 ps on seeds 2 to 4,
all inside the rule. It adds 13 flops a lane (52 in all: 9,666 registers in
synthesis against 9,614). The moved rows are behind the lane gates like
every other row of the lane: the gated-flop check counts the same 52
ungated flops on release 1.2's layout (9,562 of 9,614 gated, base_1_2) and
on release 1.3's (9,614 of 9,666). The function is unchanged: the lane bench, the
long lane run and the proof against the release 1.2 lane pass
(``doc/verification.rst``). The RTL is commit 59b0204.

On the adopted layout sign-off found the output register of tc_error
clocked 42.2 ps after the mean at SS, against 41.65 ps (``clocks``), a
result of the tree builder's detour for that register rather than of the
lane. The ECO stage now moves such an ungated port register to a nearer
leaf (commit 3f8b11c): on seed 1 four registers moved and the clocks check
passed. The stage figures of the adopted layout after that ECO are those of
the release run below; the four-lane figures differ from g1's by at most
0.2 ps.

Stage by stage, before and after
--------------------------------

Synthesised netlist, ideal clocks and no wires, at SS
(``scripts/lane_stages_synth.tcl``, ps):

=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======
netlist                  1      2      3      4      5      6      7      8      spread
=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======
release 1.2, lane 0      689.9  688.6  684.7  722.4  710.9  674.6  648.1  661.6
release 1.2, lane 1      669.8  677.1  694.2  710.6  709.0  668.4  654.9  660.8
release 1.2, lane 2      667.6  685.7  687.6  714.6  703.6  675.1  647.8  671.2
release 1.2, lane 3      651.9  690.5  687.2  711.5  697.8  692.9  645.1  672.1
release 1.2, four lanes  689.9  690.5  694.2  722.4  710.9  692.9  654.9  672.1  67.6
release 1.3, lane 0      674.9  669.3  687.8  702.2  706.5  688.2  629.4  639.4
release 1.3, lane 1      686.7  676.1  680.5  708.0  705.1  678.3  598.7  667.0
release 1.3, lane 2      671.9  668.3  675.7  690.3  720.3  685.9  632.1  673.4
release 1.3, lane 3      698.2  688.5  691.4  706.0  712.9  685.7  619.2  639.4
release 1.3, four lanes  698.2  688.5  691.4  708.0  720.3  688.2  632.1  673.4  88.2
=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======

Routed layout, seed 1, with the extracted wires (the stage check, ps):

=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======
layout                   1      2      3      4      5      6      7      8      spread
=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======
release 1.2, lane 0      684.5  673.3  705.1  709.2  727.2  670.9  677.2  637.3  89.9
release 1.2, lane 1      658.9  678.0  717.7  730.1  713.4  661.6  669.3  639.2  91.0
release 1.2, lane 2      695.8  673.8  701.4  720.0  704.8  696.1  676.2  655.9  64.0
release 1.2, lane 3      680.7  664.6  691.5  703.4  687.1  659.3  665.2  653.1  50.2
release 1.2, four lanes  695.8  678.0  717.7  730.1  727.2  696.1  677.2  655.9  74.2
release 1.3, lane 0      715.2  736.5  686.0  719.9  711.6  711.8  665.1  587.5  149.1
release 1.3, lane 1      707.9  710.7  700.1  716.5  712.3  654.4  649.6  659.2  67.1
release 1.3, lane 2      708.5  731.2  685.3  708.7  705.2  694.4  702.7  685.5  45.9
release 1.3, lane 3      712.1  730.9  715.0  707.7  679.3  702.5  670.2  690.9  60.7
release 1.3, four lanes  715.2  736.5  715.0  719.9  712.3  711.8  702.7  690.9  45.7
=======================  =====  =====  =====  =====  =====  =====  =====  =====  ======

The synthesised figures do not predict the routed ones: stage 7 is the
lightest after synthesis (632.1 ps) and sits at 702.7 ps after routing,
while stage 2, unchanged, rose from 678.0 to 736.5 ps on the routed layout
and is now the worst stage. Each lane's own spread is reported and not
judged; lane 0's 149.1 ps comes from its stage 8 (587.5 ps), the exponent
subtract sized small where it has 150 ps of slack.

Seeds
-----

The release configuration on placement seeds 2 to 4, through routing and
the ECO, with sign-off's ``slack`` and ``clocks`` checks (``signoff run
--only slack,clocks``), the stage check and the hold-buffer count; seed 1
is the release run. Release 1.2's seed runs are in ``release_1_2.rst``.

==========================  ==============  ==============  ==============  ==============
figure                      seed 1          seed 2          seed 3          seed 4
==========================  ==============  ==============  ==============  ==============
four-lane spread, 1.3       45.7            27.1            69.2            77.4
four-lane spread, 1.2       74.2            100.7           39.2            86.8
lane spreads, 1.3           149.1, 67.1,    64.3, 88.6,     114.9, 107.4,   59.9, 57.9,
                            45.9, 60.7      33.4, 80.6      113.0, 69.2     77.0, 97.5
setup at SS, hold at FF     +45.3, +11.5    +37.3, +10.6    +42.2, +12.0    +40.1, +12.3
hold buffers: scan inputs,  102, 173, 320   111, 330, 450   113, 196, 338   91, 310, 430
in_data, total
port registers moved by     4               0               7               0
the ECO
clocks check                PASS            PASS            PASS            PASS
placed cells                38,827          38,828          38,968          38,512
==========================  ==============  ==============  ==============  ==============

Every seed meets the stage rule, and seed 1 meets the release's 50 ps aim.
The adopted layout is the release configuration's own; no seed was chosen.
Seed 1's figures are those of closure_1_3 and the release run. The worst
stage on seeds 3 and 4 is stage 2 (750.8 and 747.5 ps), whose logic did not
change. Setup is under the release's 40 ps on seed 2 (+37.3 ps), and in_data
takes 330 and 310 hold buffers on seeds 2 and 4, over the 200 that the
release holds on its own layout (173); those targets are judged on the
adopted layout only.

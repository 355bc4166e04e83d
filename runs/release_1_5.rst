Release 1.5
===========

Release 1.5 takes ECO 1 into the source (commit 2e6a07a, equal byte for
byte to release 1.4's patched copy) and places 50 groups of spare cells in
the base layout (``spares.rst``). The RTL is frozen at 2e6a07a.

The release layout: closure_1_5b and release_1_5b
--------------------------------------------------

The layout of the first release run (release_1_5, below) missed two own
targets: 218 hold buffers on in_data against 200, and -2.8 ps of hold on
out_data at FF in the hand-off's test top. Commit 6f99ecd makes the 160
in_data port buffers HB3xp67 delay cells after the tree, keeps 20 ps more
hold on the outputs than the budget of 0 (minimum output delay -20 ps), and
lets the ECO's setup repair reach its margin (runs ports_a to ports_c,
``spares.rst``, section "In_data's port buffers and the outputs' hold").

closure_1_5b is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 6f99ecd under ``/work`` with an empty HOME (18.9 minutes, eight
threads), whose figures stand in ``signoff.csv``. The release run
release_1_5b is ``make signoff SIGNOFF_FLAGS=--release``, then ``make
handoff`` and ``make handoff-readback``, on a clean clone of commit 014492d
under ``/work`` with an empty HOME, in 20.8 minutes. It rebuilt
closure_1_5b's layout byte for byte (DEF ``60ad043bc03b``, GDS
``6f7368b05694``; the same DEF as ports_c), and every step passed:

.. code-block:: text

   SIGNOFF PASS trsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   BALANCE  worst stage 725.2 ps  spread 35.9 ps  limit 83.3 ps
   GATING 9646 of 9698 functional flops behind a clock gate, 99.46%, limit 99%
   VT SLVT share 0.21%, limit 28%
   idle over full load, standard cells                3.8%   limit 5%
   idle power of the block, estimate              1.765 mW   limit 2.5 mW
   full load of the block, estimate              22.751 mW   limit 47.305 mW
   SPARE functional standard cells 6839.5 um2, limit 6897.4 um2
   SPARE 9708 functional registers and 368 functional clock gates, 0 over 20 um from a spare group
   SCAN SHIFT PASS
   CLOCK EDGES PASS
   PORT TIMING PASS
   Verdict: EQUIVALENT (exit 0)
   in_data                                 160
   HOLD BUFFERS PASS
   PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   LEF COMPARE PASS
   READBACK PASS

Sign-off: setup +43.2 ps at SS, hold +12.1 ps at FF (func and shift),
40,097 placed cells, 35,311 synthesised, 6,953.3 um2 of standard cells with
the spares (6,839.5 um2 without, +0.15% on release 1.4's 6,829.1), 295,002
um of wire, 43.55 mW on the workload, IR drop 1.66% on VDD and 2.13% on
VSS, coverage 99.4% of lines and 99.0% of branches, mutants 27 of 30 and 17
of 20 in control; tile time 7,210 cycles and factor load 8,358. Hold
buffers (``make check-hold-buffers``): 330 in all, 96 on scan inputs, 160
on in_data (its 160 delay-cell port buffers and no other cell), 74 other.
The input port registers lead the mean by 1.6 to 22.3 ps at FF and by -2.0
to 35.0 ps at SS (``make check-port-timing``); their functional paths into
other registers keep at least 16.9 ps of hold at FF. The spare groups and
their report are those of release_1_5 (800 cells, 113.7 um2, farthest
register 19.44 um from a group).

``make handoff-readback`` timed the SS and FF models in the test top, its
flops clocked at 364.1 and 302.7 ps at SS, 196.7 and 167.2 ps at FF. Slack
in ps (block: OpenSTA on the netlist and SPEF under the hand-off SDC, which
holds the outputs' 20 ps allowance):

===========  ========  =====  ========  =====  ========  =====  ========  =====
pins         SS setup  top    SS hold   top    FF setup  top    FF hold   top
===========  ========  =====  ========  =====  ========  =====  ========  =====
in_data      157.5     331.9  70.5      144.1  332.6     579.1  27.9      61.0
in_valid     78.9      247.1  111.7     233.2  296.5     537.5  54.8      109.8
out_ready    39.6      250.7  32.3      114.4  265.7     522.9  16.5      54.7
in_ready     194.2     489.9  119.6     106.7  363.5     659.4  41.7      43.6
out_valid    278.8     577.8  53.9      41.2   397.5     695.0  10.4      13.3
out_data     172.6     469.1  39.3      20.5   353.9     649.7  6.9       5.3
tc_done      214.5     501.6  118.5     104.5  378.8     664.6  38.3      40.1
tc_error     196.2     484.6  137.8     126.8  373.2     659.1  42.7      44.6
===========  ========  =====  ========  =====  ========  =====  ========  =====

out_data holds +5.3 ps at FF in the test top (release_1_5: -2.8 ps), and
out_valid +13.3 ps (21.8). in_data's setup at SS in the block fell from
209.1 to 157.5 ps with its delay-cell port buffers. The in_data pins' input
capacitance in the SS model is 0.66 to 4.96 fF (0.44 to 1.22 fF in
release_1_5): the delay cells are wider than the buffers they replace, and
legalising them moved some up to 25 um from their pins.

The two timers on closure_1_5b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final timing (its extraction, both corners loaded) and sign-off's
FF and SS tables of closure_1_5b were compared at the 20,553 hold and
20,554 setup endpoints that sign-off lists. For hold the flow reads at most
9.5 ps more than sign-off, at two SRAM inputs
(``u_rhs_bank.u_slot[0].u_check.ram/ce_in``: 92.4 ps in the flow, 83.0 ps in
sign-off), 99 endpoints by 5 ps or more, and at most 4.1 ps more at the
7,677 endpoints that sign-off reads under 30 ps. For setup the flow reads
at most 7.1 ps more.

The 9.5 ps gap was traced. OpenSTA, on the same netlist and SDC at FF,
read 92.45 ps with the flow's SPEF and 82.97 ps with sign-off's, so the two
timers agree and the parasitics differ. Sign-off's extraction gives the
SRAM gate's feed net ``sram_clock_4`` (87 um of clock wire, no
non-default rule) 15.4 fF of wire against the flow's 13.8 fF, which makes
the SRAM's clock 5.5 ps later at the gate's output, and gives the short
data nets of the path less (1.77 against 2.35 fF on ``_04650_``), which
makes the data 4.0 ps earlier. The two extractions differ in both
directions on one path: more capacitance on this long clock wire (the clock
is routed on M4 to M7) in sign-off, less on these short data nets; the
layers of the data nets were not looked at. The SRAM inputs keep at least 31.8 ps
of hold in sign-off (``u_rhs_bank.u_slot[0].u_data.ram/wd_in[53]``), so no
margin was added for it; the registers' hold paths, where the margin is
thin, differ by 4.1 ps at most. Whether release 1.4's 9 ps path had the
same cause was not checked, since its layout was not rebuilt here.

The first layout: closure_1_5 and release_1_5
---------------------------------------------

closure_1_5a is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 4736ace under ``/work`` with an empty HOME. It signed off the layout
spares_i, and release_1_5a, ``make signoff SIGNOFF_FLAGS=--release`` and
``make handoff`` on a clean clone of commit cddb124, signed it off again
(SIGNOFF PASS, 29 checks, every own check passing) but stopped at the
hand-off's LEF compare with release 1.4:

.. code-block:: text

   pins: 363, 4 with other shapes or fields
   DIFFERS 4 pins changed, first clk
   LEF COMPARE FAIL

The pin placer had moved tc_done, tc_error, clk and rst_n 12.9 um up the
west edge for the folded netlist. The floorplan now places them at their
centres of releases 1.0 to 1.4, and the flow changes that the moved clock
root then needed are in ``spares.rst`` (spares_j to spares_n).

closure_1_5 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit 71ba1f7 with an empty HOME, whose figures stood in
``signoff.csv`` until closure_1_5b (its history at commit 571a3de). The
release run release_1_5 is ``make signoff
SIGNOFF_FLAGS=--release``, then ``make handoff`` and ``make
handoff-readback``, on a clean clone of commit 4a439dd under ``/work`` with
an empty HOME on 2026-12-24, the flow on eight threads. It rebuilt
closure_1_5's layout byte for byte (DEF ``6ea449c22de4``, GDS
``39b0a285402e``) in 18.6 minutes.

.. code-block:: text

   SIGNOFF PASS trsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   BALANCE  worst stage 730.4 ps  spread 39.8 ps  limit 83.3 ps
   GATING 9646 of 9698 functional flops behind a clock gate, 99.46%, limit 99%
   VT SLVT share 0.13%, limit 28%
   POWER idle over full load 3.8%, limit 5%
   POWER idle power of the block 1.762 mW with the SRAM estimates, limit 2.5 mW
   POWER full load of the block 22.811 mW with the SRAM estimates, limit 47.305 mW
   SCAN 100 spare flops and 50 spare latches left out
   SCAN SHIFT PASS
   CLOCK EDGES PASS
   SRAM RETENTION PASS
   SPARE 9708 functional registers and 368 functional clock gates, 0 over 20 um from a spare group
   SPARE CHECK PASS
   GATE TIMING PASS
   PORT TIMING PASS
   Verdict: EQUIVALENT (exit 0)
   OVER in_data: 218 over 200
   HOLD BUFFERS FAIL

``make signoff`` exits with an error on its last step, the hold-buffer
count: 380 in all (95 on scan inputs, 218 on in_data, 65 other) against
the release's 500, 150 and 200. The equivalence line is ``make
equiv-final``, the routed netlist with its spares against the RTL.

Sign-off: setup +40.3 ps at SS, hold +10.2 ps at FF (func and shift),
40,232 placed cells, 35,311 synthesised, 6,962.4 um2 of standard cells with
the spares (6,848.7 um2 without, +0.29% on release 1.4's 6,829.1), 300,400
um of wire, 43.62 mW on the workload, IR drop 1.59% on VDD and 2.13% on VSS,
coverage 99.4% of lines and 99.0% of branches, mutants 27 of 30 and 17 of 20
in control. The bench gave the same tile time (7,210 cycles) and factor load
time (8,358 cycles). The input port registers lead the mean by 3.2 to
22.6 ps at FF and by -0.7 to 36.2 ps at SS; the SRAM inputs keep at least
32.4 ps of hold at FF with no delay cell in front of them.

Spare cells
-----------

The spare report (``trsm_tile_spares.rpt`` in the hand-off) lists 800
cells in 50 groups, all fixed. Six gates are on the free root and 44 below
a lane or group gate; no spare flop or latch clock pin takes an edge in the
busy, idle or shift window. The spare area is 113.7 um2, 1.66% of the
functional standard cells. The farthest functional register lies 19.44 um
(x plus y) from a group (``u_lane[3].lane.stage3_row2[47]``, group
``spare_8_2``).

The two timers
--------------

Release 1.4's sign-off read one hold path 9 ps lower than the flow's timer.
On this layout the flow's final timing (its extraction, both corners) and
sign-off's FF table were compared at all 19,301 register inputs that both
list: the flow reads at most 7.2 ps more hold than sign-off
(``u_lane[2].lane.stage3_row0[37]``), 13 inputs by 5 ps or more, none by
9 ps. For setup at SS the flow reads at most 6.3 ps more. The gap of release
1.4 did not show again, so its cause was not traced further.

Hand-off
--------

``make handoff`` built every view and found the four standalone SDC files
in agreement with the project's (``PORTS AGREE: 360 ports within 0.5 ps
once the credit is taken off``). The LEF against release 1.4's
(``runs/release_1_4/trsm_tile.lef``):

.. code-block:: text

   header: 3 fields, size 161.838 BY 161.73
   pins: 363, 0 with other shapes or fields
   obstruction SLVTN: 91 shapes before, 48 after, 139 differ
   LEF COMPARE PASS

``make handoff-readback`` timed the SS and FF models in the test top, its
flops clocked at 362.7 and 306.5 ps at SS, 197.0 and 168.1 ps at FF. Slack
in ps:

===========  ========  =====  ========  =====  ========  =====  ========  =====
pins         SS setup  top    SS hold   top    FF setup  top    FF hold   top
===========  ========  =====  ========  =====  ========  =====  ========  =====
in_data      209.1     417.9  19.8      97.7   361.0     617.5  13.0      48.2
in_valid     67.8      284.2  130.2     207.7  284.9     546.3  61.5      98.4
out_ready    62.3      278.8  68.7      146.1  275.6     537.2  32.2      67.8
in_ready     188.8     485.8  146.3     112.2  361.3     657.1  64.5      46.3
out_valid    263.5     560.7  93.5      59.3   388.4     684.3  39.9      21.8
out_data     161.7     464.1  35.2      1.0    349.1     644.9  14.4      -2.8
tc_done      204.0     491.0  152.4     118.3  373.0     659.0  62.6      44.6
tc_error     240.5     527.5  121.8     87.7   391.2     677.0  47.9      29.7
===========  ========  =====  ========  =====  ========  =====  ========  =====

``READBACK FAIL``: out_data misses hold by 2.8 ps at FF in the test top,
where the router's registers abut with no wire (release 1.4 kept 2.4 ps, and
release_1_5a 3.2 ps). The release keeps this miss: every further layout
change needed a new release run, which the time left did not allow. A
chip top must give out_data 3 ps of delay at FF, or a block ECO must delay
the output registers' data, before this layout is used.

CI
--

``.ci/run`` passed on a clean clone of commit 97d9503 with an empty HOME in
14.2 minutes (exit 0), with 21 faults caught, the three spare faults among
them, and on a clean clone of the release commit 4a439dd with an empty HOME
in 13.6 minutes (exit 0). For release_1_5b it passed on a clean clone of
commit b839709 (the release record, with the flow of 014492d) with an
empty HOME in 12.2 minutes (exit 0).

Not checked
-----------

- Only one placement seed was run.
- No test top was routed, and the LEF was not compared with the GDS.
- The spare flops and latches are untimed in the flow (no clock through a
  gate whose enables are tied low).
- The comparison of the two timers is a script outside the repository,
  run once on closure_1_5b; it is not a check of the project.
- The test top clocks its flops at the reference arrivals of the hand-off
  SDC, which count the BUFx4 driving cell on clk (4.5 to 5.7 ps at FF,
  read on release_1_5's layout),
  while the model's arcs, written without it, do not; its hold figures are
  cautious by about that much. It was left so.

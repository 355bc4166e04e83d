Release 1.5
===========

Release 1.5 takes ECO 1 into the source (commit 2e6a07a, equal byte for
byte to release 1.4's patched copy) and places 50 groups of spare cells in
the base layout (``spares.rst``). The RTL is frozen at 2e6a07a.

Release runs
------------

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
commit 71ba1f7 with an empty HOME, whose figures stand in
``signoff.csv``. The release run release_1_5 is ``make signoff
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
in 13.6 minutes (exit 0).

Not checked
-----------

- Only one placement seed was run.
- No test top was routed, and the LEF was not compared with the GDS.
- The spare flops and latches are untimed in the flow (no clock through a
  gate whose enables are tied low).

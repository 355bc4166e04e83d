Release 1.7
===========

Release 1.7 closes one layout at 800 ps (1.25 GHz), built from a source
that holds ECO 2. The same layout serves 833 ps (1.2 GHz), where every
single-cycle setup path gains 33 ps and hold is unchanged.

The fold
--------

Commit c9ad903 makes ``rtl/``, ``model/``, ``tb/``, ``tests/`` and
``design.json`` release 1.6's patched copy (``make eco2-src`` at 8b61d0f),
byte for byte; ``diff -r`` against the copy found no difference, and no file
had to differ. It is the RTL change after the freeze of 2e6a07a, for
release 1.6's function in the new base. ``make test`` passed on it in
7.0 minutes. The count mutants (``tests/counts/mutants.py``) had two
mutants whose text was gone with the new clear; they were rewritten for the
clear with status_request (19 mutants, all caught).

Runs
----

Every run is on the working tree of the commit given, eight threads for the
flow unless a seed run says otherwise. Slack in ps, setup at SS and hold at
FF; "fl" marks the flow's own reading on its final database.

=============  =======  ==============================================  ===============  ======================================
run            commit   what changed                                    slack            result
=============  =======  ==============================================  ===============  ======================================
flow_a, a800   384edba  the SDC at 800 ps, nothing else                 +45.0, +4.0      sign-off timing: port_skew 41.4 ps at
                                                                                         SS (2 of 529 over 40); hold under 10
flow_b, b800   384edba  enable registers beside their gates, two ECO    +48.5, +7.2      whole sign-off: port_skew 44.2 ps (64
                        rounds, port lead aim 25 ps at FF                                over); a second-round move of port
                                                                                         registers left hold at 7.2
flow_c, c800   384edba  aim 30 ps again, 12 ps at SS in the estimate,   +45.8, +9.7      whole sign-off: all but record pass;
                        registers move in the first ECO round only                       hold 0.3 ps short of 10
flow_d         384edba  the ECO moves a port gate to a nearer net       -46.2 fl         taken back: the flow's offsets of
                                                                                         gated output registers disagree with
                                                                                         sign-off's (run c800: all within
                                                                                         23.2 ps); setup lost at the moves
flow_e         384edba  count gates off the port feeds                  +22.2 fl         taken back: out_ready's enable path
                                                                                         to the status gate lost 20 ps
flow_f, f800   384edba  hold margin 16 ps on the routed wires           +44.0, +15.0     whole sign-off: all but record pass
closure (m16)  19c55a7  as f, make signoff --record                     +44.0, +15.0     SIGNOFF PASS; hold buffers 489, 202 on
                                                                                         scan inputs (over 150): not kept
flow_g, _h     e879d1c  enable register found through inverters; port   +39.95 fl        DEF c270ae05eff8, equal to flow_f
                        feed moved down only inside the window
closure_1_7    cd1d8e2  hold margin 14 ps; make signoff --record        +44.0, +13.3     SIGNOFF PASS, every own check PASS,
                                                                                         EQUIVALENT; DEF c57d9d3cf000
seed2_a        4ff4f0e  seed 2, four threads                            n/a              tree stage stopped: no enable register
                                                                                         found (two inverters between)
seed2_b        4ff4f0e  seed 2, e879d1c's change                        n/a              tree stage stopped: port registers
                                                                                         lagged 65 ps at SS in the estimate
seed3_a        4ff4f0e  seed 3, hold margin 16                          +47.5, +14.9     timing PASS, spread 27.0
seed2_m16      e879d1c  seed 2, hold margin 16                          +30.5, +14.2     timing: port_skew 46.4 ps (16 over);
                                                                                         spread 34.5
seed2_c        cd1d8e2  seed 2, the release flow                        +32.6, +12.7     timing: port_skew 46.1 ps at SS (16 of
                                                                                         529 over); spread 33.5
seed3_c        cd1d8e2  seed 3, the release flow                        +47.7, +12.9     timing PASS (8 checks), spread 27.0
release_1_7    see      clean checkout, release bars, hand-off,         see below        see below
               below    read-back
=============  =======  ==============================================  ===============  ======================================

flow_a to flow_f ran on 384edba with the changes of the commits up to
4ff4f0e in the working tree as they grew; flow_g ran e879d1c's change and
flow_h 19c55a7's before they were committed, and seed2_b and seed2_m16
likewise (e879d1c's, then 19c55a7's change). seed3_a ran the flow of
4ff4f0e; a second run of seed 3 with 19c55a7's change gave the same
figures. The seed runs used four threads.

Path classes before and after
-----------------------------

Worst setup slack at SS of each class that limited the clock in release 1.6,
from sign-off's tables (func mode):

==================================  ============================  =================================================
class                               release 1.6 at 833 ps         closure_1_7 at 800 ps
==================================  ============================  =================================================
lane stage 4 into stage 5           +43.2 to +52.1                +61.6 (lane 3, stage4_y to stage5_total)
lane stage 3 into stage 4           (near the above)              +54.7 (lane 1, stage3_addend to stage4_low)
loop return, stage 8 into stage 1   (near the above)              +44.0 (lane 2, stage8_leading to stage1_c_infinite)
bank read into operand registers    +64.7                         +62.2 (rhs_bank.operand from solve_data)
stream_out's output register        (near the above)              +63.8 (out_data from queue_head)
gate enables                        +43.6 (clockgate$_141)        +70.2 (clockgate$_141, count gate)
endpoints under +60 / +80 ps        14 / 235                      8 / 407
==================================  ============================  =================================================

The loop return and the lane stages now set the clock. The figures are
closure_1_7's, read from its sign-off tables. No path needed a change of
the RTL.

The two timers
--------------

``make check-timer-compare`` on the first routed layout at 800 ps (a800)
and on the release layout (closure_1_7); both reports are in
``release_1_7/``. Gap = the flow's slack less sign-off's, split into
extraction (the flow's timer on its own SPEF less the same timer on
sign-off's SPEF) and timer (the flow's timer on sign-off's SPEF less
sign-off's). Mean, least and most, in ps:

======  ===========  =====================  =====================  =====================
layout  check        gap                    extraction             timer
======  ===========  =====================  =====================  =====================
a800    setup, 200   -5.7  (-13.7 to -2.0)  -4.8  (-10.5 to +3.4)  -0.9  (-8.3 to +0.1)
a800    hold, 200    +0.6  (-0.3 to +5.4)   +0.5  (-0.3 to +2.5)   +0.1  (-0.1 to +3.6)
c1_7    setup, 200   -6.0  (-11.6 to -2.0)  -5.8  (-11.0 to -1.9)  -0.2  (-5.3 to +2.9)
c1_7    hold, 200    +0.5  (-1.0 to +2.8)   +0.8  (-0.4 to +5.0)   -0.3  (-2.3 to +0.1)
======  ===========  =====================  =====================  =====================

By class on a800: the flow reads setup 5.4 (bank), 5.6 (lane), 5.8 (gate
enables) and 7.7 ps (other) below sign-off, hold 0.5 ps above on the 178
scan links and 4.5 ps above on the three port paths.

Causes:

- Extraction: the flow's SPEF gives more delay than sign-off's on data
  wires, so the flow reads setup 2 to 11 ps lower on every class. Sign-off
  extracts with cut resistances of its own (its parasitics script sets
  V1 to V9, read, not tested further); the flow's extraction keeps the
  technology LEF's. On hold the same difference reads up to 5 ps higher
  at the port and scan paths.
- Derates: both sides read the same SDC, so the derates are equal; no
  class shows a gap that scales with path length alone.
- Clock credit: the launch and capture columns differ by under 3 ps but
  at single endpoints (one bank path's launch by 29.7 ps, another worst
  startpoint in the two sessions).
- Gate enables on a800: a constant -8.3 ps in the timer part at every ICG
  enable from in_valid. Sign-off reads its own copy of the sequential
  libraries, whose ICG arcs differ from the kit's in their when
  conditions; this was read, not tested. On closure_1_7 the gate enables'
  timer part is -0.7 to +2.9 ps.
- SRAM views: no endpoint among the 400 lies on an SRAM pin.

Release 1.6's gap at the error count's gate enable (flow 15.6 ps, sign-off
+43.4 ps) does not show on the rebuilt base: on closure_1_7 the flow reads
every gate enable 3.8 to 6.8 ps below sign-off. Its cause on release 1.6's
ECO layout was not traced further.

Margins set from the comparison: setup stays at 40 ps on the routed wires
(the flow is pessimistic on every class by at least 1.9 ps, and the repair
reaches the margin with no SLVT and 0.03 mW of added leakage); hold goes to
14 ps (sign-off reads up to 3.6 ps less on port and scan paths, and the
ECO's reroute moved the last ends by about 2 ps; 13 ps gave 9.7 ps by
sign-off in c800, 16 ps gave 202 scan hold buffers).

Leakage and threshold
---------------------

``make check-vt`` at SS, against the same cells at RVT:

===========================  ======================  =========  ==============
layout                       cells (LVT, SLVT)       leakage    added
===========================  ======================  =========  ==============
after placement repair       38,708 (4,805, 55)      0.105 mW   0.035 mW
after routed repair          40,659 (2,832, 40)      0.108 mW   0.030 mW
===========================  ======================  =========  ==============

SLVT is 0.10% of the cells, all placed by synthesis; repair may not use
SLVT (``layout_dont_use``), so neither the 10% cap nor the 0.25 mW budget
binds.

Lanes
-----

closure_1_7's stage report (``make checks``): four-lane spread 27.8 ps,
worst stage 4 (691.3 ps, lane 3). Each lane's own spread, with its slowest
and fastest stage as the report's worst paths give them. The stages were
cut in release 1.3 to hold about the same logic; what remains is sizing
and placement of the same logic in each lane, which the threshold
recovery evens by slowing paths with slack, not by moving logic:

====  ======  ================================================================
lane  spread  cause
====  ======  ================================================================
0     26.0    stage 7 (678.7 ps, the trailing-zero count) against stage 8
              (652.7 ps)
1     30.0    stage 4 (682.7 ps, compressor and carry) against stage 6
              (652.6 ps)
2     31.8    stage 1 (684.5 ps): the loop return from stage8_leading starts at
              an LVT flop kept by the recovery, against stage 8 (652.8 ps)
3     30.7    stage 4 (691.3 ps, stage3_row0 to stage4_low_carry) against
              stage 2 (660.7 ps)
====  ======  ================================================================

On flow_f's layout lane 1 read 54.5 ps: the stage check takes each stage's
worst-slack path, and lane 1's stage 1 path of least slack started at the
sequencer's issue register, clocked 16 ps later than the lane's stage 8,
with 625.7 ps of delay; its own loop return held 677.3 ps. Seeds: seed2_c
33.5 ps (lanes 55.9, 36.1, 21.4, 36.0), seed3_c 27.0 ps (20.8, 60.8, 24.7,
34.7). A lane spread above 50 ps in a seed comes from the same measure.

Before and after
----------------

=====================================  ===================  ===================================
figure                                 release 1.6          release 1.7 (closure_1_7)
=====================================  ===================  ===================================
period                                 833 ps               800 ps
setup at SS / hold at FF               +43.2 / +12.1        +44.0 / +13.3
gate enables, worst                    +43.6                +70.2 (sign-off), class floor 15
lane spread, four lanes                35.9                 27.8
port registers from the mean (SS)      within 41.65         23.2 (529 registers)
SLVT share                             0.21%                0.10%
idle, standard cells / block           3.8% / 1.766 mW      4.3% / 1.888 mW
full load, cells and SRAMs             22.751 mW            23.854 mW
functional standard-cell area          6,839.8 um2          6,911.0 um2 (+1.0%)
flops behind clock gates               99.46%               99.46%
hold buffers: total, scan, in_data     330, 96, 160         370, 116, 174
spares                                 50, 1.66%, 19.44 um  50, 1.65%, 19.71 um
static IR drop VDD / VSS               1.66% / 2.13%        1.83% / 2.25%
tile time / factor load                7,210 / 8,358        7,210 / 8,358
cells placed / synthesised             40,097 / 35,311      40,659 / 35,523
sign-off power on the workload         43.55 mW             44.92 mW
=====================================  ===================  ===================================

The release run: release_1_7
----------------------------

release_1_7 is ``make signoff SIGNOFF_FLAGS=--release``, then ``make
handoff`` and ``make handoff-readback``, on a clean clone of commit f501129
under ``/work`` with ``build/`` linked under ``/var/cache`` and an empty
HOME (18.2 minutes; eight threads for the flow, the checks on three cores).
It rebuilt closure_1_7's layout byte for byte (DEF ``c57d9d3cf000``, GDS
``1cbf83c3e187``) and every step passed:

.. code-block:: text

   SIGNOFF PASS trsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   figures: ... setup_slack_ns=0.044049 hold_slack_ns=0.013262 ... power_mw=44.922 period_ns=0.8
   LANE BALANCE PASS, GATED SHARE PASS, VT SHARE PASS, IDLE POWER PASS, SCAN SHIFT PASS,
   CLOCK EDGES PASS, SRAM RETENTION PASS, SPARE CHECK PASS, GATE TIMING PASS,
   PORT TIMING PASS, HOLD BUFFERS PASS, CHECK FLOORPLAN PASSED
   Verdict: EQUIVALENT (exit 0)                     (routed netlist with its spares)
   PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off   (four SDCs)
   LEF COMPARE PASS                                 (size 161.838 BY 161.73, 363 pins, against release 1.6)
   READBACK PASS

The LEF's obstructions on M2 to M7 differ from release 1.6's, as the
layout is new; size and pins are equal. Read-back, the models in a test top
with a flop on every stream pin (ps, slack in the test top):

=========  ========  =======  ========  =======
pins       SS setup  SS hold  FF setup  FF hold
=========  ========  =======  ========  =======
in_data    329.0     122.6    560.2     49.5
in_valid   240.3     162.7    521.2     71.7
out_ready  283.6     113.2    519.1     52.2
in_ready   441.5     148.0    610.9     61.6
out_valid  488.8     105.2    628.5     45.3
out_data   481.8     21.7     636.3     5.8
tc_done    465.5     110.7    625.5     48.6
tc_error   464.6     124.6    625.7     49.8
=========  ========  =======  ========  =======

Every stream port holds at FF; out_data's 5.8 ps stays the thinnest (5.3 ps
in release 1.6).

Commits after f501129 change tests and documents only: bf73707 adds the
case idle_config_unread and mends the count faults that CI on f501129
(ci17) passed for the wrong reasons (``tests/counts/counts.mk``). The
layout and its sources are unchanged.

CI: ``.ci/run`` on a clean clone of bf73707 with an empty HOME (ci17b)
passed in 13.1 minutes (exit 0): ``make test``, the CI flow and its
equivalence, the placed checks, and ``make faults`` with 25 fault targets
caught and none missed.

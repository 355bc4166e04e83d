Hand-off read-back
==================

We built the hand-off views with ``make handoff`` from a frozen copy of the
routed layout of run lead_40 (GDS sha256 ``993beef79740``, DEF
``8bdfab6067ad``, from commit 01d1cb3 with a first SRAM clock schedule in the
working tree), and read each view once in a fresh session in a scratch
folder outside the repository, as a chip team would. The hand-off run is
called handoff_1 below. Sign-off had last judged another GDS (``6c22fc4c``),
so the block's own port timing here is the router's timer on the routed
database with the project's SDC, and OpenSTA on the DEF and SPEF where named.
Slacks are in ps.

Standalone SDC
--------------

The project's port budgets count from ``at_mean_arrival clk``, a register
chosen at run time. ``flow/handoff_sdc.tcl`` writes each mode and corner with
plain delays against clk. The budget plus or minus ``mean_clock_arrival
clk`` alone does not hold. A copy of the functional SS file with those
numbers fails the check that ``make handoff`` runs (one session of the
router's timer with each SDC, then ``scripts/handoff_compare_ports.py``):

.. code-block:: text

   scan_out[9] hold: 93.2 less a credit of 11.8 under the project's SDC, 108.4 under the hand-off SDC, +27.0 ps apart
   tc_error setup: 240.8 less a credit of 11.8 under the project's SDC, 256.1 under the hand-off SDC, +27.1 ps apart
   PORTS DISAGREE: 717 faults over 360 ports, tolerance 0.5 ps

The timer sees the reference register's clock late on a launch and early on a
capture, 27.0 ps either side of the mean at SS. The generator now adds the
late arrival to input budgets and takes the early one from output budgets:

======  ============  =================================================  ============
corner  mean arrival  reference register                                 early, late
======  ============  =================================================  ============
SS      303.9         ``u_lane[2].lane.stage3_addend[13]$_DFF_P_``       276.8, 330.9
FF      166.6         ``u_lane[3].lane.stage7_special_word[4]$_DFF_P_``  153.0, 180.2
======  ============  =================================================  ============

All four files then agree with the project's SDC on all 360 ports within 0.5
ps, setup and hold, in both modes. Inputs agree within 0.1 ps. On outputs the
router's timer credits the clock path that the port's register shares with
the reference register (11.8 ps on most outputs at SS, 17.9 on tc_done, 36.9
on the scan outputs of lane 2, 6.1 to 9.4 at FF). A plain delay has no clock
path to share, so the check takes that credit off before it compares. The
outside register shares nothing with the block's tree, so the hand-off figure
is the one to use.

OpenSTA (openroad 26Q2) reads the project's SDC differently again. It takes
the reference register's late arrival for the capture of an output as well,
so it gives every output 54.4 ps (SS) and 27.2 ps (FF) more than the hand-off
SDC, with inputs within 0.4 ps. The hand-off SDC is therefore the more
pessimistic reading of the budgets under both timers, never the more
optimistic.

Timing model in a top
---------------------

The top (``chip_top``) puts trsm_tile between 326 DFFHQNx1 registers, one on
every stream pin and on tc_done and tc_error, all on the same clk port and
with no wire. It was timed in OpenSTA 3.1.0 (``sta``) with the SS or FF
model, the kit's flop library, propagated clocks, the block's derates applied
to every cell and the router's registers clocked at the arrivals that the
hand-off SDC counts from (latency ``-max`` late and ``-min`` early). With no
wire and real flops, the top's slack should be the block's own slack under
the hand-off SDC plus the budget (300 ps, 290 on tc_*, 0 for hold) less the
flop's clock-to-Q on inputs or its setup or hold time on outputs. Each
pair of columns gives the block's worst slack under the hand-off SDC, then
the top's:

===========  =========  =========  =========  =========  =========  =========  =========  =========
pins         SS setup   top        SS hold    top        FF setup   top        FF hold    top
===========  =========  =========  =========  =========  =========  =========  =========  =========
in_data      212.5      369.7      27.3       110.2      362.0      599.9      13.3       51.1
in_valid     149.9      316.7      79.7       204.1      309.9      548.3      41.2       98.2
out_ready    106.2      316.8      55.0       138.0      296.6      554.3      27.4       66.0
in_ready     197.9      495.6      163.2      128.4      361.4      657.4      69.6       51.1
out_valid    206.1      503.9      148.9      114.0      367.4      663.6      62.8       44.4
out_data     206.9      504.7      67.2       32.2       370.1      666.1      25.1       6.7
tc_done      215.3      502.8      151.5      116.6      378.3      664.5      64.0       45.5
tc_error     229.0      516.7      139.5      104.8      382.6      668.8      60.4       42.0
===========  =========  =========  =========  =========  =========  =========  =========  =========

After the budget and the flop are taken off, the top differs from the block
by -17 to -6 ps on input setup, +13 to +20 on input hold, +20 to +26 on
output setup and -22 to -16 on output hold at SS, and by about half that at
FF. There are three causes:

- The project's SDC drives clk through a BUFx4, which the model leaves out,
  since it is written without driving cells. The block's registers are then
  clocked 10.5 ps (early) to 13.5 ps (late) later in its own timing at SS,
  4.8 to 5.9 ps at FF.
- The SDC loads each output with 4 fF, the top with one flop pin of 0.5 fF.
  An output arrives about 11 ps earlier in the top at SS.
- The SDC drives each input through a BUFx4, the top through a flop's QN,
  so the model's checks are read at other input slews.

With the clock slew of the block's own timing at the clk pin (20.5 ps at SS,
10.4 at FF) and 4 fF on each output net, the outputs differ by +5.3 and -4.1
ps at SS, which is the BUFx4's own delay, and the inputs by -10 to +12 ps.
At FF every port is within 5 ps.

Three runs of the same top show what a chip must get right:

- The model's clock-to-output arcs carry no derate, while its setup and hold
  arcs already hold the block's (10% on SRAM paths). With the derate on the
  router's registers only, outputs read 24 to 26 ps (SS) and 13 ps (FF)
  better than above.
- With an ideal clock and no latency, OpenSTA moves each arc of the model by
  its clock tree path (``macro clock tree delay`` in the report, the min path
  on early arcs and the max path on late ones), and every port reads 51 to
  92 ps better at SS than above, 23 to 50 ps at FF.
- Clocking the router's registers at the model's clock tree path (239.0 to
  327.9 ps at SS, 130.5 to 175.8 ps at FF) in place of the SDC's arrivals
  costs output setup and input hold 38 ps at SS and 23 ps at FF. The worst
  hold of the top is then 11.0 ps at FF, against 6.7 ps above, both on
  out_data into a flop with no wire.

Abstract against the GDS
------------------------

A KLayout script compared the LEF with the GDS. Size (161.838 x 161.73 um,
origin 0 0) agrees with the DIEAREA and the top cell. All 363 pins agree in
name, layer and rectangle with the GDS pin shapes and labels: 37 on M4, 324
on M5, and 20 M9 straps each of VDD and VSS. No GDS pin is missing from the
LEF. Every metal shape of the GDS on M1 to M9 lies under an obstruction or a
pin of the LEF:

=====  ===========  ===========  =========  ================
layer  GDS metal    obstructed   of die     metal uncovered
=====  ===========  ===========  =========  ================
M1     3,700.8 um2  25,582 um2   97.7%      0
M2     1,673.6      25,534       97.6%      0
M4     1,298.5      25,672       98.1%      0
M5     1,354.9      25,699       98.2%      0
M7       835.5      25,531       97.5%      0
M8     1,048.5      25,531       97.5%      0
M9     10,215.1     15,367       58.7%      0
=====  ===========  ===========  =========  ================

M3 and M6 are alike. The LEF carries no cut layer, because the metal above
and below every cut is closed. It also carries the implant layers of the
cells, which a router passes over. The SRAMs are empty cells in the GDS, so
the obstructions over them cover no GDS metal.

The abstract was changed twice. The layout tool's default followed the
metal everywhere, in 30,880 obstruction rectangles with gaps across the whole
block (M8 was 11% obstructed). Routed into a test top (the same 326 flops
round the block, the layout tool's router, M2 to M7), it left 10 M5 spacing
faults at the north pins, which the router reported hemmed in by
obstructions. Cutting a channel of one spacing round each signal pin made it
worse (634 faults). Obstructions closed over the block but for a 1 um band
along the edges (``-edge_detail 1.0``) routed with no fault and a wire at
every block pin, and no chip wire can pass over the block. That closed M9
over the supply straps too, so ``scripts/handoff_lef.py`` takes the straps
out of the M9 obstructions again, and the chip's vias can land on them.

Fixes
-----

=================================  ==================================  ==================================
view                               before                              after
=================================  ==================================  ==================================
SDC, port slack against project    mean only: 717 faults at SS         all 4 files within 0.5 ps
LEF obstructions                   30,880, following the metal         367, closed inside a 1 um band
test top, router faults            10                                  0
M9 over the supply straps          obstructed                          open
model area                         14,099 um2, the cells               26,174 um2, the die
SPEF at SS and FF                  two extractions, 560 values apart   the final SPEF under both names
=================================  ==================================  ==================================

The SPEF of the earlier hand-off was extracted afresh in each corner's
session, and the two files differed in the fourth or fifth digit. ASAP7 has
one set of extraction rules, so both names now hold the final SPEF of the
routed database, and the manifest says that they are the same file. The
layout tool and OpenROAD read the new LEF with the tech and cell LEFs and
linked the top with no warning, and its 363 pins agree with the model's in
name and direction.

Not checked
-----------

The chip grid landing on the M9 straps was not drawn or checked. OpenROAD's
own pin access (26Q2) crashed on loading the test top, so only the layout
tool's router has reached the pins. The model is written in the functional
mode only, so scan shift at the chip is timed on the netlist and SPEF with
the shift SDC, and that was not tried in a top. The netlist was not
simulated or proved here, nor the GDS checked against the design rules, as
sign-off does both. The stage and idle-power reports of this run were
stand-ins, since the checks that write them were not yet in place.

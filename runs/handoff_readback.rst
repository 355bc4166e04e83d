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

The sections up to Not checked describe handoff_1 on the layout of lead_40.
The views of the adopted layout of run eco_13 were read back in the same way
afterwards (handoff_2, in the last section).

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

Adopted layout (handoff_2)
--------------------------

After lead_40 the SRAM clocks were moved to 60 ps ahead of the registers at
FF and hold was repaired on the routed wires (run eco_13,
``hold_schedule.rst``), and eco_13 was adopted. We froze its hand-off views
(GDS sha256 ``93035624d9ce``, DEF ``9fedfc60f632``, manifest of commit 27285ba
with ``Makefile`` and ``scripts/idle_power.tcl`` changed in the working tree)
and repeated each check of handoff_1 on them in a new scratch folder with
the same top and scripts, but not the trials behind its fixes. The GDS,
netlist and SPEF are byte for byte those of the routed database. The
clean-checkout sign-off of the adopted layout judged this GDS, but the
manifest still names the earlier sign-off (``6c22fc4c``), because it reads
the sign-off report of the working tree.

The port check of ``make handoff`` was read from its reports, not run again.
All four files agree with the project's SDC:

.. code-block:: text

   func_SS_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   func_FF_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   shift_SS_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   shift_FF_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off

The top was timed as in handoff_1, with the same flop on every pin:

===========  =========  =========  =========  =========  =========  =========  =========  =========
pins         SS setup   top        SS hold    top        FF setup   top        FF hold    top
===========  =========  =========  =========  =========  =========  =========  =========  =========
in_data      230.9      447.2      24.6       102.4      372.3      632.5      13.7       48.7
in_valid     168.2      352.3      38.9       146.7      318.1      564.2      20.1       70.1
out_ready    120.1      313.8      34.3       132.3      305.9      557.3      13.8       58.8
in_ready     191.0      484.1      164.0      134.4      359.6      657.8      71.2       54.7
out_valid    223.3      519.4      120.2      86.8       375.7      671.5      53.1       35.2
out_data     203.8      502.5      62.0       28.3       367.8      663.4      24.2       6.3
tc_done      178.0      464.2      174.5      140.8      359.1      644.9      80.5       62.3
tc_error     214.0      500.1      140.4      106.8      382.2      667.9      60.3       42.2
===========  =========  =========  =========  =========  =========  =========  =========  =========

Every figure that handoff_1 gives was measured again. A residual is the
top's slack less the block's, the budget and the flop's own share:

==============================================  ==================  ==================
figure                                          handoff_1, lead_40  handoff_2, eco_13
==============================================  ==================  ==================
mean clock arrival, SS and FF                   303.9, 166.6        297.0, 162.6
reference register early, late at SS            276.8, 330.9        268.8, 325.2
reference register early, late at FF            153.0, 180.2        149.1, 176.1
model's clock tree path at SS                   239.0 to 327.9      187.6 to 335.5
model's clock tree path at FF                   130.5 to 175.8      105.8 to 177.9
output credit of the router's timer, SS         11.8 to 36.9        11.3 to 56.4
output credit of the router's timer, FF         6.1 to 9.4          6.2 to 16.3
OpenSTA, project over hand-off SDC, outputs     +54.4, +27.2        +55.7, +26.6
OpenSTA, same, inputs                           within 0.4          within 0.8
residual, input setup at SS                     -17 to -6           -15 to -8
residual, input hold at SS                      +13 to +20          +12 to +17
residual, output setup at SS                    +20 to +26          +23 to +28
residual, output hold at SS                     -22 to -16          -21 to -17
same, clock slew and 4 fF matched, SS outputs   -4.1 to +5.3        -2.3 to +5.9
same, matched, SS inputs                        -10 to +12          -8 to +9
same, matched, FF                               within 5            within 4.2
derate on the router's registers, outputs SS    24 to 26 better     20 to 28 better
derate on the router's registers, outputs FF    13 better           10 to 14 better
ideal clock, SS                                 51 to 92 better     67 to 138 better
ideal clock, FF                                 23 to 50 better     29 to 70 better
router's registers at the model's tree, SS      38 worse            81 worse
router's registers at the model's tree, FF      23 worse            43 worse
worst hold of the top at FF                     6.7, out_data       6.3, out_data
same, router's registers at the model's tree    11.0, out_data      4.5, out_data
LEF obstruction rectangles                      367                 358
test top, router faults, pins without wire      0, 0                0, 0
==============================================  ==================  ==================

The LEF matches the GDS as before. Size and origin agree, all 363 pins agree
in name, layer and rectangle with the GDS pins and labels, and no metal on M1
to M9 lies outside an obstruction or a pin. The pins are the same rectangles
as in handoff_1, and the metal areas moved with the layout (M1 3,689.6 um2,
M7 875.6 um2). The script was seen to report 3 pin faults and 3 uncovered M2
shapes on a copy of the LEF with one pin moved by 0.1 um and one obstruction
taken out. The layout tool and OpenROAD read the LEF with the tech and cell
LEFs and linked the top with no warning, and its 363 pins agree with the
model's in name and direction. The test top routed with no fault (14,866 um
of wire, 3,585 vias) and a wire at every block pin. Traced through the
netlist, chains 2, 5, 7, 10, 13 and 15 hold 601 flops and invert, and the
other ten hold 600, as in handoff_1.

The differences have four causes:

- The tree of eco_13 clocks the registers 7 ps earlier at SS and 4 ps at FF,
  and the register nearest the mean is another one
  (``u_stream_out.out_data[150]$_DFFE_PP_`` at SS,
  ``u_ctrl_status.inject_data_mask[21]$_DFFE_PP_`` at FF).
- The SRAMs are now clocked ahead of the registers, so the model's minimum
  clock tree path is the clock pin of ``u_factor_bank.u_pair[0].u_check.ram``.
  With clk undriven, that pin's early arrival is 178.2 ps at SS and 100.5 ps
  at FF, which is the model's minimum times the early derate of 0.95. The
  minimum moved 51.4 ps earlier at SS and 24.7 ps at FF, the reference
  register's early arrival only 8.0 and 3.9 ps, so clocking the router's
  registers at the model's tree costs 81.2 ps in place of 37.8 at SS, and
  an ideal clock reads up to 137.6 ps optimistic. The latest register now
  lies after the reference register's late arrival, so the router's
  registers at the model's tree also lose 10.2 ps (SS) and 1.8 ps (FF) of
  output hold, where they gained 3.0 and 4.4 ps before.
- The SS reference register is itself an out_data register, so other
  out_data registers share much of its clock path, and the router's timer
  credits up to 56.4 ps on them.
- The residuals of the top have the causes of handoff_1. The BUFx4 on clk
  moves the mean arrival by 10.7 ps at SS and 4.9 ps at FF (the layout tool
  with and without the driving cell). The clock slew at the clk pin is now
  18.9 ps at SS and 9.6 ps at FF, and these were used in the matched runs.

The block's own input hold fell (in_valid 79.7 to 38.9 ps at SS, out_ready
55.0 to 34.3 ps). That fits the hold repair of eco_13, which pads only the
ends that miss the margin, but we did not trace those paths. The stage and
idle-power reports of handoff_2 are the checks' own, written from
``build/flow/final/trsm_tile.def`` (lane spreads 80.0, 74.5, 92.7 and 65.6 ps,
four lanes 65.6 ps, idle 11.3% of full load). The stage report names commit
12d607f and the idle-power report 27285ba, both with a changed working tree.

OpenROAD's pin access crashed again (signal 11 after reading the design), so
still only the layout tool's router has reached the pins. The chip grid on
the M9 straps, scan shift in a top, simulation and proof of the netlist and
the design rules of the GDS were not checked in handoff_2, as in handoff_1.
The LEF script reports faults but leaves its exit status at 0, so its output
was read.

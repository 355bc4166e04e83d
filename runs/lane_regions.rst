Lane regions
============

The four lanes come from the same RTL but have different stage spreads of
their own. We looked for the cause in the worst stage paths and tried one
placement region per lane, judged at global placement and again after
routing.

Runs
----

All runs were made on copies of the repository with the flow's make targets
on three threads, each through to the final GDS. The lane figures are the
lane check's (``make check-lanes``), on ``5_scan_stitch.def`` with the
placement estimate and ideal clocks for global placement, and on the final
DEF and SPEF for the routed design. The hold buffers counted are those that
the hold repairs of the clock tree, global route and ECO stages inserted.

- ``base_s1`` to ``base_s5`` and ``regions_s1`` to ``regions_s5`` ran the
  flow of commit 01d1cb3 with the SRAM clock schedule of
  ``flow/clock_tree.tcl``, which was not yet committed then. The number is
  the global placement seed, and seed 1 is the flow's default. ``base_s1``
  gave the same lane figures and cell count as the build it was copied
  from.
- ``head_base_s1``, ``head_base_s2``, ``head_regions_s1`` and
  ``head_regions_s2`` ran the flow of commit f7c5983, with the hold repair
  of ce25085. The copy had no Git folder, so the lane check of these runs
  ended in FAIL for want of a commit name. Their balance figures were read
  from its lines and compared with the 83.3 ps limit by hand.

Placement
---------

``lanes_placed.png`` shows the detailed placement of release_1_0, drawn by
``scripts/lane_picture.py`` (lane registers: lane 0 red, 1 green, 2 blue,
3 orange; factor bank purple, RHS bank teal, sequencer dark grey, other
cells light grey, SRAMs black). Each lane sits in a block of its own, so the
lanes are not interleaved. Lane 0 lies in the west over the factor pairs,
lane 3 in the north-west, lane 1 in the north-east, and lane 2 reaches down
into the channel between the RHS slots.

Cause
-----

We timed the same layouts a second time with the resistance and
capacitance of every layer set to zero. The netlist and the placement stay
as they are, so what is left is the delay of the gates with their pin loads.
The spreads do not shrink without the wires, and in most lanes they grow:

======  ============  ================  ================  ================
lane    routed, SPEF  routed, no wires  placed, estimate  placed, no wires
======  ============  ================  ================  ================
0       75.3 ps       94.7 ps           119.6 ps          134.5 ps
1       72.4 ps       96.3 ps           81.8 ps           90.8 ps
2       115.5 ps      118.3 ps          183.2 ps          177.9 ps
3       76.8 ps       99.6 ps           75.0 ps           98.2 ps
======  ============  ================  ================  ================

(``base_s1``. "Placed" means after global placement.) After routing the
wires add 15 to 79 ps to a lane's worst stage path, with the most in stages
3 and 7. The paths that set the spreads of lanes 0 and
1 are short and local. After detailed placement the stage register centres
of lane 0 lie within 22 by 19 um, and those of lane 1 within 25 by 24 um.

=====  =====  ========  =====  ==========  ======  ===========================================
lane   stage  delay     gates  wire delay  length  path
=====  =====  ========  =====  ==========  ======  ===========================================
0      5      721.0 ps  20     1.6 ps      16 um   ``stage4_x[24]`` to ``stage5_total[55]``
0      8      645.7 ps  12     3.8 ps      24 um   ``stage7_leading[0]`` to ``stage8_exponent[9]``
1      4      719.7 ps  20     1.8 ps      19 um   ``stage3_row0[0]`` to ``stage4_low[22]``
1      6      647.3 ps  13     2.9 ps      22 um   ``stage5_total[1]`` to ``stage6_magnitude[62]``
=====  =====  ========  =====  ==========  ======  ===========================================

(``base_s1``, routed. The delay runs from the launching clock pin, so 74 to
115 ps of it is the register's clock to output. Wire delay is the RC delay
to the pins along the path, and length sums the distances between the cells
of the path.)

The time lies in the cells, and the same logical path is sized differently
from lane to lane:

- Synthesis already maps the lanes differently. Of about 4,200 gates a lane,
  421, 439, 424 and 346 are LVT in lanes 0 to 3.
- Timing-driven global placement keeps its resizing, which changed 530,
  548, 535 and 424 gates of lanes 0 to 3 in ``base_s1``. The repair after
  detailed placement then resized 11,553 cells of the block, most of them by
  threshold and on paths that met.
- The stage 8 path ``stage7_leading[0]`` to ``stage8_exponent[9]`` takes
  555.8, 630.8, 524.2 and 648.9 ps in lanes 0 to 3 after global placement
  without wires. In lane 0 the launching register drives 3 loads and takes
  65 ps to its output, and in the other lanes it drives 50 and takes 124 to
  126 ps. The six full adders of the carry chain came out of synthesis as
  RVT in lane 2, and the placer's resizing made them LVT, while those of
  lane 3 stayed RVT. In ``regions_s1`` the same path takes 556.4, 691.0,
  557.9 and 568.7 ps, so the slow copy moved to lane 1.

The distance to the banks matters on one path only. At global placement the
wires add 147 ps to the worst stage 1 path of lane 2 from outside the lane
(from ``u_sequencer.issue_c_index[7]``, 545.9 to 693.3 ps), against 63 to
78 ps in the other lanes. That path does not set lane 2's spread (stage 4
at 736.5 ps and stage 8 at 553.3 ps do), and after routing the worst stage 1
path of every lane starts inside the lane.

The spreads therefore come from sizing on paths with slack, both in
synthesis and in the resizing of placement and repair. The wire length
between stage registers and the distance to the banks are small causes.

Trial
-----

The wires still add up to 79 ps to a stage, so we gave each lane a region
of the same shape in the global placement script, to make its wire lengths
alike. A lane's members are found by tracing the cones back from every
register and macro input and every output port, stopping at registers. A
lane holds its own registers, the clock gates that feed only its registers,
and every gate whose fan-out cone ends in that lane alone.
That gives 5,656, 5,670, 5,669 and 5,653 cells (about 991 um2) for lanes 0
to 3, traced on the power-grid database. Each lane got an inclusive region
of one column, 36.1 um wide and from 87.1 to 146.7 um high, above the SRAM
row. A 14 um strip along the north edge was left for the stream logic and a
5 um gap between the columns for the bank wires. From west to east the lanes
are 0, 3, 1 and 2, the order that the placement without regions had
chosen. The lane cells fill 46% of a column. The placer kept nearly all
other cells out of the regions (166 to 290 of them inside a column after
global placement), so the shared logic moved into the macro channels, the
gaps and the north strip.

A single seed showed little, because the seed moved the spreads more than
the regions did. We therefore ran five seeds with and without regions. With
the default seed:

==============================  ===========================  ===========================
figure                          ``base_s1``                  ``regions_s1``
==============================  ===========================  ===========================
lane spreads, global placement  119.6, 81.8, 183.2, 75.0 ps  123.5, 90.4, 134.3, 115.1 ps
four lanes, global placement    69.8 ps                      78.7 ps
worst setup slack, placed       +22.0 ps                     +24.0 ps
cells, global placement         37,705                       37,966
lane spreads, routed            75.3, 72.4, 115.5, 76.8 ps   101.6, 64.5, 150.0, 100.8 ps
four lanes, routed              96.7 ps, FAIL                61.4 ps
worst setup and hold, routed    +30.8 ps, +9.9 ps            +35.9 ps, +9.8 ps
cells, final                    41,355                       42,478
hold buffers inserted           1,769                        2,597
==============================  ===========================  ===========================

Over the five seeds (the figures of each run are kept with the runs):

==================================  ========================  ========================
figure                              without regions           with regions
==================================  ========================  ========================
mean lane spread, global placement  139.5 ps                  109.5 ps
mean lane spread, routed            81.6 ps                   97.5 ps
largest lane spread, routed         90.4 to 144.8 ps          98.0 to 164.4 ps
four lanes, routed                  65.5 to 96.7 ps (1 FAIL)  38.9 to 85.5 ps (1 FAIL)
worst setup slack, placed           +11.7 to +27.8 ps         +1.4 to +24.0 ps
worst setup slack, routed           +30.8 to +37.9 ps         +29.4 to +50.4 ps
worst hold slack, routed            +6.6 to +10.0 ps          +8.8 to +10.1 ps
mean cells, final                   41,626                    42,397
mean hold buffers inserted          1,979                     2,603
==================================  ========================  ========================

The flow of f7c5983 gave the same picture with two seeds. With regions the
routed lane spreads went from 80.0, 74.5, 92.7 and 65.6 ps to 48.1, 59.1,
74.6 and 39.6 ps with seed 1, but from 119.3, 61.1, 62.1 and 76.1 ps to 95.6,
128.0, 112.3 and 72.6 ps with seed 2. The four lanes went from 65.6 to 43.9
ps and from 62.1 to 100.2 ps, the latter over the limit. Hold buffers went
from 1,185 and 1,191 to 1,621 and 1,648, and final cells from 40,717 and
40,787 to 41,631 and 41,492.

The lane check of ``base_s1`` and ``regions_s1`` on the routed design:

.. code-block:: text

   base_s1
   LANE 2 STAGE 4  delay  747.6 ps  slack   36.8 ps  from u_lane[2].lane.stage3_row0[0]$_DFF_P_  to u_lane[2].lane.stage4_low_carry$_DFF_P_
   LANE 2 STAGE 8  delay  632.2 ps  slack  119.7 ps  from u_lane[2].lane.stage7_leading[0]$_DFF_P_  to u_lane[2].lane.stage8_exponent[9]$_DFF_P_
   BALANCE  worst stage 747.6 ps  spread 96.7 ps  limit 83.3 ps
   FAIL: stage 8 is 96.7 ps below the worst stage, more than 83.3 ps

   regions_s1
   LANE 2 STAGE 4  delay  730.6 ps  slack   54.7 ps  from u_lane[2].lane.stage3_row0[17]$_DFF_P_  to u_lane[2].lane.stage4_low[21]$_DFF_P_
   LANE 2 STAGE 8  delay  580.6 ps  slack  165.6 ps  from u_lane[2].lane.stage7_leading[0]$_DFF_P_  to u_lane[2].lane.stage8_exponent[8]$_DFF_P_
   BALANCE  worst stage 730.6 ps  spread 61.4 ps  limit 83.3 ps

Decision
--------

The regions are not adopted. At global placement they lower the mean lane
spread by 30 ps, but the repairs after placement undo that. After routing
the mean of the four lanes' own spreads was larger with regions in four of
the five seeds, and in one of the two seeds of the later flow. The four
lanes together were lower on average over the five seeds (61.1 against 77.2
ps), but the rule failed once with regions just as once without, and it
failed in one of the two region runs of the later flow, so the regions do
not secure it either. They cost about 620 hold buffers (a third more) and
770 cells. A balance that holds from run to run would have to come from
sizing the lanes alike, which was not tried.

Open points
-----------

- The routed layout of ``base_s1`` fails the specification's rule by 13.4
  ps (stage 8 against stage 4), and ``base_s5`` passes with 0.1 ps to spare.
  The later flow passed with both of its seeds.
- We did not find why the regions add hold buffers.
- Only one region shape was tried, inclusive columns. Rows, exclusive or
  soft regions and other sizes were not.
- Sign-off, equivalence, the floorplan check and the other own checks were
  not run on any region layout. The figures are the flow's own timing and
  the lane check at SS.
- Sizing fixes (threshold or size held alike in all four lanes) were not
  tried.

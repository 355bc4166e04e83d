First whole sign-off
====================

The first complete run read a layout with the M8 straps over the macros, the
2 um gaps between pairs and buffered ports. It took 11 minutes on eight
cores and failed on the grid's vias and on the SRAM clocks. Timing, routing,
LVS, IR drop and every function check passed.

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 428 s
           fail slew/func/TT: 77.297 ps (at most 60), u_rhs_bank.solve_flight_slot$_DFFE_PP_/CLK; 4 of 9606 pins over
   FAIL  drc          3 of 5 items passed, 599 s
           fail rule/M7.W.2: 2151 of 'Max. horizontal width of M7 : 640nm' at (104.91, 76.14) ...
           fail rule/V1.S.3: 49 of 'Min. corner-to-corner spacing between two V1 instances ... : 30nm' at (100.78, 59.69) ...
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL trsm_tile (not signed off): 26 passed; failed: drc, clocks, record

Clock slew
----------

The four pins over 60 ps were two flops and two check macros on one leaf,
``clknet_leaf_146_clk``. We had hung the SRAM clock pins on the nearest
leaves of the register tree after the tree was built. An SRAM clock pin is
25 fF against 0.5 fF for a flop, so two of them on one BUFx12f leaf slowed
its edges to 78 to 98 ps at TT. Each SRAM now gets a BUFx12f of its own,
driven from the parent net of the nearest leaf buffer and placed in the
channel that its pins face. Its latency stays that of the leaf.

M7 width
--------

The markers lay at every crossing of a rail with an M9 strap. The stacks
from the rails and the macros' M4 stripes to M9 were 14 cuts wide, which
made their M7 pads 1.6 um wide against the 0.64 um limit on M7. The stacks
are now at most four cuts wide (``stack_columns``).

V1 corners
----------

The stack's V1 array ends its M2 pad 2 nm past the last cut. A signal via of
the router could then sit 28 to 30 nm from it, corner to corner, which the
deck allows only where one of the two has an M2 end-cap. The router does not
know this rule. See the grid record that follows for the fix.

======================  ===============  ================
check                   this run         next run
======================  ===============  ================
setup (SS)              +31.3 ps         +36.3 ps
hold (FF)               +10.0 ps         +11.1 ps
worst clock slew (TT)   77.3 ps          under 60 ps
M7.W.2 markers          2151             0
V1.S.3 markers          49               45
IR drop, VSS            2.98 %           3.32 %
======================  ===============  ================

The record check failed only because ``runs/signoff.csv`` had no row yet.
Figures of this run: 35,899 synthesised cells, 44,019 placed cells,
7,432 um2 of cells, 70.2 mW on the workload, 7,210 cycles a tile.

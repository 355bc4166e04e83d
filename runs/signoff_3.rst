Whole sign-off passed
=====================

The third whole run read the layout with four-cut via stacks with 10 nm M2
end-caps, five M9 straps a pair, a BUFx12f for each SRAM clock pin and
buffered ports. Every check passed in both modes and at every corner, in
10.5 minutes on eight cores. It was run with ``--record``, which wrote its
figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 119 s
   PASS  routing      6 of 6 items passed, 229 s
   PASS  ir           2 of 2 items passed, 468 s
   PASS  clocks       10 of 10 items passed, 491 s
   PASS  drc          3 of 3 items passed, 563 s
   SIGNOFF PASS trsm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

Setup at SS runs through the multiply-add of lane 3, from stage 4 to stage
5. Hold at FF is tightest between two RHS queue registers behind a fine
clock gate, which the repair margin of 10 ps holds just above zero:

.. code-block:: text

   setup/func/SS  0.033553 ns, u_lane[3].lane.stage4_x[24]$_DFF_P_/QN to u_lane[3].lane.stage5_total[34]$_DFF_P_/D
   hold/func/FF   0.0107 ns, u_rhs_bank.queue_data[1][123]$_DFFE_PP_ to u_rhs_bank.queue_data[3][116]$_DFFE_PP_
   drop/VDD       2.7386 % (at most 3), 19.2 mV at u_rhs_bank.u_slot[1].u_check.ram (151.276, 22.272)
   slew/func/TT   23.491 ps (at most 60), u_lane[2].lane.out_word[16]$_DFFE_PP_/CLK; 0 of 9606 pins over

Lane gates
----------

The tree builder puts each lane gate three buffers below the root, 140 ps
in at SS, against 341 ps mean arrival at the registers. The enable comes
from a register at the leaves, so the gate's check loses about 235 ps of
the period, and its slack stays large:

=======  =================================
lane     enable slack at the gate (SS)
=======  =================================
0        365.8 ps
1        365.9 ps
2        382.9 ps
3        375.4 ps
=======  =================================

Figures
-------

=========================  ==============  ==============
figure                     first run       this run
=========================  ==============  ==============
setup slack, SS            +31.3 ps        +33.6 ps
hold slack, FF             +10.0 ps        +10.7 ps
worst clock slew, TT       77.3 ps         23.5 ps
IR drop, VDD / VSS         2.15 / 2.98 %   2.74 / 2.12 %
DRC markers                2,200           0
placed cells               44,019          43,850
cell area                  7,432 um2       7,418 um2
utilisation                57.2 %          57.2 %
wire length                297,659 um      287,450 um
power on the workload      70.2 mW         70.1 mW
=========================  ==============  ==============

Margins are thin: 34 ps of setup at SS, 11 ps of hold at FF and 0.26
points of IR drop on VDD. The final netlist holds 4,264 hold buffers: 765
in front of SRAM inputs, 880 on scan inputs and 2,619 on functional paths.
We have not yet looked into why the functional paths need so many, nor
tried to cut them.

A second whole run (signoff_4) read the same layout after the flow's scripts
were tidied. The DEF was the same file, byte for byte, and the GDS differed
only in the time stamps that the merge no longer writes. It passed all 29
checks, the record check among them, with the same figures.

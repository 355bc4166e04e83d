First synthesis and placement
=============================

The first synthesis of the whole RTL at SS gave 36,946 cells, 10,245
registers and 895 clock gates, four of them the lane gates. A lane alone
synthesises to about 5,950 cells, so four lanes take some 24,000 of them.
With two lanes the block would come to about 25,000 synthesised cells and
near 31,000 placed, against about 44,000 placed with four. Four lanes come
nearer the planned 48,000 placed cells, and they meet the tile limit with
room (7,210 cycles against 7,600), so LANES stays at 4. The two-lane build
is simulated by its own run.

A later synthesis, with the control units nearly finished and not yet
committed, gave 36,415 cells and 9,549 registers. The flow placed it on the
planned
floorplan: a core of 159.7 x 159.6 um (aspect 1.00) at 53.0% starting
utilisation, the macro row on the south edge with 12 um channels, 16 scan
chains of 600 or 601 flops, and M9 straps only at the time.

.. code-block:: text

   worst slack max 46.5
   tns max 0.00
   STAGE 6_detail_place DONE

=====================================  =========================  ===========
figure                                 after global placement     after repair
=====================================  =========================  ===========
setup WNS at SS, ideal clocks          -32.3 ps                   +46.5 ps
setup TNS                              -64.6 ps                   0
placed cells                           n/a                        42,839
lane stage spread (over four lanes)    n/a                        54.4 ps
=====================================  =========================  ===========

The worst placed paths ran through the lanes (stage 3 to 4 through the carry
of the low adder half, and the loop return from stage 8 to stage 1), the
check encoder on the result write, and the rounding of the reciprocal. All
met the period, so no RTL path was changed. Clocks were ideal here, and the
clock tree and routing moved these figures (``signoff_3.rst``).

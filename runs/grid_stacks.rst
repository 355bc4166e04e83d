Narrow via stacks
=================

Narrowing the rail stacks to four cuts cleared the M7 width markers, but
three runs with ``--only`` were needed before the grid was clean again.

IR drop
-------

With four cuts a stack instead of 14, the resistance from the M9 straps to
the rails rose, and the VSS drop went over its limit:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 378 s
           fail drop/VSS: 3.3216 % (at most 3), 23.3 mV at clkbuf_0__10697_ (58.536, 84.78)

More M9 straps give the rails more stacks. Six a pair (6.5 um a net) made
the router fail with 1,440 V8 cut shorts and spacing markers, and five a
pair still 480. They all sat at M9 straps that crossed a macro's edge:

.. code-block:: text

   violation type: Cut Short
       srcs: net:VDD
       bbox = (18.9550, 2.9500) - (18.9600, 2.9530) on Layer V8

There the macro grid stretched its M8 strap to the far edge of the M9 strap,
over the rows, and put its M8 to M9 vias on the same spot as the V8 cuts of
the rail stacks, on another cut grid. With six a pair, the macro grids of
neighbouring pairs also met in the 2 um gap between them. We now:

- run five straps a pair (7.82 um a net) with the first VDD strap 0.75 um
  inside each check macro, the one inset in that range that keeps every M9
  strap off the macros' edges,
- keep the macro grids 0.1 um round their macros instead of the 1 um halo,
- stop the grid stage when an M9 strap crosses a macro's edge.

V1 corners
----------

The V1.S.3 markers stayed (45, then 61). The deck's end-cap test opens the
M2 beyond the cut by 2.5 nm from each side, so an end-cap of exactly 5 nm
counts as none. The grid stage now lengthens the M2 pad of every stack by
10 nm past its outer cuts. Against a signal via without an end-cap the
limit is then 27 nm, which every pair met.

=================  ===========  ===============  ==========  ==========
run                straps/pair  IR, worst rail   V8 markers  V1.S.3
=================  ===========  ===============  ==========  ==========
14-cut stacks      4            2.98 % (VSS)     0           49
4-cut stacks       4            3.32 % (VSS)     0           45
six a pair         6            not run          1,440       not run
five, 0.75 inset   5            under 3 %        0           61
10 nm end-caps     5            2.74 % (VDD)     0           0
=================  ===========  ===============  ==========  ==========

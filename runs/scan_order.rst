Scan order by clock branch and port-register clocking
=====================================================

Release 1.1 signed off with 1,468 hold buffers in its routed netlist, 3.7%
of its 39,501 placed cells. ``scripts/hold_buffers.py`` (``make
check-hold-buffers``) sorts them by cause on release 1.1's routed netlist
(release_1_1, GDS ``eca054dbcabb``):

.. code-block:: text

   scan input                              835
   port input                              616
   other                                    17
   total                                  1468

   Scan inputs by the link they serve
   across leaf gates of one branch         183
   across top-level branches               546
   behind a scan_in port                    47
   inside one leaf                          59

   Scan links by the clocks they join
   across leaf gates of one branch        2510
   across top-level branches               699
   from a scan_in port                      16
   inside one leaf                        6389

A buffer counts for a scan input when a scan flop's SI is among its loads,
and for a port input when an input port lies behind it through buffers and
at most two small gates (the mux in front of the skid buffer's head
register). A flop's branch is the gate next to the root when that gate
clocks further gates (four lane gates, five group gates), else the free
branch, so links between two inferred gates on the root count as leaf
crossings here. Counted with those gates as branches of their own, the
same netlist gives 851 links and 565 buffers across branches.

Two causes hold nearly all of them:

- The chains were stitched in south-to-north bands by place alone, so 699
  links joined flops under different top-level gates, whose clocks differ by
  tens of ps at FF, and scan paths have only a clock-to-Q and a short wire.
- in_data's registers (the skid buffer, behind 20 inferred gates on the free
  branch) were clocked 5 to 15 ps after the registers' mean at FF, and the
  port budget counts the minimum input delay of 0 from that mean.

Changes
-------

- ``flow/scan_stitch.tcl`` finds each flop's leaf gate and branch from its
  clock pin (``clock_branches`` in ``flow/common.tcl``), takes the registers
  that capture the stream inputs as a branch of their own
  (``port_registers``), orders each leaf from the flop farthest from its
  gate to the nearest, in 5 um rings, joins leaves and branches by nearest
  centroid and cuts the sequence into 16 chains of 600 or 601 flops. Each of
  the ten branch crossings gets a DLLx1 lockup latch, clocked from the
  launching flop's leaf.
- ``flow/clock_tree.tcl`` moves the 21 gates of those registers after the
  tree is built. Each gate chooses the ancestor net whose arrival comes
  closest to a 30 ps lead at FF in the placement estimate, gates on one net
  share feed buffers of at most seven gates placed among them, and a feed
  whose registers lead the mean by more than 15 ps at SS moves one net down.
  The ungated registers that take in_valid or out_ready stay on the free
  tree (port_b below).
- The scan shift, floorplan and equivalence checks follow the chains
  through the latches. The equivalence run makes each latch a wire in its
  copy of the netlist, after ``scripts/lockup_wires.py`` has found that only
  scan inputs read it. ``signoff/trsm_tile.toml`` lists the latches under
  ``[[allow]]``.

Runs
----

All on 2026-12-23, with the flow pinned to eight threads unless noted.
Slack in ps, setup at SS and hold at FF, from sign-off where it ran.

============  =======  ===========================================  =====  =====  ===========  =====================
run           commit   reached                                      setup  hold   hold bufs    note
============  =======  ===========================================  =====  =====  ===========  =====================
release_1_1   e12ab06  clean checkout, whole sign-off, PASS         +34.8  +11.2  1,468        before
scan_a        f7ebea9  global route                                 +25.1  +10.0  n/a          GR timing; stitch only
port_b        f7ebea9  whole sign-off, FAIL                         +30.9  +12.1  539          see below
port_c        f7ebea9  clock tree, stopped                          n/a    n/a    n/a          stage check
port_d        f7ebea9  whole sign-off, FAIL on record only          +41.6  +12.0  313          adopted
closure_1_2   c56dfbf  clean checkout, ``--record``, PASS           +41.6  +12.0  313          same DEF as port_d
============  =======  ===========================================  =====  =====  ===========  =====================

The changes of scan_a to port_d were in the working tree on top of the
commit named.

- scan_a had the new stitch alone. The tree stage inserted 515 hold buffers
  in place of 923, and the global route read +25.1 ps of setup against
  +29.8 for release 1.1's flow. It was not routed further.
- port_b gave all 20 skid-buffer gates one feed buffer and moved the eight
  ungated registers that take in_valid or out_ready as well. Sign-off
  failed three checks. ``structure`` found the ten latches unlisted.
  ``clocks`` found five port registers too early at SS, all of them the
  ungated ones (out_valid 49.6 ps ahead of the mean, limit 41.65), while the
  skid buffer's registers led by only 4 to 12 ps at FF, because one feed
  with 58 fF of wire over 20 gates ran 17 ps slower on the routed wires than
  the placement estimate said. in_data still took 355 hold buffers. The
  ungated registers were then left on the free tree, and the feeds limited
  to seven gates.
- port_c stopped in the tree stage: the gate of the out_ready registers,
  tapped far up the tree, led by 41.1 ps at FF in the estimate (limit 40)
  and 26 ps at SS. The move-down round was added for it.
- port_d signed off on every check but ``record``, where its wire length
  (285,579 um) lay 3.7% above the recorded 275,483 um. The own checks passed.
- closure_1_2, a clean clone of c56dfbf, gave the same DEF as port_d
  (sha256 ``23ed8f51341f``) and recorded its figures into ``signoff.csv``.

Two equivalence runs of the stitched netlist failed before the one that
passed. With the latches in the netlist the checker gave no answer (exit 2,
no relation found between the registers, 9 minutes); the same netlist with
the latches made wires by hand was proved equal, as was release 1.1's. A
run that dropped the latch cells was refused (their outputs undriven). The
flow's equivalence step now makes them wires itself, and was proved equal
on port_d's stitched netlist in 2 minutes.

Result
------

==============================================  ==============  ==============
figure                                          release_1_1     closure_1_2
==============================================  ==============  ==============
hold buffers, total                             1,468           313
on scan inputs                                  835             94
on port inputs (all in_data)                    616             195
other                                           17              24
placed cells                                    39,501          38,648
standard-cell area without macros, fill, taps   6,816.0 um2     6,769.5 um2
setup at SS, sign-off                           +34.8           +41.6
hold at FF, sign-off (func and shift)           +11.2           +12.0
scan links across top-level branches            699             9, latched
lockup latches                                  0               10
scan links across leaf gates of one branch      2,510           348
four-lane stage spread (limit 83.3)             80.7            74.2
lane 0 to 3 spreads, not judged                 100.1 103.6     89.9 91.0
                                                118.0 80.7      64.0 50.2
idle over full load, standard cells (limit 5%)  3.6%            3.9%
block idle power, estimate (limit 2.5 mW)       1.703 mW        1.765 mW
full load of the block, estimate                22.404 mW       22.532 mW
SRAM clock edges in idle                        0               0
port registers from the mean, SS                within 27.2     11.8 to 33.0
port registers from the mean, FF                within 13.1     9.0 to 17.2
wire length                                     275,483 um      285,579 um
power, sign-off workload                        43.07 mW        43.25 mW
==============================================  ==============  ==============

From the stitch log of release_1_2 (``build/flow/logs/5_scan_stitch.log``),
where the port registers count as a branch of their own:

.. code-block:: text

   SCAN input port registers: 327 flops behind 21 gates
   SCAN 11 branches, 359 leaf groups
   SCAN chain lengths: 600 601 601 601 601 601 601 601 601 601 601 600 601 601 601 601
   SCAN branch crossings 10, lockup latches 10
   SCAN leaf crossings inside a branch 347
   SCAN links between flops 25685 um

The scan-input buffers that remain sit inside one leaf (57), behind the
scan_in ports (33) and at leaf crossings (4). The stitch lengthens the scan
links: their Manhattan length between flop centres after global placement
is 25.7 mm in the stitch log of release_1_2, against 18.2 mm for release
1.1's stitched DEF, measured once by a scratch script that is not kept. That
accounts for most of the 10 mm of extra wire.

The idle figures lose a little. The clock tree has 945 cells in place of
913, among them the six feed buffers, which stay clocked in the idle state
because they lie above the gates, and the idle power of the tree rose from
0.433 to 0.511 mW. The logic's idle power fell from 0.105 to 0.087 mW with
the hold buffers.

From the port timing report of release_1_2, on closure_1_2's layout (``make
check-port-timing``, ps; a lead is the mean less the register's arrival):

.. code-block:: text

   corner      mean  window  lead min  lead max
   SS         318.9    41.7      11.8      33.0
   TT         225.5    41.7      10.0      22.5
   FF         173.2    41.7       9.0      17.2
   port          setup SS   hold SS  setup FF   hold FF
   in_data          276.0      22.9     377.2      12.7
   in_valid        >=92.7     148.8     327.8      78.3
   out_ready         92.7      76.6     288.9      39.1
   Hold of the port registers' functional paths into other registers
   SS  422 endpoints, worst 50.1 ps, 0 under 15 ps
   FF  441 endpoints, worst 17.8 ps, 0 under 15 ps
   PORT TIMING PASS

Not checked: the lane-by-lane spreads are not judged by the project's rule,
and seed runs of release 1.2 are in ``release_1_2.rst``. The latch paths in
shift are timed by sign-off's shift mode only, and the zero-delay shift
simulation does not time them.

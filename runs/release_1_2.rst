Release 1.2
===========

Release 1.2 stitches the scan chains by clock branch with lockup latches at
the branch crossings, and clocks the gates of the input port registers from
a short branch ahead of the registers' mean (``scan_order.rst``). The RTL,
the testbench and its cases, the outline, the macro placement and the pin
plan are those of release 1.1.

Release run
-----------

The release run release_1_2 is ``make signoff SIGNOFF_FLAGS=--release``,
then ``make handoff`` and ``make handoff-readback``, on a clean clone of
commit 7c64038 under ``/work`` on 2026-12-23, with the flow on eight threads.
It gave the DEF of closure_1_2 (sha256 ``23ed8f51341f``) and the GDS
``535b7294a006``.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK FLOORPLAN PASSED
   BALANCE  worst stage 730.1 ps  spread 74.2 ps  limit 83.3 ps
   POWER idle over full load 3.9%, limit 5%
   POWER idle power of the block 1.765 mW with the SRAM estimates, limit 2.5 mW
   POWER full load of the block 22.532 mW with the SRAM estimates, limit 47.305 mW
   POWER SRAM clock pins rise 0 times in the idle window
   SCAN SHIFT PASS
   CLOCK EDGES PASS
   SRAM RETENTION PASS
   GATE TIMING PASS
   HOLD BUFFERS PASS
   PORT TIMING PASS

Sign-off: setup +41.6 ps at SS, hold +12.0 ps at FF (func and shift),
38,648 placed cells, 6,769.5 um2 of standard cells, 285,579 um of wire,
43.25 mW on the workload, IR drop 1.59% on VDD and 2.06% on VSS, port
registers within 35.4 ps of the mean at SS and 17.2 ps at FF (window
41.65 ps). The hand-off check found all four standalone SDC files in
agreement with the project's (``PORTS AGREE: 360 ports within 0.5 ps``).

Hold buffers by cause (``make check-hold-buffers``):

.. code-block:: text

   scan input                               94
   port input                              195
   other                                    24
   total                                  313
   Scan inputs by the link they serve
   across leaf gates of one branch           4
   behind a scan_in port                    33
   inside one leaf                          57

Of the 195 port-input buffers, all on in_data, 1.2 fall to a bit. Setup at
SS gained 6.8 ps against release 1.1 and hold at FF 0.8 ps. The worst
setup path now ends in lane 0's stage 5 (stage4_x to stage5_total), where
release 1.1's ended in lane 2's stage 4, which now has +45.5 ps. We did not
trace the cause of the gain. The short branch moves no lane register, and
the seeds below gain too (+36.7 to +38.9 ps).

Read-back of every stream port
------------------------------

``make handoff-readback`` timed the SS and FF models in a test top with one
DFFHQNx1 on every stream pin and no wire, its flops clocked at the
reference register's arrivals of the standalone SDC (344.9 and 288.8 ps at
SS, 186.7 and 157.1 ps at FF). The block columns are OpenSTA on the
hand-off netlist and SPEF under the standalone SDC. Slack in ps:

===========  ========  =====  ========  =====  ========  =====  ========  =====
pins         SS setup  top    SS hold   top    FF setup  top    FF hold   top
===========  ========  =====  ========  =====  ========  =====  ========  =====
in_data      255.4     462.6  26.2      104.1  377.4     630.6  12.0      47.5
in_valid     149.2     309.5  39.9      168.9  325.8     561.5  19.1      78.6
out_ready    92.1      299.8  34.8      112.1  287.1     543.7  12.2      49.1
in_ready     133.6     431.5  211.1     176.4  330.2     626.6  95.5      77.5
out_valid    198.4     496.5  162.8     128.0  356.9     653.0  72.5      54.1
out_data     205.9     503.5  56.5      21.7   366.3     662.3  22.6      4.3
tc_done      189.3     477.8  188.1     153.3  359.9     645.9  81.5      63.2
tc_error     213.3     500.8  147.5     112.7  378.7     664.8  62.7      44.2
===========  ========  =====  ========  =====  ========  =====  ========  =====

Every stream port holds at FF in the top: in_data 47.5, in_valid 78.6,
out_ready 49.1, in_ready 77.5, out_valid 54.1 and out_data 4.3 ps
(``READBACK PASS``). The same script on release 1.1's views gave out_data
1.9 ps; release 1.0's read-back (handoff_2) gave 6.3 ps by hand. The LEF was
not compared with the GDS again, and no test top was routed.

Seeds
-----

The release configuration was run on three further placement seeds
(``FLOW_PLACE_SEED``, the placer's random seed; release_1_2 uses 1) through
routing and the ECO, in clones of the same flow. Seed 2 ran on four threads,
seeds 3 and 4 on three. Slack is sign-off's ``--only slack``, the spreads
are ``make check-lanes`` on the routed layout with its SPEF:

=====  =======  ===========  ======  ======  ======  ======  =====  =====  ==========
seed   threads  four lanes   lane 0  lane 1  lane 2  lane 3  setup  hold   hold bufs
=====  =======  ===========  ======  ======  ======  ======  =====  =====  ==========
1      8        74.2         89.9    91.0    64.0    50.2    +41.6  +12.0  313 (195)
2      4        100.7 FAIL   77.6    118.2   106.1   81.4    +38.8  +10.2  421 (315)
3      3        39.2         86.1    103.5   57.3    67.5    +36.7  +11.8  349 (177)
4      3        86.8 FAIL    76.3    94.6    110.4   86.8    +38.9  +11.4  333 (209)
=====  =======  ===========  ======  ======  ======  ======  =====  =====  ==========

The bracket gives the buffers on in_data. Two of the three further seeds
miss the lane rule (83.3 ps), and two miss the target of 200 on in_data, so
both figures of the adopted layout sit close to their limits. Setup and hold
stay above the release targets (+30 and +10 ps) on every seed. The adopted
layout is the release configuration's own, seed 1; no seed was chosen.

Earlier releases
----------------

A clean clone of release 1.1's commit e12ab06, built with ``make gds`` on
2026-12-23 beside this release, gave release 1.1's GDS again (sha256
``eca054dbcabb``). Release 1.0 (commit 7d544a0) was last rebuilt to its own
GDS in the run recorded in ``release_1_1.rst``, and not again here.

Not checked
-----------

The seeds were not run through the whole sign-off, the idle checks or the
hand-off. The SRAM views are typical only, so the SRAM timing, power and IR
figures are estimates. The latch paths in shift rest on sign-off's shift
timing at every corner; no simulation times them.

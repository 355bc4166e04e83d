Release 1.3
===========

Release 1.3 moves register rows of the multiply-add lane so that its eight
stages hold about the same logic (``lane_rebalance.rst``), and lets the ECO
move an ungated port register that the tree builder left far from the mean.
The RTL outside ``fma_lane``, the testbench and its cases, the model, the
outline, the macro placement, the pin plan, the clock structure, the scan
order rules, the port-register branch, the constraints and the exceptions
are those of release 1.2.

Release run
-----------

closure_1_3 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of
commit c7d115a under ``/work`` on 2026-12-23, with the flow on eight threads;
its figures went into ``signoff.csv`` (commit 8712a79). The release run
release_1_3 is ``make signoff SIGNOFF_FLAGS=--release``, then ``make
handoff`` and ``make handoff-readback``, on a clean clone of commit 8712a79
under ``/work`` the same day. It gave the DEF of closure_1_3 (sha256
``0e80770c652f``) and its GDS (``1ea2bfc6871c``), which the working build of
3f8b11c had given too.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   CHECK FLOORPLAN PASSED
   BALANCE  worst stage 736.5 ps  spread 45.7 ps  limit 83.3 ps
   GATED SHARE PASS
   VT SHARE PASS
   POWER idle over full load 3.7%, limit 5%
   POWER idle power of the block 1.729 mW with the SRAM estimates, limit 2.5 mW
   POWER full load of the block 22.309 mW with the SRAM estimates, limit 47.305 mW
   POWER SRAM clock pins rise 0 times in the idle window
   SCAN SHIFT PASS
   CLOCK EDGES PASS
   SRAM RETENTION PASS
   GATE TIMING PASS
   HOLD BUFFERS PASS
   PORT TIMING PASS

Sign-off: setup +45.3 ps at SS, hold +11.5 ps at FF (func and shift),
38,827 placed cells, 35,280 synthesised, 6,791.4 um2 of standard cells
(+0.3% on release 1.2's 6,769.5), 288,573 um of wire, 42.99 mW on the
workload, IR drop 1.78% on VDD and 2.12% on VSS, port registers at most
34.7 ps from the mean (window 41.65 ps). The input port registers lead the
mean by 13.3 to 18.4 ps at FF and 25.0 to 34.7 ps at SS (``make
check-port-timing``). Coverage 99.4% of lines and 99.0% of branches;
mutants 27 of 30 and 17 of 20 in control logic, the same six survivors as
release 1.2. The bench gave the same tile time (7,210 cycles) and factor
load time (8,358 cycles).

Lane stages (``make checks``, routed, with the extracted wires):

.. code-block:: text

   STAGE 1  worst  715.2 ps   21.3 ps below the worst stage
   STAGE 2  worst  736.5 ps    0.0 ps below the worst stage
   STAGE 3  worst  715.0 ps   21.5 ps below the worst stage
   STAGE 4  worst  719.9 ps   16.7 ps below the worst stage
   STAGE 5  worst  712.3 ps   24.3 ps below the worst stage
   STAGE 6  worst  711.8 ps   24.7 ps below the worst stage
   STAGE 7  worst  702.7 ps   33.8 ps below the worst stage
   STAGE 8  worst  690.9 ps   45.7 ps below the worst stage
   BALANCE  worst stage 736.5 ps  spread 45.7 ps  limit 83.3 ps

Hold buffers by cause (``make check-hold-buffers``):

.. code-block:: text

   scan input                              102
   port input                              175
   other                                    43
   total                                   320
   in_data                                 173

Scan: 9,666 flops in 16 chains, 14 of 604 flops and two (chains 7 and 9) of
605, with the ten lockup latches of release 1.2 at the same branch
crossings (the stitch's log). Idle power: 3.7% of full load for the
standard cells (0.697 mW), 1.729 mW for the block with the SRAM estimates,
22.309 mW at full load, 99.5% of flops gated, no SRAM clock edge in the
idle window or in shift.

The ECO of the release run moved four ungated port registers
(``tc_error``, ``report_slot``, ``config_fresh`` and ``head_valid``) to the
leaf net ``clknet_leaf_39_clk``; without that move sign-off's clocks check
failed on tc_error (lane_1, 42.2 ps against 41.65 ps).

Hand-off
--------

``make handoff`` built every view (manifest: commit 8712a79, clean tree,
the release run's sign-off), the GDS of the release run (``1ea2bfc6871c``),
and found all four standalone SDC files in agreement with the project's
(``PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off``).
The mean clock arrival is 322.3 ps at SS and 176.7 ps at FF (316.8 and
171.9 ps in release 1.2), and the stream inputs of the functional SS file
have ``-max 652.4``, the outputs ``-max 7.8``.

``make handoff-readback`` timed the SS and FF models in a test top with one
DFFHQNx1 on every stream pin and no wire, its flops clocked at the
reference register's arrivals of the standalone SDC (352.4 and 292.2 ps at
SS, 191.8 and 161.6 ps at FF). Slack in ps:

===========  ========  =====  ========  =====  ========  =====  ========  =====
pins         SS setup  top    SS hold   top    FF setup  top    FF hold   top
===========  ========  =====  ========  =====  ========  =====  ========  =====
in_data      206.8     416.7  29.6      106.5  357.4     614.7  13.1      48.1
in_valid     110.2     316.9  59.4      146.6  287.3     544.4  30.4      70.1
out_ready    68.9      270.8  41.3      123.1  276.2     529.4  19.4      57.5
in_ready     172.6     467.1  166.7     134.8  344.4     640.0  80.1      63.0
out_valid    178.0     475.6  168.3     134.7  344.4     640.7  79.1      61.1
out_data     185.1     481.4  58.3      24.6   362.9     658.6  19.6      1.7
tc_done      180.2     466.3  167.0     133.2  358.1     643.8  77.5      59.3
tc_error     167.3     453.6  192.8     159.3  356.1     641.7  81.9      63.7
===========  ========  =====  ========  =====  ========  =====  ========  =====

Every stream port holds at FF in the top (``READBACK PASS``), out_data the
least at 1.7 ps (4.3 ps in release 1.2). The cause of that loss of 2.6 ps
was not traced. The LEF was not compared with the GDS again,
and no test top was routed.

Seeds
-----

Seeds 2 to 4 of the release configuration (seed13_2 to seed13_4) are in
``lane_rebalance.rst``: four-lane spreads of 27.1, 69.2 and 77.4 ps, setup
+37.3, +42.2 and +40.1 ps, hold +10.6, +12.0 and +12.3 ps, the clocks check
passing on each.

Earlier releases
----------------

A clean clone of release 1.2's commit 5c50789, built with ``make gds`` on
2026-12-23 beside this release (rebuild_1_2), gave release 1.2's GDS again
(sha256 ``535b7294a006``) and its DEF (``23ed8f51341f``). Another clean
clone of the same commit, base_1_2, built through the final database, gave
release 1.2's stage figures and cell count again for
``lane_rebalance.rst``.

CI
--

``.ci/run`` passed on a clean clone of commit 6f97020 with an empty HOME on
2026-12-24, in 9.4 minutes, with the long lane run, the lane proof and its
fault targets in it.

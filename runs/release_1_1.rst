Release 1.1
===========

Release 1.1 of trsm_tile is commit e12ab06. On 2026-12-23 we cloned it beside
the locked limits with an empty build folder. ``make signoff
SIGNOFF_FLAGS=--release`` then rebuilt the block from the RTL to the GDS, ECO
included. It ran the whole sign-off under the release bars, in both modes at
every corner, then the floorplan check, the own checks and the gate timing
report on the routed layout. ``make handoff`` followed on the same build. The
sign-off took 12.9 minutes on eight cores (09:40 to 09:53 UTC) and the
hand-off 21 s. Both exited 0.

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        33 of 33 items passed, 125 s
   PASS  gatesim      20 of 20 items passed, 470 s
   PASS  power        3 of 3 items passed, 508 s
   PASS  drc          3 of 3 items passed, 530 s
   PASS  ir           2 of 2 items passed, 538 s
   PASS  mutants      2 of 2 items passed, 611 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=35180 ... cell_area_um2=6816 ... power_mw=43.073 period_ns=0.833
            setup_slack_ns=0.034791 hold_slack_ns=0.011245 ...
   SIGNOFF PASS trsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   CHECK FLOORPLAN PASSED
   BALANCE  worst stage 732.4 ps  spread 80.7 ps  limit 83.3 ps
   GATING 9562 of 9614 flops behind a clock gate, 99.5%, limit 90%
   VT SLVT share 0.15%, limit 28%
   POWER idle over full load 3.6%, limit 5%
   POWER idle power of the block 1.703 mW with the SRAM estimates, limit 2.5 mW
   POWER full load of the block 22.404 mW with the SRAM estimates, limit 47.305 mW
   POWER SRAM clock pins rise 0 times in the idle window
   SCAN SHIFT PASS
   CLOCK EDGES PASS
   SRAM RETENTION PASS
   GATE TIMING PASS

The record check compared the main figures with ``runs/signoff.csv``, which
holds those of closure_1_1 (``idle_clocking.rst``), and found every one
within its bar. The layout is the same: the final DEF and GDS are the same
bytes as closure_1_1's (GDS sha256 ``eca054dbcabb``). Not applicable: frozen
(no ECO against a frozen start), antenna (ASAP7 has no antenna rules),
rebuilt (no committed views), levels (no hardened block inside) and faults
(no sign-off fault entries; the own checks' faults run under ``make faults``
in CI, and ``fault-gate-timing`` by hand).

The mutant run caught 27 of 30 over all modules and 17 of 20 in control
logic. Its survivors 103 (the schedule's load of its group counter at a
tile's start, redundant since the counter returns to zero at the end of
every block) and 109 (a FACTOR head beat's wake term stuck at 1, which the
idle benches of ``tests/idle`` catch) are in the new logic. Survivors 6, 7,
18 and 102 lie in logic that release 1.1 did not change.

Hand-off
--------

.. code-block:: text

   commit e12ab062a1dfe24f8d76ec1c25005afd8cd8ac45, clean tree
   sign-off: SIGNOFF PASS trsm_tile, build/signoff/trsm_tile/report.json of 2026-12-23 09:51 UTC, a release run
   sign-off judged this GDS (trsm_tile.gds, sha256 eca054dbcabb)
   func_SS_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   func_FF_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   shift_SS_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   shift_FF_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off

The folder holds the GDS, the LEF, Liberty at SS and FF, the netlist, SPEF at
SS and FF, standalone SDC for each mode and corner, the stage report, the
idle-power report and the manifest. From the hand-off logs and views:

.. code-block:: text

   HANDOFF SS mean clock arrival 316.8 ps, u_factor_bank.broadcast[73]$_DFFE_PP_/CLK at 288.6 to 345.0 ps
   HANDOFF FF mean clock arrival 172.3 ps, u_rhs_bank.u_slot[0].port_data[0]$_DFFE_PP_/CLK at 157.9 to 186.7 ps
   trsm_tile_SS.lib  min_clock_tree_path 217.97 ... max_clock_tree_path 342.01 ... (first slew)
   trsm_tile_FF.lib  min_clock_tree_path 118.16 ... max_clock_tree_path 184.65 ...
   trsm_tile_func_SS.sdc  set_input_delay -clock clk -max 645.0 $stream_inputs
                          set_output_delay -clock clk -max 11.4 $stream_outputs

The views were not read back in a test top for this release, as handoff_2
did for release 1.0 (``handoff_readback.rst``).

From the stage report:

.. code-block:: text

   stage      lane 0   lane 1   lane 2   lane 3  four lanes  below worst
   5           722.6    731.9    730.7    732.4       732.4          0.0
   8           622.5    628.3    612.6    651.7       651.7         80.7
   four lanes       80.7   within the limit, judged

From the idle-power report (mW, SS):

.. code-block:: text

   group                         cells  full load       idle
   clock tree                      913      4.304      0.433
   clock gates                     366      0.253      0.031
     SRAM clock gates                8      0.019      0.004
   registers                      9614      9.310      0.103
   logic                         28608      4.894      0.105
   standard cells                          18.761      0.672
   8 macros                                  3.643                      1.031
   block, estimate                        22.404      1.703

CI (``.ci/run``) passed on a clean clone of commit 300ea97 with an empty
HOME in 6.0 minutes. The release commit adds only the idle mutation run's
table to ``tests/idle/README.rst``.

A clean checkout of release 1.0 (commit 7d544a0) was built to the GDS
again on the same day (``make gds``, 68 s), and gave the GDS of its release
run byte for byte (sha256 ``93035624d9ce``, ``release_1_0.rst``). Its
sign-off was not run again.

Repeat on commit 051bf3c (release_1_1b)
---------------------------------------

Commit 051bf3c adds the probes of ``tests/probes`` against the sign-off
command's mutant survivors, and changes no file that the flow or the
sign-off reads besides tests. On 2026-12-23 a clean clone of it, beside the
locked limits and with an empty build folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` again, in 11 minutes
together (12:54 to 13:05 UTC). Both exited 0:

.. code-block:: text

   SIGNOFF PASS trsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=35180 ... cell_area_um2=6816 ... power_mw=43.073 ...
            setup_slack_ns=0.034791 hold_slack_ns=0.011245 ...
   POWER idle over full load 3.6%, limit 5%
   POWER idle power of the block 1.703 mW with the SRAM estimates, limit 2.5 mW
   BALANCE  worst stage 732.4 ps  spread 80.7 ps  limit 83.3 ps
   commit 051bf3c63349555dd8988e23faddbff2cccf9137, clean tree
   sign-off judged this GDS (trsm_tile.gds, sha256 eca054dbcabb)
   func_SS_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off

The GDS is the same bytes as that of the release run, and the record check
passed 21 of 21 against ``runs/signoff.csv``. Every own check on the routed
layout passed as above. The mutant run gave the same six survivors, which
the probes of ``tests/probes`` answer.


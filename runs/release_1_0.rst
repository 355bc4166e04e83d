Release 1.0
===========

Release 1.0 of trsm_tile is commit 7d544a0. On 2026-12-23 we cloned it beside
the locked limits with an empty build folder. ``make signoff
SIGNOFF_FLAGS=--release`` then rebuilt the block from the RTL to the GDS, ECO
included. It ran the whole sign-off under the release bars, in both modes at
every corner, and then the floorplan check and the own checks on the routed
layout. ``make handoff`` followed on the same build. The sign-off took
15.6 minutes on eight cores (05:39 to 05:55 UTC) and the hand-off 29 s. Both
exited 0.

Sign-off
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  ir           2 of 2 items passed, 555 s
   PASS  drc          3 of 3 items passed, 682 s
   PASS  mutants      2 of 2 items passed, 753 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   CHECK FLOORPLAN PASSED
   BALANCE  worst stage 727.5 ps  spread 65.6 ps  limit 83.3 ps
   GATING 9512 of 9606 flops behind a clock gate, 99.0%, limit 90%
   VT SLVT share 0.15%, limit 28%
   POWER idle over full load 11.3%, limit 15%
   SCAN SHIFT PASS

The record check compared the main figures with ``runs/signoff.csv``, which
holds those of the closure run (``closure.rst``), and found every one within
its bar. The layout is the same, and the final DEF and GDS are the same
bytes (GDS sha256 ``93035624d9ce``). Not applicable: frozen (no ECO against
a frozen start), antenna (ASAP7 has no antenna rules), rebuilt (no
committed views), levels (no hardened block inside) and faults (no sign-off
fault entries; the own checks' faults run under ``make faults`` in CI).

Hand-off
--------

.. code-block:: text

   commit 7d544a089392d9af1e8e56d6cf75d800fd51dec3, clean tree
   sign-off: SIGNOFF PASS trsm_tile, build/signoff/trsm_tile/report.json of 2026-12-23 05:53 UTC, a release run
   sign-off judged this GDS (trsm_tile.gds, sha256 93035624d9ce)
   func_SS_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   func_FF_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   shift_SS_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   shift_FF_ports.rpt: PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off

The folder holds the GDS, the LEF, Liberty at SS and FF, the netlist, SPEF at
SS and FF, standalone SDC for each mode and corner, the stage report, the
idle-power report and the manifest. The GDS, LEF, Liberty, netlist, SPEF and
SDC have the same sha256 as the views read back as handoff_2
(``handoff_readback.rst``). The two reports differ from those only in the
commit and time that they name.

From the stage report:

.. code-block:: text

   stage      lane 0   lane 1   lane 2   lane 3  four lanes  below worst
   4           706.7    720.0    724.6    727.5       727.5          0.0
   8           643.0    646.7    631.9    661.9       661.9         65.6
   lane 2           92.7   over the limit, not judged
   four lanes       65.6   within the limit, judged

From the idle-power report (mW, SS):

.. code-block:: text

   group                         cells  full load       idle
   clock tree                     1502      5.576      1.732
   clock gates                     904      0.651      0.343
   registers                      9606      9.335      0.150
   logic                         28705      4.854      0.091
   standard cells                          20.416      2.316

Not checked in this run: the read-back of the views, which was done on the
same views as handoff_2. The CI script ran apart from it, on a clean clone
with an empty HOME, on commit 3447c9b (6.6 minutes) and on ea512be, a
documents-only commit after the release (7.0 minutes), and passed both
times.
Figures that rest on the typical-only SRAM views (macro timing, power and IR
drop) are estimates.

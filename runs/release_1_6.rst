Release 1.6
===========

Release 1.6 is ECO 2 (``eco2.rst``): both counts of STATUS word 1 return to
zero at each STATUS beat's snapshot, as a metal-only change on release
1.5's routed database. Release 1.5's RTL, flow scripts, constraints and
``signoff/trsm_tile.toml`` are unchanged, and ``make`` rebuilt its layout
byte for byte (GDS ``6f7368b05694``, DEF ``60ad043bc03b``).

The release run: release_1_6
----------------------------

release_1_6 is ``make signoff SIGNOFF_FLAGS=--release``, then ``make
handoff`` and ``make handoff-readback``, on a clean clone of commit 9b1cc1c
under ``/work`` with an empty HOME (33.7 minutes, eight threads for the
flow and four for the checks). ``make signoff`` rebuilt release 1.5 and the
ECO layout byte for byte (GDS ``6f7368b05694`` and ``5a6aada1953b``, DEF
``60ad043bc03b`` and ``7e6c3b45d95e``), and every step passed:

.. code-block:: text

   SIGNOFF PASS trsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS trsm_tile-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s   (each configuration)
   Verdict: EQUIVALENT (exit 0)                   (each routed netlist)
   HOLD BUFFERS PASS, SPARE CHECK PASS, SCAN SHIFT PASS   (each layout)
   PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   LEF COMPARE PASS
   READBACK PASS

The record run: eco2_record2
----------------------------

eco2_record2 is ``make eco2-signoff SIGNOFF_FLAGS=--record`` on the ECO
layout (GDS ``5a6aada1953b``, DEF ``7e6c3b45d95e``) built by ``make
eco2-gds`` at commit b16d428, followed by ``make handoff`` and ``make
handoff-readback`` (eight threads). Its figures stand in ``signoff.csv``
under trsm_tile-eco2. Two earlier runs on the layout of eco2_l (commit
62c1f94), whose status_request branch met wires above M5, gave the same
sign-off figures: eco2_signoff passed every check but record, which had no
rows yet, and eco2_record passed.

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 186 s
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   N/A   antenna      the kit has no antenna rules
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trsm_tile-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's goals of the ECO: 0 cells added, removed, moved and resized, 12
nets rerouted. Setup +43.2 ps at SS and hold +12.1 ps at FF (func and shift),
as on release 1.5; the error count's gate enable, the endpoint that the ECO
slows most, reads +43.4 ps. Standard-cell area 6,953.3 um2 with the spares,
as on release 1.5. IR drop 2.13% on VSS, 43.55 mW on the workload, DRC 0
markers, coverage 99.4% of lines and 99.0% of branches, mutants 27 of 30 and
17 of 20 in control, tile time 7,210 cycles and factor load 8,358.

The own checks, equivalence and paths of ``make eco2-signoff``, and the
hand-off and read-back, on the same layout:

.. code-block:: text

   CHECK FLOORPLAN PASSED
   BALANCE  worst stage 725.2 ps  spread 35.9 ps  limit 83.3 ps
   GATING 9646 of 9698 functional flops behind a clock gate, 99.46%, limit 99%
   VT SLVT share 0.21%, limit 28%
   POWER idle over full load 3.8%, limit 5%
   POWER idle power of the block 1.766 mW with the SRAM estimates, limit 2.5 mW
   SCAN SHIFT PASS
   CLOCK EDGES PASS
   SPARE 5 spare cells in use by a change: spare_4_6_inv1, spare_5_7_inv0, spare_5_7_inv1, spare_5_7_nand0, spare_5_7_nor0
   SPARE functional standard cells 6839.8 um2, limit 6897.4 um2
   SPARE CHECK PASS
   GATE TIMING PASS
   PORT TIMING PASS
   HOLD BUFFERS PASS   (330 in all, 96 on scan inputs, 160 on in_data)
   Verdict: EQUIVALENT (exit 0)
   PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off
   LEF COMPARE PASS   (against release 1.5's LEF: 363 pins and every obstruction layer equal)
   FF hold out_valid 13.3 ps
   FF hold out_data 5.3 ps
   READBACK PASS

The functional standard-cell area grows by 0.3 um2 only because the spare
check counts the five spares in use as functional cells; no cell was added.
The hand-off's spare report marks the five spares with their new nets.

Not run for this record
-----------------------

The bench of the patched copy, its faults and the mutant draw ran in ``make
test-eco2`` and sign-off's bench and mutants checks (``eco/eco2/tests.mk``).
The exclusion proof (``make prove-eco2``) ran on its own, outside this run.

CI
--

``.ci/run`` passed on a clean clone of commit e4b499f under ``/work`` with
an empty HOME in 18.1 minutes (exit 0): ``make test`` with ECO 2's model,
units, cases, bench, mutant draw and proof, the flow through the spare
stage and its checks, and ``make faults`` with 44 faults caught, among them
ECO 2's clear and unit faults and the proof's fault. Later commits change
only documents and records.

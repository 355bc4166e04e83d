Release 1.4
===========

Release 1.4 is ECO 1 on release 1.3: STATUS word 1 carries the
corrected-tile and error-completion counts, added as a functional ECO on
release 1.3's routed database (``eco1.rst``). Release 1.3's RTL, bench,
cases, model, constraints and flow scripts are unchanged, and ``make
signoff`` rebuilds and signs off release 1.3 before it applies the ECO and
signs off the result as ``trsm_tile-eco1``.

Release run
-----------

The figures of ``trsm_tile-eco1`` went into ``signoff.csv`` from
eco1_record, a whole ``--record`` run on the working build of the layout
that the release run gave again (commit ea5cf35). Those of ``trsm_tile``
are closure_1_3's, which the release run met again (record 21 of 21). The
release run release_1_4 is ``make signoff SIGNOFF_FLAGS=--release``, then
``make handoff`` and ``make handoff-readback``, on a clean clone of commit
ea5cf35 under ``/work`` with an empty HOME on 2026-12-24, with the flow on
eight threads. It rebuilt release 1.3's layout byte for byte (GDS
``1ea2bfc6871c``, DEF ``0e80770c652f``) and gave the ECO layout of the
working build (GDS ``d4ab83db1cc3``, DEF ``c590d93e1a69``).

.. code-block:: text

   SIGNOFF PASS trsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 172 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trsm_tile-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   CHECK FLOORPLAN PASSED
   BALANCE  worst stage 736.5 ps  spread 45.6 ps  limit 83.3 ps
   GATING 9646 of 9698 flops behind a clock gate, 99.5%, limit 90%
   VT SLVT share 0.24%, limit 28%
   POWER idle over full load 3.8%, limit 5%
   POWER idle power of the block 1.735 mW with the SRAM estimates, limit 2.5 mW
   POWER full load of the block 22.321 mW with the SRAM estimates, limit 47.305 mW
   SCAN SHIFT PASS
   CLOCK EDGES PASS
   SRAM RETENTION PASS
   GATE TIMING PASS
   HOLD BUFFERS PASS
   PORT TIMING PASS
   Verdict: EQUIVALENT (exit 0)

The lines after the first are those of the ECO layout; the own checks of
release 1.3's layout passed as in ``release_1_3.rst``. The equivalence line
is ``make eco1-equiv``, the routed ECO netlist against the patched RTL.

Sign-off of the ECO layout: setup +45.4 ps at SS, hold +12.5 ps at FF (func
and shift), 314 cells added, none moved, removed or resized, 477 nets
rerouted, 39,141 placed cells, 35,311 synthesised, 6,829.1 um2 of standard
cells (+0.55% on release 1.3's 6,791.4), 292,694 um of wire, 43.00 mW on
the workload, IR drop 1.78% on VDD and 2.12% on VSS, port registers at most
34.7 ps from the mean (window 41.65 ps). The bench gave the same tile time
(7,210 cycles) and factor load time (8,358 cycles).

=======================================  =============  =============  =================
figure                                   release 1.3    release 1.4    target
=======================================  =============  =============  =================
setup at SS / hold at FF (ps)            +45.3 / +11.5  +45.4 / +12.5  +40 / +10
four-lane stage spread (ps)              45.7           45.6           50
scan chains                              604 or 605     606 or 607     new flops scanned
flops behind clock gates                 99.5%          99.5%          99%
idle share / block idle                  3.7% / 1.729   3.8% / 1.735   5% / 2.5 mW
hold buffers: total, scan, in_data       320, 102, 173  373, 102, 188  500, 150, 200
standard-cell area (um2)                 6,791.4        6,829.1        6,859.3
=======================================  =============  =============  =================

Hand-off
--------

``make handoff`` built every view of the ECO layout (manifest: commit
ea5cf35, clean tree, the release run's sign-off of ``trsm_tile-eco1``) and
found all four standalone SDC files in agreement with the project's
(``PORTS AGREE: 360 ports within 0.5 ps once the credit is taken off``).
The mean clock arrival is 322.5 ps at SS and 176.8 ps at FF (322.3 and
176.7 ps in release 1.3). The LEF, compared with release 1.3's LEF built
from the rebuilt layout in the same run, has the same size and the same
363 pins with the same shapes; only the SLVT implant obstructions differ
(91 shapes against 85), from the threshold of the new cells:

.. code-block:: text

   header: 3 fields, size 161.838 BY 161.73
   pins: 363, 0 with other shapes or fields
   obstruction SLVTN: 85 shapes before, 91 after, 6 differ
   LEF COMPARE PASS

``make handoff-readback`` timed the SS and FF models in the test top with
one DFFHQNx1 on every stream pin, its flops clocked at 352.8 and 292.3 ps at
SS, 191.3 and 162.4 ps at FF. Slack in ps:

===========  ========  =====  ========  =====  ========  =====  ========  =====
pins         SS setup  top    SS hold   top    FF setup  top    FF hold   top
===========  ========  =====  ========  =====  ========  =====  ========  =====
in_data      206.6     416.5  29.4      106.3  358.1     615.3  13.4      48.5
in_valid     109.9     316.5  59.4      146.6  287.9     545.0  31.2      70.9
out_ready    53.0      257.2  43.9      125.8  276.6     529.8  21.9      60.1
in_ready     172.3     466.8  166.7     134.8  345.0     640.6  80.8      63.7
out_valid    160.8     461.8  177.9     146.6  337.5     634.1  84.8      67.1
out_data     184.9     481.2  58.2      24.5   363.5     659.3  20.3      2.4
tc_done      152.8     438.8  194.4     160.7  345.9     631.6  89.5      71.3
tc_error     167.1     453.3  192.7     159.2  356.7     642.4  82.5      64.4
===========  ========  =====  ========  =====  ========  =====  ========  =====

Every stream port holds at FF in the top (``READBACK PASS``), out_data the
least at 2.4 ps (1.7 ps in release 1.3). The block's setup from out_ready at
SS fell from 68.9 to 53.0 ps, because the count logic reads out_ready
behind its buffer. No test top was routed, and the LEF was not compared
with the GDS.

CI
--

``.ci/run`` passed on a clean clone of commit 9731698 with an empty HOME,
pinned to three cores, in 15.4 minutes (exit 0), and on a clean clone of
commit e32c2da, which adds the mutant draw of ``trsm_tile-eco1`` to ``make
test``, on twelve cores in 13.3 minutes (exit 0). A first run on commit
ea5cf35 failed: ``make faults`` counted the idle-case fault as missed, since
its failing runs print no line that the faults target reads, which commit
9731698 mended.

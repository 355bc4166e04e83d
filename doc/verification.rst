Verification
============

The block is checked against a bit-exact Python model (``model/``), written
from the specification before the RTL. The model writes the test cases into
``tests/cases/``, and the self-checking testbench (``tb/``) replays them on the
RTL and compares every output beat and every tc_done and tc_error. The bench
was written from the specification and the interface document alone, by an
engineer who did not write the RTL.

Levels
------

=================================  ===============================================  ==========================
level                              what runs                                        command
=================================  ===============================================  ==========================
model                              FP32 multiply-add and reciprocal against an      ``make test-model``
                                   independent integer reference, every single
                                   and double error of the code, end-to-end
                                   solves against exact rational solves, and the
                                   committed cases against a fresh generation
units                              check code (every single and double error),      ``make test-units``
                                   reciprocal (21,462 divisors), SRAM and clock
                                   gate models, and the lane against the model
                                   (26,078 results, loop latency asserted)
block                              ten bench runs on the RTL (below)                ``make test-bench``
two lanes                          the same runs on LANES = 2                       ``make sim-lanes2``
four-state reset                   no control output unknown after reset            ``make sim-reset-x``
=================================  ===============================================  ==========================

``make test`` runs all of these. ``make test-bench`` runs the sign-off
command's function checks (lock, design, bench, coverage and mutants).

Block runs
----------

The runs and the review findings they cover are listed in ``tb/README.rst``
and ``doc/design_review.rst``. Stalls on both streams are random in every run
but the workload, and one run holds out_ready low for 400 to 3,000 cycles at a
time. The reset runs reset the block at the minimum length of 16 cycles during
a factor load, an inversion, a solve and a drain, offer a beat in the first
cycle after reset, and then run the whole case again from its start.

Coverage and mutants
--------------------

In the sign-off command's function checks the runs reach 99.4% of the RTL's
lines and 98.9% of its branches. Of the 30 mutants drawn over all modules 29
are caught, and 19 of the 20 drawn in control logic. The two survivors cannot
change an output under any supported input sequence:

- Mutant 8 holds lane 1's ``stage5_term`` high outside reset. The term bits of
  stages 5 to 8 only gate the invalid and overflow flags, and a slot that is
  not a term is always a special case with both flags low. The one exception
  is a slot cut short by a reset of fewer than 8 cycles, and the minimum reset
  is 16.
- Mutant 100 skips the clear of the sequencer's ``group`` counter at the
  start of a tile. The counter wraps from 7 back to 0 at the end of every
  block, so it is already 0 whenever a tile begins.

``make prove-survivors`` proves both with SymbiYosys (``tests/formal/``). The
lane proof shows the invariant behind the first argument, assuming a first
reset and every later reset of at least 8 cycles. The sequencer proof is an
equivalence miter of the sequencer against a copy without the clear, and
takes about seven minutes. ``make prove-survivors-fault`` sets the counter to
1 instead of clearing it, and the miter must then fail.

Mutants 9, 14 and 15 of the first draw survived until the cases
``fma_corners`` (a sum rounded up by the sticky bit alone, and an exponent
gap of 273 between product and addend) and ``factor_reset`` (a reset while a
reciprocal of the inversion runs) were added.

Not covered
-----------

- The bench checks no scan behaviour. Scan shift is simulated on the netlist
  by ``scripts/scan_shift.py``.
- tc_error while tc_done is low, and out_data while out_valid is low, are not
  checked, because the interface leaves them free.
- A reset run takes one case at a time.

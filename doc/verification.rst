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
                                   (24 directed cases first, the held rows case
                                   last, 36,041 checks, loop latency asserted)
lane, long run                     the lane bench on 1,000,000 random terms of      ``make test-lane-long``
                                   seed 7 (1,460,972 checks)
lane against release 1.2           the release 1.7 lane against the release 1.2     ``make prove-lane``
                                   lane, loop opened at the registers both keep;
                                   the lane against the release 1.7 lane, held
                                   rows kept, every other register cut and the
                                   signalling NaN term tied to 0
tile counts                        the counts of ctrl_status alone past 65,535,     ``make test-counts``
                                   each idle case alone with and without long
                                   stalls, 16 one-line mutants of the count logic
                                   (section "Tile counts")
block                              twelve bench runs on the RTL (below)             ``make test-bench``
two lanes                          the same runs on LANES = 2                       ``make sim-lanes2``
four-state reset                   no control output unknown after reset            ``make sim-reset-x``
idle clocking                      wake-up after long idle, reset with every gate   ``make test-idle``
                                   closed and in each cycle of a wake-up, gates in
                                   shift (``tests/idle/README.rst``)
=================================  ===============================================  ==========================

``make test`` runs all of these. ``make test-bench`` runs the sign-off
command's function checks (lock, design, bench, coverage and mutants).

Lane rows of release 1.3
------------------------

Release 1.3 moved register rows of the lane (specification, section "Lane
pipeline"). The locked bench gives the same beats, flags and cycle figures
(tile 7,210 cycles, factor 8,358), but its workload rarely reaches the
arithmetic's corners, so the moved rows have checks of their own:

- The lane bench starts with 24 directed cases, each with the model's result
  written beside it in ``tests/lane/gen_vectors.py``: an exact tie of the
  product decided by an addend wholly below the window (0x3F800800 squared
  plus 0x0D800000 gives 0x3F801001, and 0x3F801000 with the addend
  negated), rounding carries into the exponent and past the largest normal
  into overflow, results at the flush boundary, exact cancellation, a
  cancellation to one place and special values. The random part follows
  (ties, the flush boundary, far addends, overflow, cancellation, close
  exponents and wide gaps, accumulator rows). ``make test-lane-long`` runs
  1,000,000 random terms of another seed.
- ``make prove-lane`` proves the lane equal to the release 1.2 lane, kept
  byte for byte in ``tests/formal/release_1_2``. Yosys reads both; every
  register outside stages 4, 6 and 7 becomes a pair of ports, which opens the
  loop at the stage 1 registers; the rows of stages 4, 6 and 7 are first
  checked to be exactly one row between the kept registers in both lanes and
  then made wires; and ABC proves the miter of every output and register
  input (5,833 AND nodes after merging, seconds). The equivalence checker of
  the flow gave no answer on this pair (``tools/README.rst``).
- Both checks fail on a lane that loses the alignment sticky on its way to
  stage 4: the bench at the tie above (``make test-lane-fault``) and the
  proof with a difference (``make prove-lane-fault``); both are in ``make
  faults``. The proof also failed, by hand, on a fine shift one place off and
  on a negation without its increment.
- The lane bench's assertions (the constant places of the compressor rows
  and the loop latency) are unchanged, since stages 3 and 4 keep their
  rows; they ran in every bench run above.

Held rows of release 1.8
------------------------

Release 1.8 holds two rows of the lane that were clocked on every cycle: the
special word of stages 2 to 8 takes a value only behind the special flag of
the stage before, and the T index of stages 1 to 8 only behind its capture
flag (specification, section "Clocks and power"). The function is unchanged,
and two checks show it:

- The lane bench ends with a directed case of 924 cycles (917 checks). Each
  special class (canonical NaN from 0 x inf with invalid, a NaN operand, the
  signed infinity, opposite infinities with invalid, an infinite addend, the
  addend of a zero product, the signed zero, pass slots from the inputs and
  from the loop) is followed by ordinary terms at every distance from 1 to 8
  cycles and then by another special slot with another word, so that every
  stage holds a special word while its neighbours hold ordinary slots. The
  case also holds +0 x 2^100 + 2^-80, whose result is exactly 2^-80 (the
  datapath's aligned addend has shifted it into the sticky bit), pass slots
  carried through three turns of the loop, a reset of 8 cycles with special
  slots and T captures in flight, and T captures at every loop position
  between slots of other indices, read back through the loop. On a lane whose
  stage 5 word takes the capture flag as its enable, the case fails 282
  checks; on one whose stage 4 index takes the special flag, 49.
- ``make prove-lane`` now proves in two steps. The release 1.7 lane, kept in
  ``tests/formal/release_1_7``, is proved equal to the release 1.2 lane as
  before. The lane of ``rtl/`` is proved equal to the release 1.7 lane by
  ``tests/formal/lane_held_rows.sh``: Yosys reads both, the held rows and the
  flags that enable and read them stay registers (30 on each side, checked by
  name and width), every other register is cut into a shared input and a
  compared output, and ABC's dprove proves the sequential miter from a start
  with every register at 0 (511 latches, about 10 s). The first step holds
  for every state; the second is proved from that start only, and a start
  with other values is left to the bench's reset case.
  ``make prove-lane-held-fault`` (stage 5's word on the capture flag) fails
  with a trace of 7 cycles and is in ``make faults``.

Signalling NaNs of release 1.9
------------------------------

Release 1.9 raises invalid for a signalling NaN operand of a multiply-add
and for a reciprocal of a signalling NaN (specification, sections
"Multiply-add", "Reciprocal" and "Flags"). Each level has its own check,
and each fails on the RTL of release 1.8:

- The model's tests state the rule against the independent reference of
  ``tests/model/test_fp32.py`` and solve small tiles with a signalling NaN
  as held operand, initial addend, off-diagonal factor word, diagonal word
  and triangle word of a diagonal block, beside a quiet NaN and an unread
  signalling NaN that raise nothing.
- Half the random NaNs of the lane bench are signalling. On the lane of
  release 1.8 the default run fails 415 of its 36,041 checks.
- The reciprocal's unit bench checks invalid beside zero pivot for every
  divisor (21,462).
- The bench case ``signalling_nans`` (seed 3 run) puts signalling NaNs in
  those places, of either sign and at the extreme fractions, in both
  shapes at NB 1 and 2, each tile followed by a STATUS request, and holds
  quiet and unread signalling NaNs that raise nothing. On the RTL of
  release 1.8 it fails at the first tc_error and STATUS beat that should
  hold invalid, with two lanes as with four. A signalling T word in a pass
  slot is always read by its own row's diagonal term as well, so the case
  cannot show that the pass slot itself raises nothing.
- ``make prove-lane`` ties the lane's signalling term to 0 before the held
  rows proof, which then shows that nothing else of the lane changed.

Block runs
----------

The runs and the review findings they cover are listed in ``tb/README.rst``
and ``doc/design_review.rst``. Two of them hold the count cases (seeds 11
and 12, section "Tile counts"). Stalls on both streams are random in every
run but the workload, and one run holds out_ready low for 400 to 3,000
cycles at a time. The reset runs reset the block at the minimum length of 16 cycles during
a factor load, an inversion, a solve and a drain, offer a beat in the first
cycle after reset, and then run the whole case again from its start.

Coverage and mutants
--------------------

The figures below are from the sign-off command's coverage and mutant
checks on the RTL of release 1.1 (``signoff run signoff/trsm_tile.toml
--only coverage,mutants``, 2026-12-23), which gave the same figures as the
release run (``runs/release_1_1.rst``). The RTL of release 1.3 gave the same
figures and the same six survivors in closure_1_3 and release_1_3
(``runs/release_1_3.rst``); mutant 6 now sits at ``rtl/fma_lane.sv`` line
433, and ``make prove-survivors`` passed again on that RTL. The runs reach
99.4% of the RTL's lines (1,071 of 1,077) and 99.0% of its branches (481 of
486). Of the 30 mutants drawn over all modules 27 are caught, and 17 of the
20 drawn in control logic. The patched RTL of release 1.4, which the RTL of
release 1.5 equals byte for byte, gave the same shares of lines and
branches, the same mutant figures and the same six survivors in the
sign-off of ``trsm_tile-eco1`` (eco1_record). The bench and its cases are
held fixed for the release, so each of the six survivors is answered
outside them, by a probe of ``tests/probes`` or by a proof:

- Mutant 6 holds lane 1's ``stage5_term`` high outside reset. The term bits
  of stages 5 to 8 only gate the invalid and overflow flags, and a slot that
  is not a term is always a special case with both flags low. The one
  exception is a slot cut short by a reset of fewer than 8 cycles, and the
  minimum reset is 16. (Release 1.0's draw held the same change as mutant 8.)
- Mutant 103 skips the clear of the sequencer's ``group`` counter at the
  start of a tile. The counter wraps from 7 back to 0 at the end of every
  block, so it is already 0 whenever a tile begins. (Release 1.0: mutant
  100.)
- Mutant 7 (``reset_factor`` stuck at 0) lets a reciprocal that a reset
  should stop run on, and its zero_pivot reaches the next factor's flags.
  The ``reset_recip`` run of ``tests/idle`` catches it. Release 1.0's draw
  held the same change as mutant 9, which the reset run on ``factor_reset``
  caught. In that run both releases behave alike, and the change shows only
  when rst_n falls from 9 cycles before to 6 cycles after a reciprocal
  starts. The factor group's wake-up in 1.1 shifts the bench's random
  draws, so the reset falls 17 cycles into a reciprocal, whose done then
  comes while the status logic is still in reset. ``tests/probes/README.rst``
  gives the runs and cycles.
- Mutant 18 (the factor bank's tile_uncorrectable compares the read kind
  with 0 instead of SOLVE) raises uncorrectable from the bank's held read
  word after the inversion. The probe case ``probe_ecc_last_read`` catches
  it in its STATUS beats.
- Mutant 102 (the RHS bank's tile_uncorrectable resets to 1) keeps the RHS
  group awake for two cycles after a reset. The quiet probe of the idle
  benches catches it.
- Mutant 109 (the FACTOR head term of ``factor_pending`` held at 1) keeps the
  factor group open in the idle state, which the idle benches catch.

``make probe-survivors`` (in ``make test``) makes each of mutants 7, 18, 102
and 109 in a copy of the RTL and requires its probe to fail on it, and the
probes to pass on the RTL itself; ``tests/probes/README.rst`` gives the
edits and messages. On 2026-12-23 it caught all four.

``make prove-survivors`` proves mutants 6 and 103 harmless with SymbiYosys
(``tests/formal/``). The lane proof shows the invariant behind the first
argument, assuming a first reset and every later reset of at least 8
cycles. The sequencer proof is an equivalence miter of the sequencer
against a copy without the clear. ``make prove-survivors-fault`` sets the
counter to 1 instead of clearing it, and the miter must then fail. On the
RTL of release 1.1 (2026-12-23) both proofs passed, the sequencer proof in
4.4 minutes, and the fault run failed as it must, with a counterexample.

The held rows of release 1.8 moved the draw. closure_1_8 catches 26 of the
30 mutants over all modules and 17 of the 20 in control logic, with
mutants 2 and 101 proved equivalent by the sign-off command. The survivors
are the changes above under new numbers (6, 7 and 18; in control 103 for
the RHS bank's tile_uncorrectable reset, 104 for the sequencer's group
clear and 110 for factor_pending) and one new one. Mutant 17 resets
ctrl_status.inject_row to 8. The RHS bank reads inject_row only together
with inject, which resets to 0 and loads with it, so the reset value is
never read. ``tests/formal/ctrl_inject_row.sby`` compares ctrl_status with
that copy from reset on every input sequence (both copies without their
assertion on status_request, which ``tests/formal/status_clear`` proves):
every other output equal, inject equal, and inject_row equal wherever
inject is set. It is the third proof of ``make prove-survivors`` (under a
second); with the fault, the copy also resets inject to 1 and the proof
fails. Coverage reaches 99.5% of the lines (1,092 of 1,098) and 99.0% of
the branches (521 of 526).

The signalling NaN rule of release 1.9 moved the draw again. closure_1_9
catches 27 of the 30 mutants over all modules and 17 of the 20 in control
logic, and the sign-off command proves mutants 3, 18 and 101 equivalent;
mutant 18 is the inject_row reset of the paragraph above. The six survivors
are the changes above under this draw's numbers: 7 (``stage5_term``, proved
by ``lane_term_flags``), 8 (``reset_factor``), 19 (the factor bank's
tile_uncorrectable), and in control 103 (the RHS bank's tile_uncorrectable
reset), 104 (the sequencer's group clear, proved by ``sequencer_group``)
and 110 (``factor_pending``). ``tests/probes/survivors.py`` keeps the
numbers of the draw that first held each change and rebuilds each change by
an edit of its text; on the RTL of release 1.9 it caught its four and
``make prove-survivors`` passed its three proofs. Coverage reaches 99.5% of
the lines (1,097 of 1,102) and 99.2% of the branches (524 of 528). The
zero-times-infinity branch of fma_special is among the lines that the block
bench never reaches; the lane bench covers it.

Mutants 9, 14 and 15 of the first draw survived until the cases
``fma_corners`` (a sum rounded up by the sticky bit alone, and an exponent
gap of 273 between product and addend) and ``factor_reset`` (a reset while a
reciprocal of the inversion runs) were added.

Idle clocking benches
---------------------

The bench and its cases are held fixed for releases 1.1 and 1.2 and see only the
ports, so a gate that stays open or opens late is invisible to them. The
benches of ``tests/idle`` probe the five group enables, the lane enables,
the gated clocks and the SRAM clock pins. They require every gate closed
and no gated or SRAM clock edge in each idle stretch, a wake-up cost of at
most two cycles a packet against a run with the group gates forced open,
every event of every case, at least one edge of each gated clock under its
reset copy, no gated or SRAM clock edge after the reset copies fall and
before the first input, and the first write of a packet at an edge that its
group's gate passes after one that it passed before. The ``reset_recip`` run
resets the block in each of 61 cycles during the inversion of a factor with
zero pivots and judges the clean factor and tile that follow at once. Five
runs on bad inputs must fail. ``make mutants-idle`` mutates the new gating logic (96 mutants) and
runs the ten bench runs and the idle benches against each. The table in
``tests/idle/README.rst`` names the runs that catch each mutant, and the
reason why each survivor cannot be told apart: a wake term that is never
alone in holding its gate open, or one whose loss only closes a gate
earlier with no visible change.

Lane stages and idle power
--------------------------

``make check-lanes`` times the lanes at SS, on the extracted wires when a
SPEF is given, and writes ``build/checks/stage_report.rpt``. For each lane,
and for the four lanes together, the report gives the worst setup path into
each of the eight stages, measured from the launching clock pin, and the
spread between the slowest and the fastest stage. Only the spread over the
four lanes together is judged, against the limit in section "Lane pipeline"
of the specification. A lane whose own spread exceeds the limit is marked in
the report but does not fail the check. The report also lists which stage
group each group feeds and the number of cycles around the loop from the
operand registers back to the accumulator, which must be eight.

``make check-idle-power`` runs the workload on the netlist, records the
activity of the full-load and idle windows that the bench prints, and writes
``build/checks/idle_power_report.rpt``. The standard-cell power of each window
is split into clock tree, clock gates, registers and logic, summed from the
timer's power of each cell:

- The clock tree is every cell other than a gate that drives the clock
  network propagated from ``clk``, the SRAM gates' feed buffers included.
- The clock gates are the ICG cells, with the eight SRAM gates on a line of
  their own, and the registers are the timer's register cells without the
  SRAM macros.
- Fill, decap and tap cells are left out, and the logic is everything else.

The groups must add up to the timer's standard-cell total within 0.01%, or
the check fails. Each SRAM macro has a row of its own with its power and the
rate of rising edges at its clock pin against clk in each window, counted by
an edge monitor in the same runs. The macro rows rest on the typical-only
views and are marked as estimates. The check fails when any of these misses
its target (section "Clocks and power" of the specification):

- idle standard-cell power at most 1.00 mW and at most 15% of
  standard-cell full load,
- no rising edge at any SRAM clock pin in the idle window,
- idle power of the whole block, SRAM estimates included, at most 2.5 mW,
- full load of standard cells and SRAMs no higher than release 1.0's
  47.305 mW (20.416 mW standard cells and 26.889 mW SRAM estimates).

The report also shows the share of flops behind a clock gate, which the
gating check judges, and the free root's cells and power (the tree that clk
reaches through buffers alone, ahead of every gate). ``make report-power``
reads a finished check folder and writes two reports: each lane register
row's power with the share of full-load cycles in which its value is read
(the duty of the flag that reads it, from the simulation's activity), and
the tree's buffers by master, level and place. Both stop on a missing file,
an unparsed line or a lane row without a read condition.

``make check-clock-edges`` runs the workload and a scan shift on the netlist
with an edge monitor on every group clock, lane clock and SRAM clock pin, on
every spare clock net (the clock pins of the spare flops and latches), and
on clk itself, which must rise at the rate of the window so that the monitor
is seen to cover it. The check fails on any rising edge at a group, lane,
SRAM or spare clock in the idle window, and on any edge at an SRAM clock pin
or a spare clock in shift. A missing net, an open spare clock pin, an
unparsed line or an unknown value is a failure.

``make check-sram-retention`` covers the SRAM contents across a scan shift on
the netlist. It fills the eight arrays with a seeded random pattern, resets
the block, reads the reset state out through the 16 chains, loads the
configuration and the NB = 7 factor of the workload case and waits for the
inversion to end. It then records the arrays, shifts a random pattern and
then the reset state (corrected for the inverting chains) through every
chain, lowers scan_en and runs 200 functional cycles with in_valid low. Every
row must read back unchanged, no SRAM clock may rise in the shift, and every
flop with a reset value must be back at it. With ``--probe`` the check
instead lowers scan_en straight after the random pattern and reports which
rows changed, since the specification gives no retention in that case.

Both reports name the commit they were made from (marked dirty when tracked
files differ from it), the files read and the time of the run. ``make
faults`` feeds each check a damaged copy of the design, which must fail: lane
2's stage 5 registers moved to a corner of the die, lane 3's stage 8 renamed
to stage 9, the lane clock gates bypassed, the factor group's gate held open,
and the SRAM gates' test enables tied to scan_en or their AND with scan_en
removed. The moved registers slow stage 5 only when the wires are estimated
from placement, because a SPEF still holds the original wires, so that
fault is always timed on estimates. The faults of the scan latches, the
spare cells and the tile counts are given in their own sections below.

Scan order, port registers and hold buffers
-------------------------------------------

Release 1.2 stitches the chains by clock branch with ten lockup latches and
clocks the input port registers ahead of the mean. The scan shift check, the
SRAM retention check and the floorplan check follow each chain through its
latches, and the shift check also requires the netlist's latch count to
equal the stitch's report. The equivalence proof in CI (``make equiv``)
runs on the spare stage's netlist, in a copy in which each lockup latch of
the chains is a wire, because with the latches the checker gave no answer
(exit 2). ``scripts/lockup_wires.py`` makes that copy only if nothing but
scan inputs reads a latch, since with scan_en held low those inputs are
unselected. It leaves the spare latches as they are, because they read and
drive nothing. Two faults in ``make faults`` must fail:
``fault-lockup-wires`` lets a buffer read a latch, and
``fault-lockup-wires-buffers`` does the same behind the buffers and
inverters that routing puts after a latch, under the option
(``--through-buffers``) that a proof of the routed netlist uses. The
latches' timing is covered by sign-off's shift mode alone.

Three checks read the routed layout after ``make signoff``:

- ``make check-hold-buffers`` counts the hold buffers by cause (scan input,
  port input, port buffer built as a delay cell, other), splits the scan
  inputs by the link they serve and counts the scan links by the clocks
  they join, leaving the spare flops out. A port buffer that is a delay
  cell counts as a hold buffer of its port, and a hold buffer may drive an
  output port. It fails over 500 buffers in all, 150 on scan inputs or 200
  on in_data, and on any buffer it cannot place. Release 1.1's routed
  netlist fails it (1,468, 835 and 616), and ``make fault-hold-buffers``
  adds 200 buffers in front of scan inputs and must fail. ``make
  fault-port-delay`` puts 60 buffers behind the first 60 in_data port
  buffers: with the 160 delay-cell port buffers counted in_data reaches
  220 and the check must fail, where without them it would pass.
- ``make check-port-timing`` reads sign-off's timing tables for the port
  registers' clock arrival against the mean at SS, TT and FF, which must lie
  inside 5% of the period, the slack from in_data, in_valid and out_ready
  into them, and the hold of their functional paths into other registers.
  Where no endpoint's worst path starts at a port, the figure is a bound.
  ``make fault-port-timing`` renames the feed nets and must fail.
- ``make handoff-readback``, after ``make handoff``, times the hand-off
  model of each corner in a test top with a flop on every stream pin and
  fails on any negative slack or missing figure; ``make fault-readback``
  raises one hold check of the FF model by 200 ps and must fail.

These four fault targets need a routed layout, so they are run by hand and
are not in ``make faults``. The first three were seen to fail on the layout
and views of release_1_2, ``make fault-port-delay`` on the layout of run
ports_c (``runs/spares.rst``).

STATUS read (ECO 2, in the source since release 1.7)
----------------------------------------------------

Release 1.6 made the STATUS read clear both counts by a metal-only ECO,
with its patches checked on a patched copy. Release 1.7 carries the change
in ``rtl/``, ``model/``, ``tb/`` and ``tests/``, byte for byte the copy of
release 1.6 (``make eco2-src`` at 8b61d0f), and the lock holds its cases.
``make test`` checks it:

- The model clears both counts when it sends a STATUS beat. Seven earlier
  cases carry release 1.6's word 1, and six cases are new: two and three
  requests with tiles, refused packets and a valid CONFIG between them
  (status_spans), a request first after reset and after a valid CONFIG
  (status_first), STATUS_REQ beats inside dropped RHS packets
  (status_inside_drop), requests in the idle state after a discarded CONFIG
  and after a dropped RHS packet (idle_status_discard, idle_status_drop) and
  a reset between two requests (status_reset, a reset run). The bench
  compares every beat bit for bit. design.json's twelve runs are sign-off's
  (``make test-bench``), and ``make sim-bench`` runs them with the earlier
  separate runs (nb_upper alone, among others), fails on a design.json run
  that it lacks, and checks the workload's tile and factor load times.
- The read unit bench (``make test-counts-read``,
  ``tests/counts/status_read_tb.sv``) saturates both counts, then reads (the
  counts of the request cycle are loaded, and both are zero after the edge),
  then counts from zero again. The earlier unit bench still runs
  (``make test-counts-units``).
- The exclusion that no count event meets status_request is proved by
  k-induction (``make prove-status-clear``, ``tests/formal/status_clear``),
  and the assertion in ctrl_status checks it on every simulated run.
- The 19 count mutants (``make test-counts-mutants``) include the clear
  without config_apply, without rst and without status_request, and each
  count's clear without the read; every one is caught by the bench runs of
  the count and STATUS cases or the read unit bench.
- Faults that must fail, in ``make faults``: the STATUS cases each alone on
  a copy whose clear takes no status_request (``test-counts-clear-fault``),
  the read unit bench on a copy that clears only the corrected count at a
  read (``test-counts-read-fault``), and the proof on a copy whose request
  does not wait for idle slots (``prove-status-fault``).

Release 1.7 at 800 ps
---------------------

- Gate enables: ``make check-gate-timing`` classes every clock gate of the
  routed netlist (group, lane, SRAM, count and the other inferred gates) and
  fails on an enable with less than 15 ps of setup at SS in sign-off's
  tables. ``fault-gate-floor`` (in ``make faults``) writes tables from the
  netlist with 100 ps at every enable, which must pass, and again with the
  error count's gate at 10 ps, which must fail.
- Threshold and leakage: ``make check-vt`` reads the standard cells'
  leakage at SS and again with every LVT and SLVT cell at its RVT twin, and
  fails over 10% SLVT or 0.25 mW added (``fault-vt`` fails on both).
- The two timers: ``make check-timer-compare`` times the 200 worst setup
  endpoints at SS and hold endpoints at FF of the last sign-off run with the
  flow's timer, as the ECO stage reads them and on sign-off's SPEF, and
  splits the gap into extraction and timer by path class. It reads the
  layout it is pointed at: the layout and sign-off run must be the same.
- Placement seeds: ``make seed SEED=N`` builds and routes the layout with
  another placement seed and runs sign-off's timing group and the lane
  check on it.
- Port registers: ``make check-port-timing`` judges the 40 ps window on the
  registers behind the port feeds that take a port's data, and reports the
  tile counts behind the same feeds apart.

Spare cells
-----------

Release 1.5 places groups of spare cells over the core (specification,
section "Spare cells"). ``make check-spares`` reads the placed or routed
DEF and the spare stage's log, and writes ``build/checks/spares.rpt``. It
fails when:

- a group is not whole, that is, a cell of the kit is missing or of another
  master, a cell is not placed fixed, an input is not on the tie net that
  the kit gives it, a flop or the latch is not clocked by the group's gate,
  or the gate is fed from elsewhere than the free root or a net below a
  lane or group gate (through buffers only, never below an SRAM or port
  feed buffer);
- a cell named ``spare_*`` belongs to no group, or is built as a functional
  cell (an input driven by other than its group's tie cell, or an output
  that drives anything but the group clock);
- the spare area or the functional standard-cell area exceeds its limit,
  or a functional register or clock gate lies farther from a spare cell
  than the rule allows (specification, section "Spare cells").

The report lists every group with its place, its distance from its lattice
point (from the origin in the stage's log) and its clock feed, and the
farthest functional registers and gates.

The other own checks tell the spare cells apart by the same structural
test, so a functional cell under a spare's name is never left out:

- The scan shift check names the spare flops and latches it leaves out,
  and fails on any other flop that is on no chain and on any latch that is
  neither on a chain nor a spare.
- The clock-edge check follows every spare clock net (section "Lane stages
  and idle power").
- The gating check counts the functional flops only, against the release's
  target (specification, section "Clocks and power").
- The hold-buffer count leaves the spare flops out, and the lockup-latch
  copy for the proof keeps the spare latches.

Three faults in ``make faults`` must make these checks fail. The last two
need a layout with spare cells, and in CI they read the spare stage's.

=====================  ==============================================================
target                 damaged copy, and the check that must fail
=====================  ==============================================================
``fault-scan-spare``   a functional flop taken off its chain and renamed as a spare
                       flop; the scan shift check
``fault-spare-gate``   a spare gate on the free root with its enable tied high, so its
                       flops and latch take every edge; the clock-edge check (finding
                       M4 of the design review)
``fault-spares``       the spare group with the most registers round it removed; the
                       spare check
=====================  ==============================================================

The flow's own lines show the rest of the handling. The tree stage reports
``CLOCK spare flop and latch clock pins: 150 of 150 without a clock in the
timer`` and ``CLOCK 200 spare flops, latches and gates kept``, and the final
stage writes the spare report. The figures of the spare runs are in
``runs/spares.rst`` and ``runs/release_1_5.rst``.

Tile counts
-----------

Release 1.4 added the tile counts of STATUS word 1 (interface document,
section "STATUS", and specification, section "Flags") as ECO 1, whose
patches stood apart from the sources. Release 1.5 applies them to
``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``design.json``, and the
result equals release 1.4's patched copy byte for byte. The bench and its
cases are therefore those that release 1.4 locked. The model adds the
counts, and the bench compares whole beats with the model's case files, so
word 1 is checked on every STATUS beat of every case. The bench takes a line
``//idle CYCLES EVENTS`` in an ``.in.hex`` file (``tb/README.rst``). Five
cases hold the counts:

=====================  ================================================================
case                   contents
=====================  ================================================================
tile_counts            single-bit and double-bit errors injected into tiles, errors in
                       RHS words, a factor with a single error, two discarded CONFIGs,
                       dropped single beats (not counted), dropped RHS packets, and
                       valid CONFIGs that clear both counts, one of them with a
                       corrected word. STATUS requests are made with two tiles in
                       flight and directly ahead of a tile, a valid CONFIG, a discarded
                       CONFIG and a dropped RHS packet.
tile_counts_reset      a STATUS request first, then tiles and refused packets that build
                       up both counts. It is run with ``+test=reset``, so each of four
                       resets falls with both counts above zero and is followed by a
                       STATUS request in the first cycle after reset.
idle_discarded_config  tiles that raise both counts and a STATUS request, then a discarded
                       CONFIG and a STATUS request, each after an idle gap
idle_valid_config      the same with a valid CONFIG
idle_dropped_rhs       a clean tile, a STATUS request and a valid CONFIG, which leaves no
                       factor resident, then a dropped RHS packet and a STATUS request,
                       each after an idle gap
=====================  ================================================================

The idle gaps are 400 cycles long. The output group closes a few cycles after
its last wake term falls, so the group is closed when each event arrives.
Two of the bench's runs in ``design.json`` hold these cases::

    +test=cases +cases=tile_counts,idle_discarded_config,idle_valid_config,idle_dropped_rhs +seed=11
    +test=reset +cases=tile_counts_reset +seed=12

The other tests of the counts are in ``tests/counts`` and run under
``make test-counts``, which ``make test`` includes:

====================================  ============================================================
command                               what runs
====================================  ============================================================
``make test-counts-units``            the unit bench ``tests/counts/status_counts_tb.sv`` on
                                      ctrl_status alone
``make test-counts-idle``             each idle case alone, once with mixed and once with long
                                      stalls (eight runs, seeds 21 to 28, idle_config_unread
                                      since release 1.7)
``make test-counts-mutants``          19 one-line mutants of the count logic
                                      (``tests/counts/mutants.py``)
``make test-counts``                  the three above
``make test-counts-idle-fault``       six idle runs (all but idle_valid_config's two) with the
                                      counts clocked from the output group, which must each fail
``make test-counts-mutants-fault``    the mutant run with an equivalent mutant added, which must
                                      fail
====================================  ============================================================

The two fault targets are among those of ``make faults``.

Saturation lies beyond the reach of a bench case, so the unit bench drives
more than 65,535 corrected tiles and as many error completions, from tiles,
discarded CONFIGs and dropped RHS packets in turn. It checks that both
counts stop at their limit and hold there, that a valid CONFIG and reset
clear them and that a discarded CONFIG counts once.

The fault of the idle runs (``tests/faults/counts_on_output_group.patch``)
clocks the counts from the output group's gated clock, since a count on that
clock misses an event that arrives while the group is closed (design
review, finding L1). Each idle run must fail on it. In release 1.4 the six
runs passed on the patched copy and all six failed on the fault, with word 1
of the last STATUS beat as follows. Since the fold of ECO 2 (release 1.7),
the STATUS read that ends idle_opening clears the counts, so the valid
CONFIG of idle_valid_config has nothing left to clear and that case passes
on the fault (both of its runs, seen on the fold). The case
idle_config_unread goes quiet with two tiles' counts unread, so only the
CONFIG in the idle state clears them; it fails on the fault, and the
fault's runs are idle_discarded_config, idle_dropped_rhs and
idle_config_unread, each with both stall settings.

=====================  ==============  ==============
case                   fault gives     model expects
=====================  ==============  ==============
idle_discarded_config  0x00010001      0x00020001
idle_valid_config      0x00010001      0x00000000
idle_dropped_rhs       0x00000000      0x00010000
=====================  ==============  ==============

In release 1.4 the sign-off command's mutant draw over the patched RTL held
none in the count logic. ``tests/counts/mutants.py`` therefore mutates the
count lines alone: each term of the two count conditions dropped or forced,
the saturation removed or narrowed, each clear removed, a step of two, the
two fields swapped, a stuck bit and word 1 loaded into the wrong word. Each
mutant is built on a copy of ``rtl/`` and run under the two count runs of
the bench, and under the unit bench when it changes ctrl_status. Every one
must be caught. In release 1.4 all 16 were caught and the unit bench passed
with 525,049 checks. Three mutants (the narrowed and the removed saturation
and a bit stuck at the top) were caught by the unit bench only, since no
bench case reaches 65,535. The fault run adds a rewrite of the saturation
test that no port can tell apart, which survives, so the run must fail.

Release 1.4 was judged as ``trsm_tile-eco1``, a configuration of its own
that compared the ECO layout with release 1.3's. Release 1.5 has no such
configuration. The sign-off command judges the block as ``trsm_tile``
(``signoff/trsm_tile.toml``), and its function checks take the bench's
twelve runs from ``design.json`` on the RTL of ``rtl/``.

Not covered
-----------

- The bench checks no scan behaviour and sees no clock gate. Scan shift, the
  idle clocks and the SRAM contents across a shift are simulated on the
  netlist by the own checks above.
- The bench and its cases are held fixed for releases 1.1 and 1.2, so that
  the power figures of every release come from the same activity.
- tc_error while tc_done is low, and out_data while out_valid is low, are not
  checked, because the interface leaves them free.
- A reset run takes one case at a time.
- The spare cells' logic is not simulated. The spare check covers their
  structure, ties and places, and the clock-edge check their clocks.

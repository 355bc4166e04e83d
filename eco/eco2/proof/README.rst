ECO 2 status snapshot proof
===========================

Release 1.6 clears the two counts of STATUS word 1 (``corrected_count`` and
``error_count`` in ``ctrl_status``) at every STATUS snapshot, the edge at which
``status_request`` loads the beat's words. The clear wins over a count event
in the same cycle, so the change is safe only if no count event ever meets a
request. We prove that exclusion on the patched RTL that ``make eco2-src``
writes to ``build/eco2/src/rtl``:

.. code-block:: systemverilog

   assert (!(status_request && (last_taken || config_discard || packet_dropped)));

The assertion holds in every cycle from cycle 7 on, the end of the first
reset, and the proof is unbounded (k-induction).

Why it holds
------------

``status_request`` is raised only at a STATUS_REQ head with no packet in
progress and both slots idle. ``config_discard`` needs a CONFIG head and
``packet_dropped`` needs an RHS head inside a packet, so neither can share a
cycle with a request. ``last_taken`` needs the last RESULT beat of a tile at
the output, and a slot stays busy until the cycle after that beat is taken
(``tile_finished`` clears it). The helper invariants below carry this last
step through the sequencer, the drain, the result queue and the output
buffer.

Running
-------

=========================  ==========================================  ==================================
Target                     Result                                      Output
=========================  ==========================================  ==================================
``make prove-eco2``        passes only if every task closes and        ``build/eco2/proof/run``
                           every cover is reached
``make prove-eco2-fault``  must fail, with the verdict line            ``build/eco2/proof/fault``
                           ``ECO2 STATUS PROOF ON REQUESTS WITH
                           BUSY SLOTS FAIL``
=========================  ==========================================  ==================================

Both depend on ``eco2-src`` and read the file list of
``build/eco2/design.json``. ``run.sh`` writes the file list, runs SBY with at
most four tasks at once (each task is single-threaded) and prints one line per
task and a verdict. A task that ends in UNKNOWN, TIMEOUT or ERROR makes the
verdict UNDECIDED, which fails the target like a counterexample does. The
fault target is listed in ``FAULT_TARGETS`` for ``make faults``.

Model
-----

``status_clear_check.sv`` instantiates ``trsm_tile`` and holds the
assumptions, the exclusion, the helper invariants and the covers. Yosys reads
it with ``read_slang`` together with the RTL and the bench's ICG and SRAM
models. The immediate assertion of the same property in ``ctrl_status`` is
removed, because it is gated by that unit's reset copy, which is arbitrary in
the first cycle. The harness assertion is stronger, since it also holds
during later resets.

The environment is free apart from the first reset. ``rst_n`` is low in
cycles 0 to 6; after that ``rst_n``, ``in_valid``, ``in_data``, ``out_ready``
and ``scan_en`` take any value in every cycle, so later resets, stalls, any
beat kinds and test mode are included.

The clock groups and lane gates use the kit's latch-based ICG. We keep them
exact: ``formalff -declockgate`` moves every register of a gated clock onto
``clk`` with the latch input (the group's ``enable`` or ``scan_en``) as its
clock enable, which is the edge the gate passes. The script then checks that
no latch is left and that ``clk`` is the only clock.

Abstractions
------------

Every cut replaces a block's outputs or a register by a value that the solver
chooses anew in every cycle (Yosys ``cutpoint``). Each behaviour of the RTL is
then a behaviour of the model, so a proof on the model holds on the RTL. No
cut touches the packet state, the slots, the slot order of the sequencer, the
drain, the result queue, the output buffer or the clock groups.

============================================  ====================  ===========================================
Cut                                           Tasks                 Reason
============================================  ====================  ===========================================
``fma_lane`` (four lanes)                     all                   data path; only ``lane_valid`` reaches
                                                                    control
``sram_256x128``, ``sram_256x32`` (8 macros)  all                   data storage
``factor_bank`` with ``recip_unit``           all but ``prove``     ends the inversion at any time
sequencer registers on ``schedule_clk``       all but ``prove``     solve and inversion positions, so phases
                                                                    end at any time
``config_field``, ``config_corrected``,       all but ``prove``     SECDED decode of a CONFIG
``config_uncorrectable`` (``stream_in``)
ECC flag registers of ``rhs_bank``            all but ``prove``     decode of operands and drained rows, which
                                                                    only wake the RHS group
============================================  ====================  ===========================================

The ``prove`` task carries only the first two cuts. ``prove_cut`` proves the
same on the model with all cuts, which is the model of the covers, so the
covers are cases of a proven model. Without the cuts the shortest tile takes
several hundred cycles, too deep for the cover search.

Helper invariants
-----------------

A tile holds its slot from its first RHS beat to the cycle after its last
RESULT beat is taken. Meanwhile it is in exactly one of these stages: loading,
``loaded``, ``solving``, ``solved``, ``drain_start``, ``drain_active``, its
last read in the port, flight or read register of the drain, its last beat in
the result queue, in the output skid or output register, or
``tile_finished``. All invariants are proved together with the exclusion and
are asserted once ``reset_handshake`` is low after the first reset.

===  =================================================================================
No.  Invariant
===  =================================================================================
1    tiles in stages equal the number of busy slots
2    ``busy`` is zero or includes ``busy[finish_slot]``
3    ``load_slot ^ solve_next`` is the parity of ``loaded``
4    ``solve_next ^ drain_next`` is ``solving`` XOR the parity of ``solved``
5    ``drain_next ^ finish_slot`` is the parity of the tiles past the drain start
6    ``loaded`` is zero or includes ``loaded[solve_next]``
7    while solving, ``solve_slot != solve_next``
8    ``solved`` is zero or includes ``solved[drain_next]``
9    ``drain_start`` and ``drain_active`` are never high together
10   ``solve_phase`` holds a defined state
11   ``credit`` plus the drain reads in flight plus ``queue_count`` is 4
12   ``queue_tail == queue_head + queue_count``
13   the RHS group is enabled while drain work is pending
14   the output group is enabled while a result is queued, a beat is in the output
     buffer, a STATUS beat waits or ``tile_finished`` is high
===  =================================================================================

Covers
------

The covers of ``cover`` use the free environment. Those of ``cover_tile`` add
a tile script (``TILE_SCRIPT``): one CONFIG with nb = 1, a factor of 16 beats,
a tile of 32 beats and then STATUS_REQ beats, the output always ready, and
the cut schedule, factor bank, lane and ECC flag values fixed on the shortest
path. These assumptions only narrow the model, so what they reach is
reachable in the proof. Steps count from cycle 0.

===========  ====================================================================  ====
Task         Cover                                                                 Step
===========  ====================================================================  ====
cover        a STATUS request                                                      14
cover        a STATUS_REQ head dropped inside a discarded RHS packet               17
cover        the same at the packet's last beat (``packet_end``)                   47
cover        a STATUS_REQ head in the cycle after a discarded CONFIG               16
cover_tile   a STATUS_REQ head, no packet, as the tile's last RESULT beat is       115
             taken
cover_tile   a STATUS request in the cycle after ``tile_finished``, the first      117
             cycle with idle slots
===========  ====================================================================  ====

Fault variant
-------------

``run.sh fault`` copies the RTL and takes ``tiles_idle`` out of the
STATUS_REQ case of ``stream_in``, so a request no longer waits for idle
slots. The ``prove`` task then ends in UNKNOWN (the induction step fails at
the exclusion), and the ``trace`` task, a bounded run of 130 cycles with the
tile script and free input gaps after the tile (``STATUS_GAPS``), finds a
counterexample: ``status_request`` and ``last_taken`` are high together in
step 115 with ``busy`` = 01.

A request raised inside a packet is a weaker fault. By the case analysis
above it should not meet a count event, because ``packet_dropped`` needs an
RHS head and ``last_taken`` still needs a busy slot, so the exclusion does
not rest on that condition. This is not proved. We ran that variant once
during development, k-induction failed there on invariant 14, and we did not
search it for a counterexample. It is not part of the targets.

Results
-------

The runs below read the output of ``make eco2-src`` (``eco/eco2/rtl.patch``
applied) and used Yosys 0.69, SBY 0.68 and Yices.

==========================  =============================================  ==========
Target and task             Result                                         Time
==========================  =============================================  ==========
prove-eco2: prove           PASS, k-induction closes at k = 4              3 s
prove-eco2: prove_cut       PASS, k-induction closes at k = 4              1 s
prove-eco2: cover           PASS, 4 of 4 covers reached                    13 s
prove-eco2: cover_tile      PASS, 2 of 2 covers reached                    37 s
prove-eco2 (make, total)    ECO2 STATUS PROOF PASS                         39 s
prove-eco2-fault: prove     UNKNOWN, induction fails at the exclusion      4 s
prove-eco2-fault: trace     FAIL, counterexample in step 115               138 s
prove-eco2-fault (make)     fails with its verdict line                    2 min 20 s
==========================  =============================================  ==========

The make totals include ``eco2-src``, and the tasks of a target run in
parallel. The proof covers the RTL only. The scan chains that placement
stitches, the real SRAM macros and the routed netlist are outside it.

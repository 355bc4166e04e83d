Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and reported
only faults that they could show with a failing case. A second review of the
plan later added cases S1 to S4. Every finding below changed the plan, and
each names the test or run that covers it. Bench runs are selected by
``+test=NAME`` (``tb/trsm_tile_tb.sv``), and their cases are in
``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Block row 1, pass 0. The diagonal term with k = 0 rewrites acc[r]
       eight cycles after it starts, but T[r] is still needed as the held
       operand at cycle 8r, so T[2] to T[7] are lost in every block row
       after the first. Sending T through the bank instead costs 11 cycles a
       pass and gives 7,768 cycles a tile.
     - high
     - An eight-word T register in each lane, filled as each row leaves the
       loop. The next pass's initial addends are read into it during the
       diagonal product, so a tile takes 7,210 cycles.
     - cases ``r1_t_register``, ``nb_lower`` and ``nb_upper`` (NB from 1
       to 7, both shapes), and ``tile_cycles`` of the workload run
   * - R2
     - The diagonal product multiplies the zero triangle of Dinv. With
       NB = 1, lower, B[7][c] = +inf, rows 0 to 6 get 0 x inf, a NaN and a
       false invalid flag.
     - high
     - Only the terms inside the triangle are issued. The other slots pass
       the accumulator through, which keeps the row rhythm. The order is
       fixed in the specification and the model.
     - case ``r2_infinities``
   * - R3
     - With two lanes a bank row holds words of two passes. Pass 0 writes
       X[r][0] and X[r][8] and destroys B[r][4] and B[r][12], which pass 4
       still needs. A read-modify-write gives about 15,456 cycles against
       15,200.
     - medium
     - A 16-word merge register, refilled from the pass's own rows during
       its diagonal product, so every write is one whole row (14,402 cycles).
     - the two-lane run of the same bench and cases (``make sim-lanes2``)
   * - R4
     - One flag set for both tiles in flight, cleared by any configuration.
       A double-bit error in tile B during tile A's drain raises tc_error at
       A's tc_done. A configuration word with a double-bit error is applied
       and then clears the flag that it set.
     - high
     - A flag set for each RHS slot, cleared when a tile starts to load into
       it, with tc_error valid at that tile's tc_done. An uncorrectable
       configuration is discarded and reported. Configuration and factor
       packets wait until earlier tiles have drained.
     - case ``r4_slot_flags``
   * - R5
     - The inversion launders an uncorrectable factor word. A double-bit
       error in a diagonal-block word is flagged once and then written back
       with fresh checks, so every later tile is wrong with tc_error low.
     - high
     - A factor_damaged bit kept with the resident factor, set by an
       uncorrectable read during the inversion and cleared only by the next
       factor packet, reported by every tile.
     - case ``r5_factor_damaged`` (a diagonal and an off-diagonal word)
   * - R6
     - A synchronous reset cannot reach gated registers, and in_ready can
       take a beat on the reset edge. An idle lane sees no clock edge during
       reset and keeps stale state.
     - medium
     - Reset is ORed into every clock-gate enable. The handshake registers
       reset one cycle earlier and are released one cycle later. The
       minimum reset of 16 cycles covers synchroniser, copies, margin and
       the eight lane stages.
     - bench run ``reset`` (mid-traffic resets at the minimum length, a beat
       in the first cycle after reset) and the four-state reset simulation
       (``make sim-reset-x``)
   * - R7
     - A finite pivot whose reciprocal flushes to zero is not flagged.
       d = 1.0e38 gives 1/d = 0 after flushing, the solution collapses to
       zero and tc_error stays low.
     - medium
     - A zero pivot is also raised when the reciprocal of a finite diagonal
       element flushes to zero.
     - case ``r7_zero_pivot``
   * - R8
     - Stages cut by function cannot meet the 10% balance. Alignment takes
       about 650 ps while the accumulator stage has about 173 ps, 476 ps
       below the worst against 83 ps allowed.
     - medium
     - The eight stages are cut by delay at about 310 ps of logic each, with
       register rows inside the compressor tree and the adder.
     - the lane stage balance script on placed timing at SS
   * - R9
     - Power straps on M2 and M5 use signal layers, against M1 to M7 for
       signals and M8 and M9 for power.
     - medium
     - Straps on M8 and M9 only, with via stacks down to the M1 rails and
       the macros' M4 stripes. M9 straps of each net at most 20 um apart,
       and every macro crossed by a VDD and a VSS strap.
     - the floorplan check in CI and the static IR drop of sign-off
   * - S1
     - Zero pivot, overflow and invalid raised during the inversion reach no
       tile. With T[3][3] = 2^127 the reciprocal flushes to zero, and a tile
       with B[3][0] = 2^127 returns X[3][0] = 0 with tc_error low.
     - high
     - The inversion's flags form the factor flag set, kept with the
       resident factor and ORed into every tile's flags and into status.
     - case ``r7_zero_pivot``
   * - S2
     - A slot's flags can be cleared before its tile reports them. Tile A's
       last beat waits in the output skid buffer with out_ready low while
       tile C starts to load into the same slot and clears its flags.
     - high
     - A slot starts to load only after its last RESULT beat has been taken
       and its flags captured for tc_error and the status union.
     - case ``overflow_stall`` with long out_ready stalls
   * - S3
     - After a discarded configuration, later tiles are solved with the old
       settings and reported good, and with a lost NB the packet lengths are
       wrong.
     - high
     - A discarded configuration gives tc_done with tc_error. FACTOR and RHS
       beats are then dropped until a valid configuration arrives, and RHS
       packets until a factor has loaded after it.
     - cases ``r4_slot_flags`` and ``protocol``
   * - S4
     - The order of a status reply against tiles in flight was not defined,
       so a reply could leave ahead of an earlier tile's results without its
       overflow.
     - medium
     - A STATUS_REQ is answered in stream order, after the last RESULT beat
       of every earlier tile, and covers exactly those tiles and the factor
       flags.
     - case ``protocol`` (status behind an overflowing tile)

Release 1.1 stops the SRAM clocks and the upper clock tree in the idle
state. Its plan was reviewed once, by a reviewer who had only the
requirements and the plan, and changed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - The bench is held fixed for the release and sees only the ports, so a
       gate that stays open is invisible to it. A mutant that ties a group
       enable to 1 gives the same beats, flags and cycles as release 1.0.
     - medium
     - The gating is tested by own checks and benches, among them a netlist
       monitor that fails on any edge at a group clock or an SRAM clock pin
       in the idle window and in shift. A surviving mutant of the new logic
       gets a better test in an own bench, and stays listed if it survives
       at the release.
     - ``make check-clock-edges``, seen to fail on a netlist with the factor
       group's gate held open (``fault-open-gate`` in ``make faults``); the
       own benches and the mutant run of ``tests/idle``; the sign-off
       command's mutant run, whose survivors 7, 18, 102 and 109 the probes
       of ``tests/probes`` catch (``make probe-survivors``)
   * - I2
     - SRAM contents do not survive leaving shift. The last shifted bits
       leave one pair's port_enable and write enable at 1 and its address at
       row 5, and at the first functional edge after scan_en falls the gate
       follows port_enable and the macro writes row 5. Holding rst_n low does
       not help, because the synchroniser and its copies are scan flops too.
     - medium
     - One AND with inverted scan_en feeds each SRAM gate, test enable tied
       low. The contents survive a shift only when the last pattern shifted
       in is the reset state, and the integration notes say so.
     - ``make check-sram-retention``: a factor load, a random shift through
       every chain, a shift of the reset state and a read-back of every SRAM
       row, on the netlist; seen to fail with the SRAM gates' test enables
       on scan_en and with the AND removed
   * - I3
     - The plan's first count of the tile time (7,504 cycles, 12 cycles a
       pass boundary) and the measured 7,210 of release 1.0 disagree.
     - low
     - The plan quotes the measured figure. No design change.
     - ``tile_cycles`` of the workload run, at most 7,600

Also checked and found sound: the four-lane factor and RHS layouts against
the broadcast order, bank port use in normal operation, pass ordering with
no read-after-write hazard, 28,672 multiply-adds and 7,168 issue cycles, the
load and drain ping-pong, the lane-gate enable timing, the port budgets, idle
power, pin counts on each edge and the channels' room for hold buffers.

For release 1.1 the review also found sound the SRAM gate against the
macro's sampling edge, the group-enable budget, reset with every gate closed
(also at the minimum length), the wake-up against the two-entry skid buffer,
the 90% rule for gated flops, full-load power, the equivalence of the new
gates and the 5% idle target, which it called tight.

Release 1.2
-----------

Release 1.2 orders the scan chains by clock branch and clocks the input
port registers ahead of the mean. Its plan was reviewed once, and changed
as below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Moving the input registers to the mean does not remove the in_data
       hold buffers. With its register at the mean, a bit at FF arrives with
       a port buffer and a short wire against a capture clock derated by 5%,
       8 ps of uncertainty and the hold time, and misses by about 10 to
       15 ps. A lead of about 16 ps at FF is needed, which a short branch
       turns into about 30 ps at SS, at the edge of sign-off's window. A
       target of 40 buffers was out of reach.
     - high
     - The specification derives the lead from the branch's own delays,
       inside the window at every corner, and one delay cell a bit covers
       the rest. Target at most 200 on in_data, 500 in all.
     - the lead in the specification (Clocking); sign-off's ``clocks``
       check at every corner; ``make check-port-timing`` (arrival and slack
       of the port registers at SS, TT and FF); ``make check-hold-buffers``
       on the release layout, 195 on in_data and 313 in all
   * - J2
     - Ordering by leaf group alone leaves the scan target out of reach. At
       release 1.1's rates a link inside one leaf costs 0.9% of a buffer,
       about 88 buffers over 9,500 links, and the 47 behind scan_in remain.
       At most 100 was not reachable.
     - medium
     - Inside a leaf the chain runs from the flop farthest from the gate to
       the nearest. Target at most 150.
     - ``make check-hold-buffers``, 94 on scan inputs (57 inside one leaf,
       33 behind scan_in); shift-mode hold at FF in sign-off, +12.0 ps
   * - J3
     - The stitch cannot see the short branch, which the clock-tree script
       builds later. A chain leaving an in_data register for the next flop of
       the free branch crosses up to 30 ps of skew with no latch.
     - low
     - The input port registers are found from the input ports and
       stitched as a branch of their own, left through a lockup latch. Their
       functional paths into other registers are reported for hold on their
       own.
     - the stitch's log (10 crossings and 10 latches, two of them into and
       out of the port branch); ``make check-port-timing``, functional hold from the
       port registers at least 17.8 ps at FF
   * - J4
     - The read-back of release 1.0 covered in_data, in_ready, out_valid and
       out_data, but in_valid and out_ready have moved registers too. A hold
       miss on in_valid accepts a false beat, and one on out_ready drops or
       repeats a result beat.
     - low
     - Read-back of every stream port at FF.
     - ``make handoff-readback`` on release 1.2's views, FF hold of all six
       stream ports (``runs/release_1_2.rst``)
   * - J5
     - The plan gave the hold buffers as 3.7% of the placed cells without
       the count, which does not match the 48,000 cells of the
       requirements.
     - low
     - The plan states the count, 39,501 placed cells in release 1.1.
     - none needed

Also checked and found sound: the lockup latch clocked from the launching
leaf (no extra shift cycle, half a period of hold in shift and functional
mode), the equivalence check's view of the latches (compared with scan_en
low only, so their timing rests on shift-mode timing at FF), and that the
plan leaves the SRAM gates, reset and the idle state as they were. It also
expected the setup figures at SS to stay; they rose from +34.8 to +41.6 ps.

Release 1.3
-----------

Release 1.3 moves register rows of the lane so that the stage rule holds on
every placement, not only on the adopted one. Its plan was reviewed once,
and changed as below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - K1
     - The plan's moves took logic out of stage 1 to fill stage 8. Stages 1
       and 8 together hold 1,351.7 ps, 48.3 ps short of two 700 ps stages, so
       stage 1 would fall to about 652 ps, the 50 ps target would fail, and
       stage 7 (677.2 ps) got no move.
     - medium
     - Stage 1 keeps the rounding, the selects and the class bits, and
       stages 1 to 3 are unchanged. Work moves forward across the cuts after
       stages 4, 6 and 7: eight places of the carry network into stage 5,
       the trailing-zero count into stage 7, two levels of the normalisation
       shift into stage 8.
     - stage report of the adopted layout, 45.7 ps; seeds 2 to 4 at 27.1,
       69.2 and 77.4 ps (``runs/lane_rebalance.rst``); the per-stage table
       in the specification, section "Lane pipeline"
   * - K2
     - Moving the Booth selection into stage 2 adds about 275 flops a lane,
       about 1,100 in all and 4.7% of area against a cap of 2%, and the
       chains grow to about 670 flops.
     - medium
     - The Booth move is struck. The moved rows add 13 flops a lane (52 in
       all), which count against the area target, and the chains follow the
       new flop count, balanced within one flop.
     - standard-cell area from sign-off against 6,769.5 um2 plus 2%; the
       scan check's chain lengths (``runs/release_1_3.rst``)
   * - K3
     - No check would see an error in the moved rounding or normalisation:
       a = b = 0x3F800800 with c = 0x0D800000 is an exact tie decided by an
       addend wholly below the window (0x3F801001; a lane that loses the
       alignment sticky gives 0x3F801000). The workload never forms such a
       tie, the CI proof compares the RTL only with its own netlist, and the
       mutant draw mutates only the new RTL.
     - medium
     - The lane is proved equal to the release 1.2 lane with the loop opened
       at the registers both keep, and the lane bench runs directed corner
       cases and a long random run against the model.
     - ``make prove-lane`` (passes), ``make prove-lane-fault`` and ``make
       test-lane-fault`` (a lane without the sticky fails both, the bench on
       the case above first); the 24 directed cases of
       ``tests/lane/gen_vectors.py``; ``make test-lane-long``, 1,460,056
       checks
   * - K4
     - The plan gave about 2.5 ns of loop logic at about 310 ps a stage,
       against a measured 5.4 to 5.5 ns and a 700 ps aim, and the
       specification repeated the stale figure.
     - low
     - The specification's lane pipeline section gives the measured loop,
       the 700 ps aim and each stage's delay from the new cuts.
     - the specification's per-stage table against the stage report of the
       release run

Also checked and found sound: the eight-cycle loop with its exit after the
stage 1 logic (T register capture and bypass, result writes, the addend
select and the sequencer's schedule unchanged; the lane proof covers them),
the tile and factor load times (7,210 and 8,358 cycles on the locked bench),
special values, flags, flushing and zero signs (proof and directed cases),
idle gating of the new registers (they sit behind the lane gates), the
minimum reset length, the two-lane build (``make sim-lanes2``), the setup
target and the seed target.

Release 1.4
-----------

Release 1.4 adds two tile counts to STATUS word 1 as a functional ECO on the
routed database of release 1.3. Its plan was reviewed once, and changed as
below. The build found one more fault in the plan, listed as L4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - The plan clocked the new flops from existing leaves of the gated
       group around them. ctrl_status sits on the free root with gates of
       its own, and the only group near it is the output group, which is
       closed in the idle state. With a factor resident and nothing queued,
       a CONFIG with a double-bit error is discarded and pulses tc_done with
       tc_error but sends no beat, so no group opens and the error count
       stays put. A valid CONFIG then clears the union but not the counts,
       and the next STATUS beat shows an empty union with word 1 =
       0x0002_0003. Ungated leaves instead would take the gated share to
       about 98.8%.
     - high
     - Each new register keeps the gate that synthesis infers for its own
       enable, fed from a free-root clock net beside it. No new flop goes
       on a start leaf.
     - ``make test-eco1-idle`` (the three idle cases, six runs, pass) and
       ``make test-eco1-idle-fault`` (counts on the output group's clock:
       all six fail); the gated share of the ECO layout
       (``runs/eco1.rst``)
   * - L2
     - The frozen clock tree allowed at most one new gate, but the new
       logic has three or four enables, so synthesis infers three or four
       gates. Put on existing leaves without their enables, the error count
       steps at every opening of the output group and the held word reloads
       after its union was taken, and equivalence with the patched RTL fails
       only after the layout work.
     - medium
     - The new gates are those that synthesis infers, and sign-off's
       clock_tree item excepts them by name with the new flops and latches.
     - sign-off of ``trsm_tile-eco1``: frozen (clock_tree with the named
       exception), equiv and rtl against the patched RTL
   * - L3
     - Stitching the new flops into the nearest chains cannot keep the
       longest chain at 610 or less. 16 chains of 604 or 605 leave at most
       six places a chain, so 64 flops need at least 11 chains, while the
       nearest two or three would grow to 627 or 637.
     - medium
     - The new flops go in at the scan-in end of every chain, each splice
       through a lockup latch clocked from the launching new leaf, counted
       within the 600 added cells.
     - the scan check's chain lengths and shift simulation on the ECO
       layout; hold in shift at FF in sign-off
   * - L4
     - The plan counted 64 new flops, 32 of them for word 1 held with the
       STATUS beat. Release 1.3 already holds that word: the 32 flops of
       ``status_words[63:32]`` are kept by synthesis and loaded with zero at
       every STATUS request, on the gate of the request's enable. A second
       copy would serve no function.
     - low
     - The patch loads the counts into those flops, so ECO 1 adds 32
       flops, two gates and, for scan, two flops and one latch a chain
       (chains of 606 or 607). The 32 tie cells that held the word at zero
       stay in place without a load, since no start cell is removed.
     - sign-off's equiv of ``trsm_tile-eco1`` (the 32 registers take the
       counts); the chain lengths in ``runs/eco1.rst``

Since release 1.5 the patches of ECO 1 stand in the source, and
``trsm_tile-eco1`` and its targets are gone. The idle runs and their fault
of L1 are ``make test-counts-idle`` and ``make test-counts-idle-fault``.
The exception of L2 in the frozen check and the splice of L3 belonged to
the ECO on release 1.3's layout. In release 1.5 the count registers keep
the gates that synthesis infers, and they are placed, clocked and stitched
like every other register (specification, section "Clocks and power").

Release 1.5, ECO 1 in the source and spare cells in the base
------------------------------------------------------------

Release 1.5 applies the patches of ECO 1 to the source and places groups of
spare cells over the core for later metal-only changes. Its plan was
reviewed, and changed as below. The figures of the runs named here are in
``runs/spares.rst`` and ``runs/release_1_5.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 34 23

   * - #
     - finding
     - fix
     - test or run
   * - M1
     - A spare gate must take the net that feeds the clock gates of the
       registers round its group, so that a spare flop put to use is clocked
       like its neighbours. Over the logic that runs in the idle state that
       net is the free root, elsewhere the net below the lane or group gate.
       It may never be a leaf gate's output, an SRAM clock net or the input
       port registers' branch.
     - The spare stage gives each gate the free root where free-root
       registers are at least 15% of the functional registers within 17 um,
       and otherwise the net below a lane or group gate that most of them
       have (the 16 nearest registers where none is within 17 um). The tree
       stage takes the gates off before the tree is built and hangs each on
       the net that feeds the nearest clock gate or register of its branch,
       never below an SRAM or port-register feed buffer.
     - the clock net and clock branch columns of the spare report;
       ``make check-clock-edges``, which follows the clock pins of the spare
       flops and latches; the idle power of ``make check-idle-power``, with
       the spare gates' clock pins
   * - M2
     - The kit had no latch, so a spare flop could not be stitched into a
       chain across a clock branch.
     - A lockup latch of the chains' kind (DLLx1) in each group, allowed by
       name in sign-off's structure check (``[[allow]]`` of
       ``spare_*_latch*`` in ``signoff/trsm_tile.toml``).
     - sign-off's structure check; the latches listed in the spare report
   * - M3
     - A square grid of 20 um cannot meet the 20 um rule. The middle of each
       square lies 20 um (x plus y) from all four corners, which leaves
       nothing for a group that must move off a macro, a halo, a blockage
       or a tap. The kit was 15 cells.
     - A diamond lattice with rows 17 um apart and groups 34 um apart along
       a row, alternate rows offset by 17 um, which brings every point
       within 17 um of a lattice point and leaves 3 um. A kit of 16 cells
       with the latch of M2, and the spare area held to 2% of the
       functional standard-cell area.
     - ``make check-spares`` (distance of every functional register and
       clock gate to a group, spare area)
   * - M4
     - The planned fault tied high the enable of a spare gate whose clock
       is closed in the idle state, so it could not make the clock-edge
       check fail in the idle window.
     - The fault ties high the enable of a spare gate on the free root,
       whose clock runs in the idle state.
     - ``fault-spare-gate`` in ``make faults``
   * - M5
     - A dont_touch sink stops the tree builder, so the spare flops, latches
       and gates may not be kept dont_touch before the tree is built.
     - The logic cells, the tie cells and the tie nets are kept from the
       spare stage on. The flops, the latch and the gate are kept only after
       the tree and hold repair.
     - the spare stage's log and the tree stage's log (``CLOCK 200 spare
       flops, latches and gates kept``); the spare report after routing

Release 1.6, ECO 2 (counts cleared by the STATUS read, metal only)
------------------------------------------------------------------

Release 1.6 clears both counts of STATUS word 1 at each STATUS beat's
snapshot, as a metal-only change through the spare groups of release 1.5.
Its plan was reviewed, and changed as below. The runs named here are in
``runs/eco2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 34 23

   * - #
     - finding
     - fix
     - test or run
   * - N1
     - A minimum-size spare NOR2 driving the counts' clear and its 38 loads
       would be slow and could fail slew, and the clear may be a buffered
       tree whose loads are not all counts'.
     - The existing clear driver keeps its loads. status_request is ORed
       into its input, and every load below it is checked by query; the six
       loads of status_union bits 2, 4, 5 and 6 keep the old clear from a
       spare. The three count loads that take the reset-or-valid-CONFIG net
       itself and the enable cells' own pins on it take the new OR too.
     - the query's list of loads in ``runs/eco2.rst``; sign-off slew,
       capacitance and setup on the ECO layout; the union checks of the ECO
       bench
   * - N2
     - The plan let the clear take priority without excluding a dropped
       packet that ends in the cycle of a request.
     - The exclusion is proved on the patched RTL, a STATUS_REQ beat inside
       a dropped RHS packet among the named covers, and an assertion in
       ctrl_status holds it in every simulation.
     - ``make prove-eco2`` and ``make prove-eco2-fault`` in release 1.6,
       ``make prove-status-clear`` and ``prove-status-fault`` since 1.7; case
       ``status_inside_drop``
   * - N3
     - Rerouting a changed net whole would change M6 and M7, and a new
       branch on M4 or M5 with nothing above it risks an antenna.
     - Every other net is held during the ECO's route, blockages close M6
       and M7 round the change, and the new nets keep to M2 to M5. A net
       that gains a branch keeps its start wires.
     - sign-off frozen layers and antennas; ``nets_changed.txt`` of the ECO
       with the layers of every net; the branch point of status_request is
       an open item (``runs/eco2.rst``)
   * - N4
     - Three ORs of NOR2 and inverters cannot all come from one group.
     - One NOR2 and three inverting cells (two inverters and a NAND2 with
       one input held high) from the group nearest to the counts, and one
       inverter from the group nearest to the union's loads, each within
       20 um of the logic it joins.
     - the spare report with the spares in use
   * - N5
     - Existing cases change under ECO 2.
     - ``eco/eco2/cases`` carries the expected beats of the seven cases
       whose word 1 changes, regenerated by the patched model and listed in
       ``eco/eco2/cases/README.rst``; the locked cases stay as they are.
     - ``make test-eco2`` in release 1.6; since release 1.7 the cases are
       in ``tests/cases`` and the lock, and run in ``make test``

Release 1.7, a 1.25 GHz speed grade with ECO 2 in the source
-------------------------------------------------------------

Release 1.7 folds ECO 2 into the source and closes one layout at 800 ps.
Its plan was reviewed once, and changed as below; O2 was not taken. The
runs named here are in ``runs/release_1_7.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 34 23

   * - #
     - finding
     - fix
     - test or run
   * - O1
     - The plan named only the lane stages and the bank read as slow paths.
       A gate enable launches at a leaf and is captured at a gate near the
       root, so it has the period less the insertion below the gate, which
       placement with an ideal clock does not see; at 833 ps the error
       count's gate enable read +43.4 ps by sign-off and 15.6 ps by the
       flow's timer.
     - The gate enables (group, lane, SRAM, count and the other inferred
       gates) are a closure class of their own, with a floor of 15 ps of
       setup at SS. Before the tree is built each group, lane and SRAM
       gate goes where the tree leaves it, and its enable register, the
       cell between and the OR at the register's input go beside it. The
       class is read from sign-off's tables at every layout; seeds are
       timed by sign-off; the flow's margins follow the timer comparison.
     - ``make check-gate-timing`` on every layout (``fault-gate-floor`` in
       ``make faults``); ``make check-timer-compare`` on the first routed
       layout at 800 ps and on the release layout; ``make seed`` for
       seeds 2 and 3
   * - O2
     - 16 chains of 606 or 607 leave no room under release 1.4's 610 for a
       register row added by an RTL fix.
     - Not taken. The 610 ceiling was release 1.4's own target for an ECO
       that could not restitch the chains. Release 1.7 rebuilds the base,
       and the scan stage stitches 16 chains balanced within one flop at
       whatever length the flop count gives. No RTL fix was needed: the
       repair closed every path class.
     - the scan stage's chain lengths; ``make check-scan-shift`` on the
       routed netlist
   * - O3
     - SLVT at most 10% was not derived from the idle budget; 10% SLVT
       could add far more leakage than the idle target allows, and leakage
       was measured only after routing.
     - Leakage at SS is reported after placement repair and after routed
       repair, against the same cells at RVT, with a bar of 0.25 mW added
       and 10% SLVT. The repair keeps SLVT out (only synthesis places it),
       so neither bar binds.
     - ``make check-vt`` on the placed and the routed layout (leakage
       lines in ``runs/release_1_7.rst``); ``make check-idle-power``
   * - O4
     - The locked cases were release 1.5's, so the folded RTL would fail
       the lock's bench.
     - The lock holds release 1.6's patched cases, with the pending row
       ``trsm_tile:*`` in ``tb/pending`` until release 1.7 signs off.
     - sign-off ``lock`` and ``bench`` on the folded RTL (``make
       test-bench``)

Release 1.8, full-load power recovery at 800 ps as a drop-in
-------------------------------------------------------------

Release 1.8 takes power out of the standard cells' full load with the same
outline, pins and LEF as release 1.7. Its plan was reviewed once, and
changed as below. The runs named here are in ``runs/release_1_8.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 34 23

   * - #
     - finding
     - fix
     - test or run
   * - P1
     - Resized and regrouped leaf buffers move the registers' mean clock
       arrival, by about 10 ps at FF and 20 ps at SS for one level fewer.
       The port budgets count from that mean and the chip's tree was
       balanced to release 1.7's, so a tile swapped in without a rebalance
       would launch out_data early into the abutting router at FF, and the
       read-back top, built on the new views, cannot see it.
     - The mean arrival and the hand-off Liberty's arcs at every stream and
       tc_* pin, and the clock tree paths of clk, stay within 5 ps of
       release 1.7's at FF and 10 ps at SS. Tree settings that moved the
       mean by 17 to 43 ps at SS were not taken.
     - ``make handoff-drop-in`` after ``make handoff``, against
       ``runs/release_1_7/drop_in.csv`` (``fault-drop-in`` by hand): on
       release_1_8 the mean passes (+0.8 ps at FF, -0.1 ps at SS), clk's
       latest insertion path misses by 0.5 and 0.1 ps and the pin arcs
       miss (``runs/release_1_8.rst``, section "Drop-in"); sign-off's
       port-register window; ``make handoff-readback``
   * - P2
     - The idle bar of 0.86 mW left 3 uW over release 1.7's 0.857 mW,
       while the plan allowed 0.25 mW of added leakage, all of which shows
       in idle.
     - The idle bar is absolute: standard cells at most 1.00 mW and 15% of
       full load, the block at most 2.5 mW. Added leakage at SS is held to
       0.14 mW.
     - ``make check-idle-power`` on every routed layout
       (``fault-idle-power`` in ``make faults``); ``make check-vt`` after
       placement and routed repair
   * - P3
     - Gates placed with the fewest buffers below them would move a gate
       on the free root, or a lane or group gate, away from the root, and
       the wire and buffers above it would then toggle in every idle cycle.
     - No gate placement changes: the lane, group and SRAM gates and the
       free-root gates are placed as in release 1.7, and only the tree's
       buffers change.
     - the free root's idle power in the idle-power report, before and
       after
   * - P4
     - The repair margin was to come from release 1.7's timer comparison,
       made on a tree that this release replaces; downsizing brings paths
       never sampled down to the margin.
     - Setup repair and the threshold recovery stop at +15 ps on the flow's
       own timer, with no credit for the gap, until the timers are compared
       by class on release 1.8's first routed layout.
     - ``make check-timer-compare`` on closure_1_8; sign-off timing of the
       release layout and of seeds 2 and 3 (``make seed``)
   * - P5
     - A short code for the special word would take the addend from the
       datapath, which after stage 3 holds it only aligned: with a = +0,
       b = 2^100 and c = 2^-80 the addend is in the sticky bit.
     - The special word is held whole behind an enable of its own; no short
       code is used.
     - the lane bench's held rows case (+0 x 2^100 + 2^-80 among it, a pass
       slot, a reset in mid-stream); ``make prove-lane`` against release
       1.2 in two steps; ``make prove-lane-held-fault``

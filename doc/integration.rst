Integration notes
=================

trsm_tile is one flat ASAP7 hard macro with a die of 161.838 x 161.73 um.
The chip places 128 copies, each abutting the fabric router on its north
edge. These notes give what the chip needs beyond the interface document
(``doc/interface.rst``). Figures name the run they come from.

Release 1.8 has release 1.7's function, outline, pins and LEF (``make
handoff-lef-compare`` against ``runs/release_1_7/trsm_tile.lef``), with less
power at full load (``runs/release_1_8.rst``). ``make handoff-drop-in``
compares its views with release 1.7's. The mean clock arrival at the
registers moves by +0.8 ps at FF and -0.1 ps at SS, and the latest
insertion path of clk by +5.5 and +10.1 ps, so the chip's tree needs no
rebalance. The arcs at the stream pins move by more: in_data's setup
constraint rises by 10 ps at the median at FF and its hold constraint falls
by 11 ps, and out_data leaves 5.1 ps earlier at the median and up to
19.6 ps earlier at FF (closure_1_8). The chip must time its ports again with
release 1.8's views before it takes the tile; the hold margin at the
abutting router is where an early out_data bit shows.

Release 1.5 carries ECO 1 of release 1.4 in the source and places spare
cells in the base layout (section "Spare cells"). The layout is built
again from the source, and STATUS word 1 carries the two tile counts as in
release 1.4 (``doc/interface.rst``, section STATUS). Nothing else changes at
the ports. ``make handoff`` compares the outline, the pins and their shapes
of the new LEF with release 1.4's (``runs/release_1_4/trsm_tile.lef``). The
figures of release 1.5 are in ``runs/release_1_5.rst``. The figures below
are those of release 1.4 (release_1_4, ``runs/release_1_4.rst``) and
earlier runs, each marked. The layout of release 1.3 is that of
closure_1_3, rebuilt by release_1_3 (``runs/release_1_3.rst``), and
handoff_2 is the read-back of release 1.0's hand-off views in
``runs/handoff_readback.rst``, on the layout of run eco_13
(``runs/hold_schedule.rst``).

Views
-----

``make handoff`` builds every view from the routed, final database into
``build/flow/handoff/``. None of them is committed, and the tools that write
them are named in ``tools/README.rst``.

===============================  ==================================================================
file                             contents
===============================  ==================================================================
``trsm_tile.gds``                the layout with the library's cells, the SRAMs as empty cells
``trsm_tile.lef``                abstract: pins, and obstructions closed over the block
``trsm_tile_SS.lib``, ``_FF``    timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), functional mode
``trsm_tile.v``                  the final netlist, scan chains and spare cells included, fill and taps left out
``trsm_tile_SS.spef``, ``_FF``   the final extraction, one file under two names
``trsm_tile_func_SS.sdc`` ...    standalone constraints for each mode (func, shift) and corner
``stage_report.rpt``             the lane stage check on the routed design
``idle_power_report.rpt``        idle and full-load power on the routed design
``trsm_tile_spares.rpt``         every spare cell with its group, clock and place (section "Spare cells")
``manifest.txt``                 commit, sign-off run, and the size and sha256 of every file
===============================  ==================================================================

Each model is written in a session with its corner alone loaded, so the fast
model carries the fast clock-to-output delays. Its area is the die. ASAP7 has
one set of extraction rules, so the SS and FF SPEF are the same file. The
hand-off stops when a view is missing, when a standalone SDC gives any port
another slack than the project's constraints, and when a check report is
missing or older than the database.

Pins
----

======================================  =====  =====  ===================================
pins                                    edge   layer  place
======================================  =====  =====  ===================================
in_valid, in_ready, in_data[159:0]      north  M5     x 1.30 to 78.67 um, 0.48 um pitch
out_valid, out_ready, out_data[159:0]   north  M5     x 83.14 to 160.51 um, 0.48 um pitch
tc_done, tc_error, clk, rst_n           west   M4     y 105.50 to 105.79 um
scan_en, scan_in[15:0], scan_out[15:0]  east   M4     y 3.50 to 158.21 um
VDD, VSS                                top    M9     20 straps each, see Power
======================================  =====  =====  ===================================

A signal pin is 24 nm wide and 84 nm deep at the edge, and a chip wire
reaches it along the pin's layer from outside. The abstract follows the
block's metal in a 1 um band along each edge and is closed inside it on M1 to
M9, so no chip wire passes over the block. The layout tool's router reached
every pin of a test top with no fault (handoff_2). Every stream input goes
straight into a register and every output comes straight from one. scan_en
must be held low in functional use.

Clock and port budgets
----------------------

clk is the only clock, 5 ns in scan shift and, in functional use, 800 ps
(1.25 GHz, the tile clock of the 10.0 Gb/s HBM3E parts, the pin rate divided
by eight) since release 1.7. The same views serve the 9.6 Gb/s parts at
833 ps (1.2 GHz): every single-cycle setup path gains 33 ps there, and hold
does not depend on the period. The hand-off SDC of the functional mode is
written at 800 ps; a chip at 833 ps may set its own clock. The block assumes
300 ps outside on each stream path and 290 ps on tc_done and tc_error,
budgets of the neighbours that do not follow the period, which leaves the
block 475 ps on a stream path and 485 ps on tc_* at 800 ps, less
uncertainty's 25 ps already taken (specification, section "Timing
budgets"). These budgets count from the mean clock arrival at the block's
registers:

==============================================  ============  ============
figure (release_1_4 hand-off), ps               SS            FF
==============================================  ============  ============
mean clock arrival, clk driven by a BUFx4       322.5         176.8
register nearest the mean, early and late       292.3, 352.8  162.4, 191.3
==============================================  ============  ============

The model's clock tree path at 0 slew spanned 219.1 to 370.4 ps at SS and
120.7 to 200.6 ps at FF in release 1.3 (release_1_3 hand-off); it was not
read again for release 1.4. Release 1.3 had a mean of 322.3 ps at SS and
176.7 ps at FF. Release 1.2 had 316.8 ps at SS and 171.9 ps at FF, release 1.1 the same
at SS and 172.3 ps at FF. Release 1.0
(handoff_2) had 297.0 ps at SS and 162.6 ps at FF; the mean came 19.8 ps
later at SS in release 1.1, with most registers behind a group gate. The
registers that capture in_data, in_valid and out_ready behind the skid
buffer's gates were clocked 7.6 to 18.5 ps ahead of the mean at FF and 17.5
to 34.7 ps at SS in release 1.4 (sign-off of the ECO layout, ``make
check-port-timing``; 13.3 to 18.4 and 25.0 to 34.7 ps in closure_1_3, 9.0
to 17.2 and 11.8 to 33.0 ps in closure_1_2). The least leads of release 1.4
belonged to ECO 1's count registers, whose gates sat on the same clock net
as some of these registers. In release 1.5 the count registers' gates take
the port registers' feeds like the skid buffer's gates, and the feeds are
checked again on the tree as built (specification, section "Clocks and
power"). The input hold of the budget holds with about one delay cell a
bit: in release 1.5 each in_data bit's port buffer is that delay cell
(HB3xp67), so the in_data pins of the model take 0.66 to 4.96 fF at SS
(release_1_5b), where a buffer took 0.44 to 1.22 fF.

The outputs hold 20 ps longer than the budget of 0 asks: the project's
minimum output delays are -20 ps from the reference register, for the
hold time of the chip's register at the pin and the clock credit that the
budget's reference register gives inside the block and a chip register
does not get (specification, section "Clocks and power"). The standalone
SDC carries the 20 ps in its minimum output delays.

The standalone SDC states the budgets as plain delays against the edge at the
clk pin. An input delay is the budget plus the late arrival, and an output
delay the budget less the early one, so the stream inputs of the functional
SS file have ``-max 652.8`` and the stream outputs ``-max 7.7``
(release_1_4; 652.4 and 7.8 in release_1_3, 644.9 and 11.2 in
release_1_2). The numbers
are computed from the routed database by ``flow/handoff_sdc.tcl``, never
typed. The files keep the project's BUFx4 driving cell and 4 fF load, and
propagate the clock. They give each port the slack of the project's
constraints within 0.5 ps. Under the project's constraints the layout tool's
timer credits the clock path that an output's register shares with the
register nearest the mean, up to 56 ps at SS, and OpenSTA takes that
register's late arrival for an output's capture, 56 ps more at SS
(handoff_2). Neither applies to a register outside the block, so the
standalone files are the reading to use.

The model's arcs count from the clk pin. It is written without driving cells,
so the chip's own slew at clk selects them. Its clock tree path spans the
earliest and the latest clock pin of the block, and the earliest is an SRAM
clock pin, since the SRAMs are clocked ahead of the registers. For the
budgets to hold as signed off, the chip's tree must clock the router's
registers at the mean arrival of the table after the edge at the block's clk
pin, which is what the standalone SDC assumes. Balancing them to the model's
minimum clock tree path instead cost output setup and input hold 81 ps at
SS and 43 ps at FF in release 1.0's test top (handoff_2). In release 1.3 the
minimum lies 103.3 ps at SS and 56.0 ps at FF before the mean (105.7 and
56.9 ps in release 1.2, 98.8 and 54.1 ps in release 1.1, 109.4 and 56.8 ps
in release 1.0). That variant of the test top was not run again.

In the test top of ``make handoff-readback`` (one DFFHQNx1 on every stream
pin, no wire, its flops clocked at the reference register's arrivals of the
standalone SDC) every stream port holds at FF: in_data 61.0 ps, in_valid
109.8, out_ready 54.7, in_ready 43.6, out_valid 13.3 and out_data 5.3 ps
(release_1_5b, ``runs/release_1_5.rst``). out_data is the thinnest, as in
release 1.4 (2.4 ps), release 1.3 (1.7 ps), release 1.2 (4.3 ps) and
release 1.0 (6.3 ps, handoff_2); release 1.5's first layout kept -2.8 ps
there before the outputs' 20 ps allowance. Those reference arrivals count
the BUFx4 driving cell on clk, which the model's arcs leave out, so the
test top clocks its flops about 5 ps later than the model's frame, which is
cautious for hold. In release 1.4 the block's own setup slack from
out_ready at SS fell from 68.9 to 53.0 ps, since the count logic reads
out_ready behind the port's buffer.

The model must be timed with propagated clocks. With an ideal clock OpenSTA
moves every arc by the model's clock tree path, which read each port 67 to
138 ps optimistic at SS (handoff_2). The chip's cell delay derate must apply to
the block's instance as to any cell, because the model's clock-to-output arcs
are written without one, and no derate of checks, because its setup and hold
arcs already hold the block's own (10% on SRAM paths). Scan shift is timed on
the netlist and SPEF with the shift SDC, since the model is functional only.

Reset
-----

rst_n is asynchronous and active low, and enters a two-stage synchroniser.
It must be held low for at least 16 clock cycles. A shorter pulse may leave
state behind and is not supported. From the third rising edge after rst_n
falls until reset ends, in_ready, out_valid, tc_done and tc_error are low,
and in_ready is high by the sixth rising edge after rst_n rises. A reset
leaves the block unconfigured with no factor. The SRAM contents are kept but
not used again until they are loaded. rst_n is bounded to one period from its
pin to the first synchroniser stage and has no hold check, so its edges need
no relation to clk.

Scan
----

Full scan uses 16 chains of 606 or 607 flops, stitched by clock branch
(specification, section "Clocks and power"). With scan_en high and the
clock at 5 ns, chain n shifts from scan_in[n] to scan_out[n]. scan_en must
settle 867 ps before the clock edge that is to see it, counted from the
registers' mean clock arrival at SS, and it may change at an edge itself
(90.8 ps of hold to spare at FF). At the shift period with 1,500 ps outside
that leaves 2,633 ps. The figures are sign-off's mode scan_enable on the
routed layout of closure_1_9 (specification, section "Timing budgets"). The
standalone SDCs and the Liberty models carry no arc of scan_en, because
they are written for func and shift, which hold it by case analysis. Every
register clock gate's test enable is scan_en, so shift clocks every
functional flop. The SRAMs are not scanned and take no clock edge in shift,
since each SRAM gate's enable is ANDed with inverted scan_en and its test
enable is tied low. The spare flops and latches stand on no chain and take
no edge in shift (section "Spare cells").

The SRAM contents survive a shift only when the last pattern shifted in is
the block's reset state. At the first functional edge after scan_en falls
each SRAM gate follows the chip enable that its scan flop then holds, and a
random last pattern enables a macro and may write a row of it. A test
program that must keep a resident factor therefore ends every shift with
the reset state. ``make check-sram-retention`` shows both on the netlist.
Release 1.0 clocked the SRAMs in shift, and its contents did not survive a
shift, although the release 1.0 notes said so.

ASAP7's scan flops (SDFH) have only an inverting output, and each flop's QN
feeds the next flop's SI, so a bit is inverted at every stage. scan_out[n]
gives scan_in[n] inverted after a chain of odd length and upright after one
of even length. In release 1.5 two chains hold 607 flops and invert the
bit, and the other fourteen hold 606 and keep it upright. The stitch's log
gives the length of every chain (``SCAN chain lengths``), and the scan
shift simulation of ``make checks`` confirms the inversions. The order of
the chains is the SI wiring of the final netlist. Release 1.4 had chains of
the same lengths, made by ECO 1, which put two new flops at the scan-in end
of every chain behind 16 further lockup latches (``runs/eco1.rst``). In
release 1.5 the count registers are stitched like every other register, and
those 16 latches are gone.

Ten links pass from one clock branch to another, each through a lockup
latch (``scan_lockup_0`` to ``scan_lockup_9``, DLLx1, transparent while its
clock is low and clocked from the launching flop's leaf). The stitch's log
names each latch with its chain and its launching and capturing branches.
A tester needs nothing for them: a latch takes no shift cycle, so each
chain's length is its flop count, and the latch only holds a bit for half a
period. The scan outputs are driven straight by the last flop of each
chain, with no latch. Shift is timed by sign-off's shift mode at every
corner, where the worst hold was +11.5 ps at FF (closure_1_3). The
netlist's equivalence to the RTL is proved with scan_en low, where the
latches feed only unselected scan inputs, so the proof treats them as
wires; their timing rests on the shift-mode timing alone.

Power
-----

VDD and VSS are pins on 20 M9 straps each, 1.6 um wide, running north to
south from y 1.04 um to 160.69 um. Each net has five straps over each macro
pair, 7.82 um apart. Below M8 there are only the cells' rails and the via
stacks up from them. The chip's grid lands on the straps from the layer
above through V9, anywhere along their length. The abstract closes M9 around
them, so a chip strap cannot run on M9 into the block.

Static IR drop is held to 3% per rail inside the block, with the supply
straps as sources: 1.78% on VDD and 2.12% on VSS (closure_1_3; 1.59% and
2.06% in closure_1_2, 1.29% and 1.38% in closure_1_1). That is the
block's own limit. The chip sets its own share of drop up to the straps.

In the idle state (factor resident, nothing queued or in flight) every
group, lane and SRAM gate is closed. Only the always-on registers (reset,
input skid buffer and decode, configuration and flags, the sequencer's
state, the gate enables), the tree above the gates and the clock pins of
the spare gates on the free root stay clocked, and the SRAM clock pins see
no edge. At SS on the routed layout of closure_1_3:

==========================================  ===========  ==========
figure, mW                                  full load    idle
==========================================  ===========  ==========
standard cells                              18.666       0.697
SRAM macros, estimate                       3.643        1.031
block, estimate                             22.309       1.729
==========================================  ===========  ==========

The idle SRAM figure is the macros' leakage in their typical views (8 x
0.129 mW). Release 1.0 took 47.305 mW at full load and 29.182 mW in the
idle state on the same activity, its SRAM clock pins running at the full
rate. On the workload sign-off gives the block 43.0 mW (closure_1_3,
43.3 mW in closure_1_2, 43.1 mW in closure_1_1 and 68.4 mW in release_1_0).
The feed buffers of the port registers' gates stay clocked in the idle
state, and the idle clock tree takes 0.472 mW (0.511 mW in release 1.2,
0.433 mW in release 1.1). The figures of release 1.5, in which the spare
gates' clock pins count among the clock gates, are in
``idle_power_report.rpt`` of the hand-off and in ``runs/release_1_5.rst``.

A packet that arrives in the idle state and needs a stopped part of the
block waits two cycles at the head of the input skid buffer
(``doc/interface.rst``). A chip that counts on the idle figure must leave
the block idle, with no beat offered, since any queued or offered packet
opens the gates that it needs.

Spare cells
-----------

The layout holds groups of spare cells for a later metal-only change
(specification, section "Spare cells"). Each group of 16 cells holds two
scan flops, a lockup latch, a clock gate, logic cells and a tie-high and a
tie-low cell. Every data input is on one of the group's tie nets, the gate
clocks the group's flops and latch, and every other output is open. The
cells are part of the block like any other. The GDS holds them, the LEF abstract
covers them with the rest of the block's metal, and the hand-off netlist
holds them as instances whose outputs are left open. They take no port and
change no pin.

Each spare gate hangs on the clock tree (specification, section "Clocks
and power"). A gate on the free root loads it a little in the idle state,
since its clock pin sees every edge, while its output stays low because its
enables are tied low. The spare flops and latches never see a clock edge.
The flow's timer reads the tied-low enables as a constant, so the spare
gates' outputs carry no clock, and the tree stage reports every spare flop
and latch clock pin without a clock (``CLOCK spare flop and latch clock
pins: 150 of 150 without a clock in the timer``). They have no timed path.

The final stage writes ``trsm_tile_spares.rpt``, and ``make handoff``
copies it beside the other views. It has one line for each spare cell:

================  =========================================================
column            contents
================  =========================================================
instance          ``spare_<c>_<r>_<kind><n>``, column c and row r of the
                  group's lattice point
cell              the cell's master
group             ``spare_<c>_<r>``
clock net         the group clock ``spare_<c>_<r>_clock`` for a flop or the
                  latch, the tree net that feeds it for the gate, ``-`` for
                  the logic and tie cells
clock branch      the gate at the head of that clock: the group's own gate
                  for a flop or the latch, and for the gate the lane or group
                  gate above it, or ``clk`` on the free root
x (um), y (um)    lower left corner of the cell
status            placement status
================  =========================================================

A metal-only change finds a group by its name and place, and a gate that
suits the new logic by its clock branch. To use a spare flop it connects
the group gate's ENA to the new enable, or leaves the gate as it is and
moves the flop's CLK to the clock net that the change needs. A logic cell
is used by lifting its inputs off the group's tie nets. A flop that must be
scanned is stitched into a chain by its scan pins. Where that link passes
from one clock branch to another, it goes through the group's latch, as
the chains' own crossings go through their lockup latches. The chain then
grows by one flop, and the chip's test program must follow its new length
and inversion.

Release 1.7
-----------

Release 1.7 is a new base at 800 ps, built from a source that holds ECO 2;
every mask may change against release 1.6, while outline, pins, macro
places, power grid, chain order by clock branch and the spare lattice stay.
Its hand-off views are written from its own layout: the functional SDC at
800 ps, Liberty at SS and FF each written in a session of its own. The LEF
is compared with release 1.6's (``runs/release_1_6/trsm_tile.lef``) in
outline and pins. The spare report lists 50 whole groups and no spare in
use. Figures of its release run are in ``runs/release_1_7.rst``.

ECO 2 (release 1.6)
-------------------

Release 1.6 changes metal only. Against release 1.5 the masks of M1 to M5
and V1 to V4 change in the area of ctrl_status, between about (62, 96) and
(101, 141) um; the base layers (wells, implants, diffusion, poly and the
cells' own shapes), M6 to M9 and V5 to V8 are unchanged, which sign-off's
frozen check confirms against release 1.5's routed DEF. Five spare cells are
in use: spare_5_7_nor0, spare_5_7_inv0, spare_5_7_inv1 and spare_5_7_nand0
(the OR of the reset-or-valid-CONFIG net and status_request), and
spare_4_6_inv1 (the old clear of four status_union bits). The hand-off's
spare report marks them with their new nets. Every other group is whole,
and spare_5_7 and spare_4_6 keep their flops, latch, gate and the rest of
their logic cells for a later change. The LEF equals release 1.5's in
outline, pins and obstructions.

Estimates
---------

The SRAM timing and power views are typical only. The figures that rest on
them are estimates:

- the setup and hold of every path into or out of a macro, which get a 10%
  derate for it;
- the SRAM power, counted as 3 mW for each 256x128 macro and 1 mW for each
  256x32 macro, and every full-load or energy figure that holds it.

No port path passes through a macro, so the port budgets and the standalone
SDC do not rest on them.

Known weaknesses
----------------

- Hold is thin: 13.3 ps at FF, with 44.0 ps of setup at SS at 800 ps
  (closure_1_7; 12.1 and 43.2 ps at 833 ps in closure_1_5b).
- A further placement seed (seed2_c) put 16 port registers outside the
  40 ps window at SS (46.1 ps): the tree stage sets the port feeds on a
  placement estimate. The release layout holds them within 23.2 ps.
- With the router's registers abutting and no wire, out_data keeps only
  5.3 ps of hold at FF in the test top (release_1_5b; 2.4 ps in
  release_1_4, 1.7 ps in release_1_3 and 4.3 ps in release_1_2).
- The SRAM gates' feed buffers stay clocked in the idle state (0.091 mW,
  closure_1_1), and so do the clock pins of the spare gates on the free
  root.
- The SRAM contents survive a scan shift only when its last pattern is the
  reset state.
- The stage balance is met over the four lanes together at 45.7 ps
  (closure_1_3) and at 27.1, 69.2 and 77.4 ps on three further placement
  seeds (``runs/lane_rebalance.rst``). Taken lane by lane, lane 0 spreads its
  stages over 149.1 ps and lane 1 over 67.1 ps, which is not judged. None of
  this shows at the block's ports.
- Only the layout tool's router has reached the pins of the abstract. The
  chip grid landing on the M9 straps has not been drawn or checked.

Spare cells (release 1.5)
=========================

Release 1.5 places groups of spare cells over the core for a later
metal-only change (specification, section "Spare cells"). This record gives
the runs of the spare stage and of the clock-tree changes that it needed,
failed ones too. Every run starts from the folded RTL of commit 2e6a07a
(35,319 cells after synthesis, 9,698 flops) and runs the whole flow, since
the spare stage changes nothing ahead of detailed placement. The runs
spares_a to spares_d ran with the flow of commit 2f388f0 as it grew, in the
working tree; spares_e, spares_f, spares_h and spares_none on copies of the
working tree under ``/var/cache``. Slack is in ps, setup at SS and hold at
FF, from sign-off's ``--only slack,clocks`` where it ran and from the flow's
own timing on the extracted wires (fl) where it did not. Hold buffers are
``make check-hold-buffers`` on the routed netlist: total (scan inputs,
in_data, other).

The stage
---------

``flow/spares.tcl`` reads the stitched global placement (5_scan_stitch)
and writes 5_1_spares. It chose the lattice origin 6 um right of and 3 um
above the core's corner, which gave 50 groups with the farthest sample of
the standard-cell area 20.6 um from a group. 15 lattice points fell on macros,
halos or taps and moved more than 2.5 um to the nearest free place, the
farthest by 16.4 um (``spare_9_1``, beside RHS slot 1). The others lie
within 2.3 um of their point, the rounding to rows and sites. Every run
below has the same groups:

.. code-block:: text

   SPARE kit of 16 cells, 2.274 um2, 4.482 um wide on two rows
   SPARE lattice origin 6.000 3.000 um from the core's corner: 50 groups, farthest sample 20.60 um
   SPARE 50 groups, 800 cells, 113.72 um2, 1.75% of the functional cells' 6512.4 um2

Six gates took the free root, round the idle-state logic of stream_in,
ctrl_status and the sequencer (``spare_3_5``, ``spare_3_7``, ``spare_4_4``,
``spare_4_6``, ``spare_4_8``, ``spare_5_5``), and 44 the net below a lane
or group gate. Two earlier rules, tried at the spare stage alone, gave too
few groups the free root: the clock of most of the 16 nearest registers
gave none, and a free-root share of 25% of the registers within 17 um gave
``spare_4_6`` alone, although 16% to 24% of the registers round five more
groups run in the idle state. The rule of release 1.5 takes the free root
where that share is at least 15%, over two and a half times the design's
5.8%.

The flow's timer reads the gates' tied-low enables as a constant, so all
150 spare flop and latch clock pins carry no clock there (tree stage log:
``CLOCK spare flop and latch clock pins: 150 of 150 without a clock in the
timer``). They have no timed path. Sign-off's constrained, clocks and slack
checks pass with them in every run below that reached sign-off.

Runs
----

spares_a built the tree with the spare gates on their feeds, as sinks.
The groups stand where no register is, in the macro channels and the empty
corners, and the tree stretched to reach them:

.. code-block:: text

   spares_a  Clock net "clk" has 9858 sinks.  Latency 362.3 - 393.9 ps, skew 31.6 ps, wire 17464 um
   spares_b  Clock net "clk" has 9708 sinks.  Latency 358.5 - 379.6 ps, skew 21.1 ps, wire 16489 um

The tree stage then inserted 391 hold buffers against 291, and the port
registers lagged the mean by up to 33.4 ps at SS. The run was stopped
there. From spares_b on, the tree stage takes the gates off before the tree
is built and hangs each on the net that feeds the nearest clock gate or
register of its branch afterwards.

spares_b signed off its slack (+43.6 ps, hold +11.0 ps) but failed
sign-off's clocks check by 0.6 ps, ``port_skew/func/SS/clk: 0.042273 ns (at
most 0.04165), u_ctrl_status.slot_flags[0][1]$_DFFE_PP_/CLK at 0.3644, mean
0.3221; 2 of 529 port registers over``. The two registers end scan chains,
so they drive scan_out. Its hold buffers were 611 (91, 353, 165), over the
targets of 500 and 200 on in_data: the input port registers led the mean
by only 1.3 to 13.4 ps at FF in sign-off (7.6 to 18.5 in release 1.4). All
five port feeds had taken a third-level net of the free root, whose arrival
the placement estimate put close to the 30 ps lead, but the feeds' own
wires were about 7 ps longer at FF. The net one level up leads by about
20 ps more at FF and 50 ps more at SS, which overshoots the window.

spares_c moved each port feed one net up, with the strongest clock buffer
that kept its registers within 35 ps at FF and 15 ps at SS in the estimate
(BUFx4 or BUFx8). in_data fell to 240 buffers, but the other cause rose to
307, 227 of them between the RHS slots' port_data registers and the SRAM
inputs. The SRAM feeds hang on the same free-root net, which the port feeds
now loaded, and the SRAM clock pins led the mean by only 11 to 47 ps at FF
against an aim of 60 ps (the macros want 50 ps of hold). spares_d therefore
also moves an SRAM feed that leads by less than 50 ps one net up, beside
that net's driver: the SRAMs then led by 47 to 74 ps, and the hold buffers
fell to 316 (92, 154, 70). Its setup fell to +25.3 ps, on lane 0's
stage 4 to 5 carry chain and on the reciprocal unit.

spares_e and spares_f are spares_b and spares_d with the HB1xp67 to
HB4xp67 delay cells allowed to hold repair. spares_e kept the clocks
failure and left 51 delay cells that drive nothing in its netlist (the
final stage now fails on such a cell). spares_f met the hold targets with
306 buffers (83, 166 on in_data, 56) and every port register in the window,
at +33.6 ps of setup. spares_g checks the SRAM and port feeds in joint
rounds on the tree as built, with a port feed allowed down again only to
keep its registers in the window, and the ECO stage repairs setup on the
routed wires to 40 ps. That lifted setup to +40.6 ps, on the same lane 0
path, a ripple of 12 full adders into ``stage5_total[27]`` that the repair
cannot shorten further. spares_h repaired to 50 ps instead and came out the
same (+40.6 ps against +40.6), with 1,038 nets rerouted against 939, so the
margin stays at 40 ps.

spares_g signed off (SIGNOFF PASS, 29 checks), but the project's lane check
failed it: stage 8 was 86.8 ps below the worst stage against the
specification's 83.3 ps and the release's 50 ps. In every lane stage 8 came
out at 626 to 635 ps, against 690.9 ps in release 1.3 (``runs/release_1_3.rst``).
The lanes' RTL is release 1.3's, but the folded RTL is synthesised anew,
and synthesis left stage 8 faster (the netlist holds 255 SLVT and 2,271
LVT cells, against 373 and 2,490 in release 1.3). spares_i adds a threshold
recovery to the ECO stage: every LVT or SLVT cell whose paths keep more than
90 ps of setup goes back to its RVT twin, and a twin whose paths then keep
less than 60 ps goes back again. 1,842 cells stayed RVT. Stage 8 rose to
679.9 ps and the spread fell to 42.3 ps, with setup unchanged (+40.5 ps)
and the leakage of those cells lower. Its whole sign-off and every own
check passed, but its west pins had moved (below).

spares_none is spares_g with no groups (``FLOW_SPARES=0``), for comparison.

============  ==================================  ==============  ==========  ================  ========================
run           change                              setup / hold    clocks      hold buffers      note
============  ==================================  ==============  ==========  ================  ========================
spares_a      spare gates built into the tree     n/a             n/a         n/a               stopped after the tree
spares_b      gates hung after the tree           +43.6 / +11.0   FAIL, 0.6   611 (91/353/165)
spares_c      port feeds up one net               +20.2 fl        n/a         664 (96/240/307)  SRAM leads 11 to 47 ps
spares_d      SRAM feeds up one net               +25.3 / +11.4   PASS        316 (92/154/70)
spares_e      b with delay cells in hold repair   +35.0 / +10.7   FAIL, 1.0   531 (81/304/94)   51 unread delay cells
spares_f      d with delay cells                  +33.6 / +11.8   PASS        306 (83/166/56)
spares_g      joint rounds, ECO setup to 40 ps    +40.6 / +11.8   PASS        306 (83/166/56)   lane spread 86.8 ps
spares_h      g with ECO setup to 50 ps           +40.6 / +11.8   PASS        306 (83/166/56)   no gain
spares_i      g with threshold recovery           +40.5 / +11.5   PASS        306 (83/166/56)   spread 42.3 ps, pins moved
spares_none   g without spare groups              +30.9 / +11.8   PASS        396 (89/232/75)   comparison
spares_j      west pins at release 1.0's places   n/a             n/a         n/a               tree stage stopped
spares_k      j, a lagging gate's own feed        +44.3 / +11.4   FAIL, 8.3   413 (86/268/58)
spares_l      k with tolerance 8 ps               +40.3 / +10.4   FAIL, 9.2   354 (88/200/64)
spares_m1     l, late ports on a port feed        +40.3 / +7.2    FAIL, 25.1  n/a
spares_m2     m1 behind one shared buffer         +40.3 / +2.8    PASS        364 (93/205/64)
spares_m      m1, a buffer for each register      +40.3 / +10.2   PASS        380 (95/218/65)   adopted
spares_n      m, a feed may move up twice         +35.9 fl        n/a         380 (95/218/65)   no change
============  ==================================  ==============  ==========  ================  ========================

The west pins
-------------

The first release run (release_1_5a, ``release_1_5.rst``) signed spares_i
off and failed only the hand-off's LEF compare with release 1.4: the pin
placer had put tc_done, tc_error, clk and rst_n 12.9 um higher on the west
edge for the folded netlist (``DIFFERS 4 pins changed, first clk``). The
floorplan now places those four pins at their centres of releases 1.0 to
1.4. The clock root moved with clk, and the tree and the port feeds changed
with it:

- spares_j: the tree stage stopped twice, with a port register 42.8 ps and
  then 60.8 ps behind the mean at SS in the estimate. One gate of the skid
  buffer (``clockgate$_147``) shared a feed with five gates up to 40 um
  away. Such a gate now takes a feed of its own one net up, a feed move drops
  the tree net it leaves unread, and the final stage found two tree buffers
  driving nothing before that rule.
- spares_k: setup +44.3 ps, hold +11.4 ps, but sign-off's clocks check
  failed, ``u_stream_in.skid_valid$_DFF_P_/CLK at 0.3853, mean 0.3354; 6 of
  528 port registers over``. The ungated registers that take in_valid or
  out_ready now sit on free-root leaves 50 ps late at SS, and the ECO found
  no leaf within 40 um 15 ps nearer the mean. in_data took 268 buffers.
- spares_l: the up-move tolerance at 8 ps in place of 5 brought in_data to
  200, at setup +40.3 ps and hold +10.4 ps, with the same clocks failure.
- spares_m1 to spares_m: the ECO stage may also move such a register to a
  feed of the port registers' gates. Straight on the feed they led by
  66.7 ps at SS (hold +7.2 ps); behind one shared clock buffer the clocks
  passed but the scan links out of them kept 2.8 ps of hold, since the
  buffer's wire was estimated far from its route. Behind a buffer of its own
  beside each register, sign-off gave setup +40.3 ps, hold +10.2 ps and
  every port register in the window. in_data took 218 buffers, over the
  target of 200: the feeds that moved up first lost about 10 ps of lead
  when the others joined the same net. Letting a feed move up twice
  (spares_n) changed nothing. The miss could not stand in
  ``signoff/pending``, which takes sign-off's checks only; the release
  record listed it (``release_1_5.rst``), and the runs below mended it.

In_data's port buffers and the outputs' hold
--------------------------------------------

After the release run release_1_5 two own targets were still missed:
in_data took 218 hold buffers against 200, and out_data missed hold by
2.8 ps at FF in the hand-off's test top. Both were traced on that layout:

- Every in_data bit feeds two port registers, the skid register straight
  from its port buffer and the head register through an AO32. The hold
  repair had put its 218 in_data cells, all but one HB1xp67 or BUFx2, in
  front of skid and head registers, one or two a bit; 24 skid registers
  had none. Sign-off's
  timer read skid[77] at +31.1 ps with its HB1xp67 (30.2 ps) and would have
  read about +1 ps without it: the port buffer's 20 ps does not cover the
  8 ps of uncertainty, the register's hold time and the 10 ps margin where
  the register leads the mean by less than about 20 ps at FF. With the
  leads at 8 to 19 ps at FF, most bits needed a cell.
- out_data[6] kept +20.9 ps of hold at FF under the project's SDC, +14.4
  under the hand-off SDC and -2.8 in the test top. The steps: 6.4 ps of
  reconvergence credit that the budget's reference register shares with
  the output register and a register in the chip does not; 4.5 to 5.7 ps
  for the driving cell on clk, which the hand-off SDC's reference arrivals
  hold and the model (written without it) does not; about 4 ps between the
  model's arc and the netlist's path; and the test top's register's own
  hold time of 8.7 ps, which no budget of 0 counts.

Changes, in the runs ports_a to ports_c on a copy of the working tree
under ``/var/cache`` (commit 571a3de with the changes, then 6f99ecd):

- The 160 in_data port buffers become HB3xp67 delay cells (45.8 ps at FF
  against BUFx2's 16.9 ps, at 3 fF).
- The functional SDC's minimum output delays are -20 ps instead of 0 (the
  hold time and the credit above, with margin), so that hold repair pads
  the outputs inside the block.

============  ==================================  ==============  ==========  ================  ========================
run           change                              setup / hold    clocks      hold buffers      note
============  ==================================  ==============  ==========  ================  ========================
ports_a       port buffers swapped at placement   n/a             n/a         n/a               tree stage stopped
ports_b       swapped after the tree              +30.6 / +12.9   n/a         344 (95/178/67)   flow's timing (fl)
ports_c       kept; ECO setup priced higher       +43.2 / +12.1   PASS        330 (96/160/74)   adopted
============  ==================================  ==============  ==========  ================  ========================

- ports_a: swapped in the detailed-placement stage, the cells moved the
  placement, and the tree stage stopped with a port register 40.8 ps behind
  the mean at SS (a port feed of one gate moved down a net).
- ports_b: swapped in the tree stage before its repairs, the placement up
  to the tree is that of release_1_5 and the port feeds too. Its slack is
  the flow's own on the extracted wires. The setup
  repair then sized 71 of the 160 cells up to buffers (BUFx3 to BUFx6f)
  and the hold repair put cells behind them; in_data counted 178 (90 delay
  port buffers and 88 more). The ECO's setup repair stopped at 30.8 ps
  against its margin of 40 ps, reporting that further steps cost more area
  than they gained with room left in the core.
- ports_c: the swapped cells are dont_touch, and the ECO's setup repair
  prices the period higher (``tools/layout_hooks.tcl``,
  repair_setup_routed). in_data kept its 160 delay cells and took no other
  hold cell. Sign-off's slack check read setup +43.2 ps and hold +12.1 ps,
  its clocks and electrical checks passed; the lanes' spread was 35.9 ps,
  the functional area 6,839.5 um2 and the SLVT share 0.21%. In the test top
  out_data held +5.3 ps at FF and out_valid +13.3 ps
  (``make handoff-readback``, READBACK PASS).

The hold-buffer check counts a delay-cell port buffer as a hold buffer of
its port, so in_data counts its 160 port buffers; fault-port-delay puts 60
more cells behind them and fails (220 over 200), which it would not if the
port buffers went uncounted. The figures of the adopted layout are those of
closure_1_5b and release_1_5b (``release_1_5.rst``).

Near the groups
---------------

For each group, the worst slack of the registers within 20 um (x plus y)
of its centre, against the same places in spares_none, from sign-off's
timing tables of spares_g (``--only slack,clocks``), spares_i (the whole
sign-off) and spares_none:

=========================  ==========  ==========  ============
figure                     spares_g    spares_i    spares_none
=========================  ==========  ==========  ============
worst setup near a group   +40.6 ps    +40.5 ps    +30.9 ps
median of the groups'      +72.3 ps    +68.5 ps    +77.0 ps
worst setup
worst hold near a group    +11.8 ps    +11.5 ps    +11.8 ps
median of the groups'      +14.0 ps    +13.7 ps    +13.9 ps
worst hold
=========================  ==========  ==========  ============

The groups cost the paths round them about 5 ps of setup in the median
(spares_g against spares_none), within the spread from one run of the flow
to the next. spares_i is lower again because its threshold recovery spends
setup slack over 90 ps on purpose. The worst paths of every run lie in the
lanes and do not move with the groups.

Not checked
-----------

- The flow's timer gives the spare flops and latches no clock, so no run
  times them. A metal-only change that connects a gate's enable times them
  for the first time.
- Only one placement seed was run with the groups.

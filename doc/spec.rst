Charmeuse-TRSM specification
============================

Charmeuse-TRSM solves T X = B for one tile of the accelerator. T is a resident
lower or upper triangular factor of order N = 8 NB, with NB from 1 to 7, kept
in 8 x 8 blocks. B is an N x 16 right-hand-side tile, and X overwrites it. The
block is one flat hard macro, level and top module ``trsm_tile``, with a single
clock ``clk`` of 800 ps (1.25 GHz), four multiply-add lanes and eight SRAM
macros. The same layout serves parts whose tile clock is 833 ps (1.2 GHz). The ports, beat formats and packets are in the interface document
(``doc/interface.rst``). This document gives the arithmetic, the order of every
operation, the error-correcting code, the flags, reset and clocking, and the
floorplan with its spare cells. The Python model in ``model/`` follows it bit
for bit.

Operation
---------

We solve by blocked substitution. A block row i of X is found from the block
rows already solved, then multiplied by the inverse of its diagonal block:

- T_i = B_i - sum over the off-diagonal blocks j of L_ij X_j
- X_i = Dinv_i T_i

Dinv_i is computed once, when the factor loads, and stored over the diagonal
block. Every term is one FP32 multiply-add with a single rounding.

A sequencer broadcasts one factor word per cycle to four lanes. Lane l owns
columns 4l to 4l+3 and works on one of them at a time. A column pass p (0 to
3) runs columns p, p+4, p+8 and p+12 in lanes 0 to 3, through all off-diagonal
blocks of the block row and then the diagonal block. Inside a block product
the order is k outer and r inner. The broadcast word is L[r][k], the lane's
held operand X[k][c] stays for eight cycles, and each of the eight row
accumulators comes round every eight cycles. The lane loop is therefore eight
cycles long.

Each lane keeps an eight-word T register. T[r] is copied into it as the row
leaves the loop at the end of the off-diagonal blocks, and the diagonal product
takes its held operand T[k] from there. The diagonal product issues only the
terms inside the triangle of Dinv. The other slots of its 64 cycles pass the
accumulator through unchanged, which keeps the row rhythm and keeps a zero of
Dinv away from an infinity of T.

Order of the terms
~~~~~~~~~~~~~~~~~~

The result depends on the order of the terms, so it is fixed here. We write
fma(a, b, c) for one rounded a x b + c, and -L for L with its sign bit
inverted.

Lower factor, block rows i = 0, 1, ..., NB-1. For every column c and every row
r of the block:

1. acc = B[8i+r][c] (the stored word, corrected).
2. For j = 0, 1, ..., i-1 and inside each j for k = 0, 1, ..., 7:
   acc = fma(-L_ij[r][k], X[8j+k][c], acc).
3. T[r] = acc.
4. acc = -0.0. For k = 0, 1, ..., r: acc = fma(Dinv_i[r][k], T[k], acc).
5. X[8i+r][c] = acc.

Upper factor, block rows i = NB-1, NB-2, ..., 0:

1. acc = B[8i+r][c].
2. For j = NB-1, NB-2, ..., i+1 and inside each j for k = 7, 6, ..., 0:
   acc = fma(-U_ij[r][k], X[8j+k][c], acc).
3. T[r] = acc.
4. acc = -0.0. For k = 7, 6, ..., r: acc = fma(Dinv_i[r][k], T[k], acc).
5. X[8i+r][c] = acc.

The upper solve is the lower solve with every index reversed (row r to N-1-r,
block i to NB-1-i, and inside a block r to 7-r), so the hardware runs one
schedule and mirrors its addresses. The initial addend -0.0 leaves the first
product unchanged, including its sign when it is zero. For NB = 1, and for the
first block row of either shape, step 2 is empty and T = B.

Diagonal-block inversion
~~~~~~~~~~~~~~~~~~~~~~~~

When a factor has loaded, each diagonal block D is replaced by its inverse,
column by column. For a lower block, for every column c:

1. X[c][c] = recip(D[c][c]).
2. For r = c+1, ..., 7: t = -0.0. For k = c, c+1, ..., r-1:
   t = fma(-D[r][k], X[k][c], t). Then X[r][c] = fma(recip(D[r][r]), t, -0.0).

For an upper block, for every column c:

1. X[c][c] = recip(D[c][c]).
2. For r = c-1, ..., 0: t = -0.0. For k = c, c-1, ..., r+1:
   t = fma(-D[r][k], X[k][c], t). Then X[r][c] = fma(recip(D[r][r]), t, -0.0).

X replaces D. The words outside the triangle are written as +0.0, so every
word of an inverted block carries fresh checks. The order of columns and rows
in time is free, because the results depend only on the terms above. Only the
words inside the triangle (diagonal included) are read, and only their check
errors count.

Arithmetic
----------

Numbers are IEEE 754 binary32, rounded to nearest with ties to even.

Multiply-add
~~~~~~~~~~~~

fma(a, b, c) is computed as follows, in this order of precedence:

1. A subnormal input is taken as a zero of the same sign.
2. If a x b is zero times infinity, the result is the canonical NaN and the
   invalid flag is raised, whatever c is.
3. If any input is a NaN, the result is the canonical NaN (0x7FC00000). The
   invalid flag is raised when any NaN input is signalling, that is when bit
   22 of its fraction is clear, as the IEEE Standard for Floating-Point
   Arithmetic (IEEE 754-2008), section 7.2, asks. Quiet NaN inputs raise no
   flag.
4. If a x b is infinite: the result is the canonical NaN with invalid when c
   is the infinity of the other sign, else the infinity of the product's sign.
5. If c is infinite, the result is c.
6. If a x b is zero: the result is c when c is not zero. When c is zero the
   result is -0.0 if both the product and c are negative zeros, else +0.0.
7. Otherwise the exact sum s = a x b + c is taken. If s is zero the result is
   +0.0. Else s is rounded once to 24 significant bits with an unbounded
   exponent. A rounded magnitude of 2^128 or more gives the infinity of the
   sign of s and raises overflow. A rounded magnitude below 2^-126 gives the
   zero of the sign of s, with no flag.

A pass slot of the diagonal product, or of any other schedule, leaves the
accumulator bit for bit as it was and raises no flag.

Reciprocal
~~~~~~~~~~

recip(d) is correctly rounded:

1. A subnormal d is taken as a zero of the same sign.
2. A NaN gives the canonical NaN. A signalling NaN also raises invalid.
3. A zero gives the infinity of its sign and raises zero pivot.
4. An infinity gives the zero of its sign and raises zero pivot, because the
   solution would collapse to zero as it does for a flushed reciprocal.
5. Otherwise 1/d is rounded once to 24 significant bits with an unbounded
   exponent. A rounded magnitude below 2^-126 gives the zero of the sign of d
   and raises zero pivot. This happens for every ``|d|`` above 2^126 (about
   8.5e37). The result cannot overflow.

Error-correcting code
---------------------

Every word carries a (39,32) extended Hamming code. We follow the systematic
construction of the reference "Novel Error Correcting Strategy for Low Power
Fault-Tolerant Bus" (section 2, "Fault Tolerant Busses and Hamming Codes: a
Review", and 2.1): a parity-check matrix H = [A : I] whose columns are distinct
and non-zero, so that a syndrome points at one bit. We extend it with an
overall parity bit for double-error detection.

Check bits
~~~~~~~~~~

Data bit i (0 to 31) has the 6-bit column h_i, the (i+1)-th smallest value of
two or more set bits: 3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17, 18, ..., 31,
33, 34, 35, 36, 37, 38. Check bit j (0 to 5) has the column 2^j.

- c_j (j = 0 to 5) is the XOR of the data bits i whose h_i has bit j set.
- c_6 is the XOR of all 32 data bits and c_0 to c_5.
- The 7-bit check field holds c_j in bit j.

Decoding
~~~~~~~~

The syndrome s is the 6-bit XOR of the received c_0 to c_5 with those
recomputed from the received data. The parity e is the XOR of all 39 received
bits.

=======  ============  ============================================  ==============
e        s             action                                        outcome
=======  ============  ============================================  ==============
0        0             none                                          clean
1        0             c_6 was wrong, data unchanged                 corrected
1        2^j           c_j was wrong, data unchanged                 corrected
1        h_i           data bit i inverted                           corrected
1        other         data used as received                         uncorrectable
0        not 0         data used as received                         uncorrectable
=======  ============  ============================================  ==============

Stored words keep the checks they arrived with. They are decoded at every read
(initial addend, held operand, factor broadcast, inversion, drain and the
configuration words), and a fresh check is encoded for every word written back
(results and inverted blocks) and for every word sent out.

Flags
-----

=====  ================  ===========================================================
bit    flag              raised by
=====  ================  ===========================================================
0      invalid           a multiply-add whose step 2, 3 or 4 above raises it, or a
                         reciprocal of a signalling NaN
1      overflow          a multiply-add that rounds to infinity
2      zero_pivot        a reciprocal of a zero or an infinity, or one that flushes to zero
3      corrected         a single-bit error corrected at a read
4      uncorrectable     an uncorrectable word at a tile's read or in a configuration
5      factor_damaged    an uncorrectable word read during the inversion
6      protocol          a dropped beat, packet or configuration
=====  ================  ===========================================================

An error flag is any flag but ``corrected``. The flags live in three places:

- Each RHS slot has a tile flag set. It is cleared when a tile starts to load
  into the slot and collects the flags of that tile's reads and multiply-adds,
  up to and including the reads of its drain.
- The factor flag set is cleared when a factor packet starts. It collects the
  invalid, overflow and zero_pivot flags of the inversion, its corrected reads,
  and factor_damaged for its uncorrectable reads. It stays with the resident
  factor until the next factor packet.
- The status union is cleared by a valid configuration. At each tile's
  tc_done it takes the tile's reported flags, and it takes the protocol and
  uncorrectable flags of discarded configurations, and the protocol flag of
  dropped beats and packets, whose words are not decoded.

A tile reports the union of its slot's flags and the factor flags. tc_error is
asserted with tc_done when that union holds an error flag. A tile's flags are
captured when its last result beat is accepted, and the slot starts to load
the next tile only after that.

Since release 1.4 ctrl_status also keeps the two tile counts of STATUS word 1,
``corrected_count`` and ``error_count`` of 16 bits each. They step on the
events at which the status union takes a tile's flags or a refused packet's
protocol flag. The acceptance of a tile's last result beat steps
corrected_count when the tile reports corrected and error_count when it
reports an error flag, and a discarded configuration or a dropped RHS packet
steps error_count. The counts are cleared with the union. Their fields,
clearing and saturation are given in the interface document (section
"STATUS"). A count steps by one at most in a cycle, which is enough because no
two of these events fall in one cycle (interface document, section "Requests
that meet"). At the STATUS request the counts are loaded into word 1 of the
STATUS beat's register (``status_words`` in stream_out), together with word 0.
From release 1.6 (ECO 2) status_request also clears both counts at that edge,
as a third clear beside reset and a valid CONFIG, and opens their two clock
gates. The clear wins over a count event in the same cycle, which is safe
only because no count event can meet a request; the proof of
``eco/eco2/proof`` shows that on the patched RTL, and an assertion in
ctrl_status holds it in every simulation.
Release 1.3 already had these 32 flops and loaded them with zero.

The counts are always-on registers on the free clock, each behind the fine
gate that synthesis infers for its own enable. The stream_out group is closed
in the idle state, and a discarded or valid configuration or a dropped RHS
packet may arrive without opening it, since CONFIG beats and dropped beats
need no group (section "Clocks and power"). A count clocked with that group
would miss such a step or clear.

Reset
-----

rst_n is asynchronous and active low. It enters a two-stage synchroniser and
is then spread through registered copies, and all logic is reset
synchronously. Reset is ORed into every group and lane gate enable so that
gated registers see edges while it lasts, also when every gate was closed
before. The SRAM gates follow the chip enables, which reset clears. The handshake registers (in_ready and
out_valid) are held low from the first synchronised reset cycle and released
one cycle after the rest of the logic, so no port takes a transfer while the
logic behind it is in reset.

The minimum reset length is 16 clock cycles with rst_n low. It covers the two
synchroniser stages, two stages of reset copies, one cycle of margin, the
eight lane stages and three cycles of rounding up. A shorter pulse may leave
state behind and is not supported.

A reset returns the block to its state after power-up: no configuration, no
factor, both slots empty, every flag set cleared and every beat held in the
skid buffers lost. The SRAM contents are kept but not used again until they
are loaded. in_ready is high by the sixth rising edge after rst_n rises.

Clocks and power
----------------

There is one clock, ``clk``, at 800 ps in the functional mode (``func``,
scan_en held at 0) and 5 ns in scan shift (``shift``, scan_en held at 1).
Releases 1.7 and 1.8 close the layout at 800 ps; at 833 ps every single-cycle setup
path gains 33 ps, and hold does not depend on the period.
Clock gating has three tiers below the free clock:

- Group gates near the root stop each group of registers that rests in the
  idle state: the factor bank (write, capture, correction and broadcast
  registers), the reciprocal unit, the RHS bank (load, drain, lane reads and
  write-back, merge register), stream_out and the sequencer's schedule
  (position counters, front delay stages, issue registers, RHS requests and
  result rows). One gate for each lane sits beside them.
- Fine gates, inferred by synthesis from register enables with at most 16
  bits behind each, sit below the group or lane gate of their registers,
  and on the free clock for the always-on registers.
- Each SRAM macro takes its clock through a gate of its own on the free
  clock (eight in all).

A group or lane gate's enable is registered one cycle ahead and ORed with
the reset copy, with nothing between the register and the gate. The
register is an always-on leaf and the gate sits near the root, so the path
has the period less the full insertion delay below the gate, about 467 ps
at SS at 800 ps, which placement with an ideal clock does not see. These
enables, those of the SRAM gates and those of the gates that synthesis
infers are one closure class, read at every layout from sign-off's tables
(``make check-gate-timing``): every enable keeps at least 15 ps of setup
at SS. Before the tree is built, the tree stage puts each group and lane
gate at the middle of its sinks, where the tree builder would put it, and
each SRAM gate beside its macro's clock pin, and moves the enable register,
the cell between it and the gate, and the OR at the register's input beside
the gate. A cell that also drives other logic stays, and sizing, threshold
and a repeater on a long wire are left to repair. An SRAM pair's data and
check gates share one enable register, which sits beside the data gate,
about 48 um from the check gate.

The always-on registers are those that must see a new packet arrive: the reset
synchroniser and its copies, stream_in (skid buffer, type decode and packet
state), ctrl_status (configuration, flag sets, tile counts, tc_done and
tc_error), the sequencer's state registers (solve and inversion phases, loaded
and solved slots, drain start) and the gate-enable registers.

.. list-table:: Group wake terms
   :header-rows: 1

   * - group
     - open while
   * - factor bank
     - a FACTOR or RHS packet waits at the head or loads, a tile waits,
       a solve or an inversion runs, or the bank has reads in flight
   * - reciprocal unit
     - an inversion runs, or the unit is busy or done
   * - RHS bank
     - an RHS packet waits at the head or loads, a tile waits, a solve or an
       inversion runs, a solved tile waits for its drain, or the bank has
       solve or drain work in flight
   * - stream_out
     - a STATUS request waits at the head, a beat is held (status, skid or
       out_valid), tile_finished is high, or a drain waits or runs
   * - schedule
     - a FACTOR or RHS packet waits at the head or loads, a tile waits, or a
       solve or an inversion runs

Each term covers, one cycle ahead, every cycle in which a register of the
group may load. A group that is closed therefore holds exactly the values
that it would hold if it were clocked.

Wake-up. A packet whose first beat writes a closed group waits at the head
of the input skid buffer until the group's gate has passed one edge and
will pass the next: the first FACTOR beat waits for the factor bank, the
first beat of a kept RHS packet for the RHS bank and a STATUS request for
stream_out. From the idle state this costs two cycles a packet, and in_ready
may fall meanwhile. CONFIG beats and dropped beats need no group. The
reciprocal unit and the schedule are opened by the packet before them and
load many cycles later. A steady-state solve keeps every group open, so the
tile time is unchanged.

The SRAM gate's enable is the registered chip enable of its macro (the
factor bank's port_enable, the RHS slot's port_enable) ANDed with inverted
scan_en, and its test enable is tied low. A macro therefore takes an edge
only where it samples an asserted chip enable, and none in shift. The
contents of the macros survive a scan shift only when the last pattern
shifted in leaves the block in its reset state, because at the first
functional edge after scan_en falls each SRAM gate follows whatever its
port_enable flop then holds.

Two rows of each lane are held rather than clocked on every cycle, because
their values are read in few cycles of the workload. The special word of
stages 2 to 8 (the addend, a canonical NaN, a signed infinity or a signed
zero, which replaces the rounded sum) is read only where the stage's special
flag is set, in 10.5% of the cycles; clocked on every cycle, its 896 flops
took 1.62 mW of release 1.7's full load. The T index of stages 1 to 8 is read
only by a T capture, in 2.7% of the cycles (96 flops, 0.19 mW). Each stage
now takes the word only behind the special flag of the stage before, and
the index only behind the capture flag, so synthesis gives each row fine
gates of its own. The addend stays whole in the held word: after stage 3
the datapath holds it only aligned to the product, and with a = +0,
b = 2^100 and c = 2^-80 that alignment shifts it into the sticky bit. No
stage is added or moved. The other rows of the lane are read on every slot
that carries a term, 89.5% of the cycles, and stay as they are; the figures
of each row are in ``runs/release_1_8.rst`` (``make report-power``).

At least 90% of the flops must sit behind a gate. The release's target is
99%, the pass mark of the own gating check, which counts the functional
flops only, since a spare flop sits behind a spare gate that never opens
(section "Spare cells"). In the idle state (factor resident, nothing queued
or in flight) every group and lane gate and every SRAM gate is closed. Only
the always-on registers, the tree above the gates and the clock pins of the
spare gates on the free root stay clocked. The standard cells may then draw
at most 15% of their full load and at most 1.00 mW at SS with the
workload's activity, and the block with the SRAM estimates at most 2.5 mW.
The package budget is set on the idle state's absolute power, so the bar of
release 1.7 (5% of 20.1 mW) is kept as a figure in milliwatts, which a lower
full load does not tighten.

Full load, at SS with the workload's activity on the routed layout (mW;
release 1.7 from release_1_7, release 1.8 from closure_1_8; the SRAM figures
are estimates from typical views):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.7
     - release 1.8
   * - registers (lane rows)
     - 9.840 (8.808)
     - 8.176 (7.173)
   * - clock tree
     - 4.763
     - 3.913
   * - logic
     - 5.221
     - 4.953
   * - clock gates
     - 0.280
     - 0.346
   * - standard cells
     - 20.103
     - 17.387
   * - SRAM macros
     - 3.750
     - 3.750
   * - block
     - 23.854
     - 21.137

The SRAMs need 50 ps of hold on every input at every corner, and their
inputs come straight from port registers through one inverter. Their clock
pins are therefore scheduled early. Each SRAM gate is fed by a buffer of its
own on the ancestor net of the nearest always-on leaf where the clock comes
closest to 60 ps at FF ahead of the registers' mean arrival, the buffer's
and the gate's delay taken into the aim. The buffer stands beside the
driver of that net, so the long wire to the gate does not slow the
registers on it. The gate is the library's largest clock gate (ICGx8DC),
which keeps the slew at the macro pin within the clock limit. The
launching registers then cover the macro hold with their own delay, and no
delay buffer is needed at an SRAM input. The read path (macro, correction,
operand registers) gains the same time, and the write, address and enable
paths into the macros lose it.

The tree builder sizes each buffer for its own loads, and a feed adds a
long wire to the net that it taps. Where a feed, SRAM or port, takes that
net's slew over the clock limit of 65 ps at SS in the placement estimate,
the driver becomes the strongest clock buffer (BUFx12f).

The aim is taken in the placement estimate, which misses part of a feed's
wire, and every feed loads the net it hangs on. The clock-tree script
therefore checks the SRAM and port feeds again on the tree as built, in
rounds until none moves (four at most). An SRAM feed whose clock pin leads
the registers' mean at FF by less than 50 ps (the aim of 60 ps less a
tolerance of 10 ps) is tried one net up, beside that net's driver, and is
kept there if the lead comes nearer 60 ps. Layouts from before this check
give the scale of the margins. The routed layout of closure_1_1 had the
SRAM clock pins 40 to 55 ps ahead at FF, with 40 ps of slew at SS. In
closure_1_2 the paths into the macros kept at least 306 ps of setup slack
at SS, the SRAM gate enables at least 292 ps, and the worst macro input
hold was 16.5 ps at FF with no delay buffer (``make check-gate-timing``).

The registers that capture the stream inputs are clocked ahead of the
mean, because the port budget counts a minimum input delay of 0 from the
mean arrival M. An in_data bit arrives at 0.95 M (the early derate on the
reference register's clock path) plus its port buffer, about 17 ps at FF,
and must stay until 1.05 (M - L) + 8 ps + the flop's hold time of about
2 ps, where L is the register's lead. At M = 173 ps the bit misses by
about 10 ps with no lead, and meets the flow's 10 ps margin at
L = (0.1 M + 20 - 17) / 1.05, about 19 ps. The lead may not exceed
sign-off's window for port registers, 5% of the period (40 ps at 800 ps),
at any corner. A short branch gains about twice as much at SS as at FF, so the
window binds at SS: eight ungated registers given a feed of their own led
by 23 to 28 ps at FF and by 44 to 50 ps at SS (run port_b,
``runs/scan_order.rst``).

The clock-tree script therefore moves the 23 inferred gates whose registers
take in_data, in_valid or out_ready after the tree is built. They are the
skid buffer's 20 gates with 320 registers, one gate with seven status
registers, and the two gates of the 32 tile-count registers. Each gate goes
to the ancestor net whose arrival, with a feed buffer's delay, gives the
closest to a 30 ps lead at FF in the placement estimate. Gates that choose
one net share feed buffers of at most seven gates, each placed among its
gates.

The routed layout reads lower at FF and higher at SS than that estimate,
by about 25 ps at SS, so each port feed is then checked on the tree as
built, in the rounds of the SRAM feeds:

- A feed whose registers lead by more than 12 ps at SS, or one of whose
  registers leads by more than 40 ps at FF, moves one net down toward its
  gates. With the 25 ps that routing adds, 12 ps in the estimate keeps the
  registers inside sign-off's window of 40 ps (15 ps served the window of
  41.65 ps at 833 ps).
- A feed whose registers lead by less than 22 ps at FF (the aim of 30 ps
  less a tolerance of 8 ps) is tried one net up, with the strongest clock
  buffer that keeps the lead within 38 ps at FF and 12 ps at SS and every
  register inside the window. If no buffer does, the feed stays where it
  was.
- A feed already on the lowest net of its path with a register over 40 ps
  at FF takes the next weaker clock buffer instead.
- A gate whose registers lag the mean by more than 40 ps at SS, on a feed
  shared with other gates, takes a feed of its own one net further up.
- A feed moves up once at most, and down again only to keep its registers
  inside the window. A tree net that a move leaves unread is removed with
  the buffers that drove only it. The stage stops with an error when a port
  register ends outside 40 ps of the mean at either corner.

The ungated registers that take in_valid or out_ready or drive tc_done and
tc_error (head_valid, skid_valid, in_ready, config_fresh, out_valid,
report_slot, tc_done, tc_error) stay on the free tree, because a feed of
their own put them 44 to 50 ps ahead at SS (port_b). Where the tree leaves
one of them outside the window and no free-root leaf within 40 um is
clocked at least 15 ps nearer the mean, the ECO stage moves it to a feed of
the port registers' gates, behind a clock buffer of its own placed beside
it. Straight on the feed such a register led by 66.7 ps at SS, one gate and
its buffer ahead of the registers behind the gates (``runs/spares.rst``,
spares_m1). Before
the tile counts and this check, sign-off read the port registers of
closure_1_2 9.0 to 17.2 ps ahead at FF and 11.8 to 33.0 ps at SS, all
inside the window (``make check-port-timing``). The bits at the smaller
leads kept one delay cell, 195 in all on in_data, and the early clock left
the port registers' functional paths into other registers at least
17.8 ps of hold at FF. The figures of release 1.5 are in
``runs/release_1_5.rst``.

Each in_data bit feeds its skid register straight from its port buffer and
its head register through one AO32, and with the leads of 8 to 19 ps at FF
that release 1.5's tree gives, most skid paths came about 10 ps short of
the margin: the hold repair put 218 delay cells behind the port buffers
(release_1_5). The port buffers of in_data are therefore delay cells
themselves: the tree stage swaps the 160 buffers that the placement stage
gave the port (BUFx2, 16.9 ps at FF into 3 fF) for HB3xp67 (45.8 ps) before
its repairs, and keeps them from then on. The 29 ps that this adds covers
the shortest skid path with the margin, and costs in_data about 65 ps of
its setup slack at SS, of which it had 244 ps. The hold-buffer count
takes each of these cells as a hold buffer of in_data (``make
check-hold-buffers``), so the port's figure is 160 at the least.

The outputs keep 20 ps more hold than the budget of 0 asks: the functional
SDC sets their minimum output delays to -20 ps from the reference
register. A register of the chip that abuts the pin has a hold time of its
own (8.7 ps for a DFFHQNx1 at FF) and shares no clock path with the
block's registers, so it gets none of the reconvergence credit (up to
6.4 ps) that the budget's reference register gives the output registers
here. In release 1.5's first layout out_data kept 20.9 ps of hold at FF
under the budget of 0 and -2.8 ps in the hand-off's test top; the rest of
the gap lay between the hand-off model and the netlist (about 4 ps) and in
the driving cell on clk that the hand-off SDC's reference arrivals hold and
the model does not (4.5 to 5.7 ps), which makes the test top cautious by
that much (``runs/spares.rst``, section "In_data's port buffers and the
outputs' hold").

Hold is repaired at FF to a margin of 10 ps before routing. That leaves room
for the chip's flat timing, which can read hold inside a block a few ps worse
than the block alone. Hold repair may use the delay cells HB1xp67 to HB4xp67
beside buffers, which are kept out of synthesis and every other repair but
the in_data port buffers above. The
ECO stage repairs the routed wires to 14 ps of hold: on the layouts at
800 ps sign-off read hold up to 3.6 ps below the flow on the port and scan
paths (extraction), and the ECO's own rerouting moved the last endpoints by
about 2 ps more (``runs/release_1_7.rst``). The ECO runs in two rounds: the
second repairs on the extracted wires of the first, and port registers
move to other clock nets in the first round only. It also repairs setup on the routed wires to 15 ps at SS, the release's
target, with no credit for the gap between the flow's timer and
sign-off's, and the first round then returns LVT cells to RVT on every path
that keeps more than 15 ps. The second round only repairs. That repair weighs area against slack, and at the
layout tool's default price it stopped about 9 ps short of the margin with
room left in the core (run ports_b); it runs with the period priced higher.

The tree is built for power. Its leaves aim at a clock slew of 45 ps at SS
within a limit of 65 ps (sign-off allows 60 ps at TT), where release 1.7's
aimed at 36 ps, so a leaf drives more pins and the tree needs fewer and
smaller buffers. Slews of 52 ps, the library's smaller buffer sizes or a
stronger root gave less power in some runs but moved the registers' mean
arrival by 17 to 43 ps at SS, which the chip's tree would have to follow
(``runs/release_1_8.rst``). Every clock net is routed at twice the spacing.
The lane, group and SRAM gates and the gates on the free root are placed as
in release 1.7.

Full scan uses 16 chains balanced to within one flop. Every register clock
gate's test enable is scan_en, so every group, lane and fine gate is open in
shift. The SRAM gates keep theirs low. The SRAMs are not scanned and take no
edge in shift.

The chains follow the clock tree. After global placement each flop's leaf
gate and branch are found from its clock pin: the branch is the lane or
group gate above it, or the free branch, and the input port registers form
a branch of their own. Inside a leaf the chain runs from the flop farthest
from the gate to the nearest, in 5 um rings taken by angle, so that each
link launches no earlier than it captures. Leaves and branches follow one
another by nearest centroid, and the sequence is cut into 16 chains (606 or
607 flops in release 1.5), which go to the pin pairs up the east edge in the
order of their ends' mean height. The first stage of the reset synchroniser
never ends a chain. A chain crosses from one branch to another only where a
cut requires it, ten times in all, and every crossing goes through a lockup
latch (DLLx1, transparent while its clock is low) clocked from the
launching flop's leaf. The latch holds the data for half a period, so the
capturing branch may be clocked up to that much later, and it costs no
shift cycle. With scan_en low the latches feed only unselected scan inputs.
The stitch runs before the spare cells are placed, so the chains hold
functional flops only.

Placement leaves the scan_en net alone, and the stitch builds its tree by
place: a BUFx4 to each group of up to 32 loads, level by level (324 and
then 12 buffers), and a BUFx12f port buffer at the pin. The later repairs
see scan_en as a constant, so the tree's nets are kept from them as built;
their buffers can still be resized. Hold repair lifts the functional SDC's
case analysis on scan_en, so that its paths meet hold as the scan_enable
mode times them (section "Timing budgets").

Release 1.4 added the tile counts by an ECO on the routed layout of release
1.3. Release 1.5 carries that change in the source, and the 32 count
registers (``u_ctrl_status.corrected_count`` and ``error_count``) and their
two inferred gates go through synthesis, placement, the tree builder and
the stitch like every other register. ctrl_status stays on the free root
(design review, finding L1). The counts read out_ready, so their two gates
are among the input port registers' gates above and take the port
registers' early feed. They take no port's data, so the port-register
window is not theirs: the own port check reports them apart. Taken off the
feed onto the tree, their gates and the status gate beside them sat near
the root, and the enable path from out_ready lost about 20 ps of setup in
the flow's reading (run flow_e, ``runs/release_1_7.rst``), so they stay on
the feed.

Each spare group's gate (section "Spare cells") takes the net that feeds
the clock gates of the registers round the group, so that a spare flop put
to use is clocked like its neighbours. The spare stage looks at the
functional registers within 17 um (x plus y) of the group's centre. Where at
least 15% of them are on the free root, the gate goes on the free root
(clk). Otherwise it takes the net below the lane or group gate
(``u_lane[i].u_gate.gate``, ``u_group_*.u_gate.gate``) that most of them
have. With no register within 17 um, the 16 nearest registers decide. Only
5.8% of all registers are on the free root, so a share of 15% marks a group
over the logic that runs in the idle state (stream_in, ctrl_status and the
sequencer's state). A leaf gate's output, an SRAM clock net and the input
port registers' branch are never a spare gate's feed.

The clock-tree script takes the spare gates off their feeds before the tree
is built. Built in as sinks, the spread-out groups stretched the tree (skew
31.6 ps against 21.1 ps, and 391 hold buffers at the stage against 291,
``runs/spares.rst``). After the tree each gate is hung on the net that feeds
the nearest clock gate or register of its feed's branch, never on a net
below an SRAM or port-register feed buffer. A spare gate on the free root
is therefore clocked in the idle state, at its clock pin only. Its enable
and test enable are tied low, so the spare flops and latches never see a
clock edge in any mode, shift included, and never toggle. The flow's timer
reads the tied-low enables as a constant, so the spare gates' outputs carry
no clock and the spare flops and latches have no timed path.

Timing budgets
--------------

The functional SDC (``constraints/trsm_tile_func.sdc``) holds the clock at
800 ps with 25 ps of setup and 8 ps of hold uncertainty, derates of 0.95
and 1.05 on cells and wires, and 0.90 and 1.10 on the SRAM cells, whose
views are typical only. The port budgets are absolute: they are the
neighbours' clock-to-output and wire, not a share of the tile's period, so
they did not change with the period. Every budget counts from the mean
clock arrival of the block's registers. The time that a path has inside the
block follows:

==============================  ==========  ======================  ======================
port                            outside     inside at 800 ps        inside at 833 ps
==============================  ==========  ======================  ======================
stream inputs (in_valid,        300 ps      800 - 300 - 25 = 475    508
in_data, out_ready)
stream outputs (in_ready,       300 ps      475                     508
out_valid, out_data)
tc_done, tc_error               290 ps      800 - 290 - 25 = 485    518
scan_out in func                30% of the  800 - 240 - 25 = 535    558
                                period,
                                240 ps
scan_en, scan_in in func        240 ps      not timed in func: see  not timed in func
                                            below
rst_n to the synchroniser       one period  800 (set_max_delay)     833
==============================  ==========  ======================  ======================

Each inside figure is less the derate on its own path. The outputs hold to
a minimum output delay of -20 ps (section "Clocks and power"). In shift
(5 ns) every port but the clock has 1,500 ps, 30% of the shift period,
outside.

The functional SDC holds scan_en at 0 and the shift SDC holds it at 1, so
neither times a path from scan_en, and in func scan_in reaches only SI pins
that scan_en deselects. Their functional delays of 240 ps are written but
not timed. A third sign-off mode, scan_enable
(``constraints/trsm_tile_scan_enable.sdc``), times both as data inputs at
the shift period, with 1,500 ps outside and a minimum of 0, at SS, TT and
FF, to the 9,699 SE pins, the 448 register gates' test enables and the
eight SRAM gate enables. In closure_1_9 scan_en needs 867 ps before the
next clock edge at SS, counted from the mean clock arrival (767 ps at the
gate test enables, 641 ps at the SE pins), and meets hold with 90.8 ps to
spare at FF when it changes at the edge itself (``make
check-scan-enable``). 240 ps outside at 800 ps would leave 560 ps, so
scan_en cannot change in the functional cycle before an edge that must see
it. The SRAM gates are clocked ahead of the registers (section "Clocks and
power"), which costs their enables 164 ps of that time. The rules that are a share of the period follow it: the lane stage
rule is 10% of it (80 ps) and the port-register window 5% (40 ps).

Lane pipeline
-------------

The lane's loop runs from the operand registers through the multiply-add and
back to the addend select, in exactly eight register stages. A stage is the
same register row in all four lanes. The worst setup path into each stage,
taken over the four lanes, must lie within 10% of the period (80 ps at
800 ps) of the
worst stage's. Paths are measured from the launching clock pin to the D pin,
so clock skew does not move them. The check also prints each lane's own
spread. That is not judged, and it moves from lane to lane and from run to
run, because synthesis and repair size the same path differently in each
lane where it has slack. Stage registers are named ``stage1_*`` to
``stage8_*`` so that scripts find them by query.

Taken stage by stage over the four lanes, the loop holds 5,704 ps from clock
pin to D at SS on the routed layout of release 1.3 (5,578 ps in release
1.2), a mean of 713 ps. The rows are cut to put about 700 ps into every
stage, the period less setup, uncertainty and some slack. Since release 1.3
the stages hold:

=====  ==============================================================  ==========  ==========
stage  logic into the stage                                            routed      logic only
=====  ==============================================================  ==========  ==========
1      rounding (sticky, increment, carry, exponent range), result     715.2 ps    698.2 ps
       and loop selects, the loop value's class bits
2      operand decode, exponent difference, addend shift amount        736.5 ps    688.5 ps
3      Booth selection, compressor levels 1 to 3, addend alignment     715.0 ps    691.4 ps
4      compressor levels 4 to 6, addend merge, sum of places 0 to 15   719.9 ps    708.0 ps
5      sum of places 16 to 74                                          712.3 ps    720.3 ps
6      negation of a negative sum                                      711.8 ps    688.2 ps
7      leading-zero count, trailing-zero count of the magnitude,       702.7 ps    632.1 ps
       shift by a multiple of 16 (39 places kept)
8      shift by 0 to 15 places, exponent less the shift                690.9 ps    673.4 ps
=====  ==============================================================  ==========  ==========

"routed" is the worst path over the four lanes on the routed layout of the
release 1.3 run, read by the stage check with the extracted wires; the
spread is 45.7 ps. "logic only" is the same on the synthesised netlist with
ideal clocks and no wires (``scripts/lane_stages_synth.tcl``). Each figure
includes the launching register's clock-to-output time. The two columns
disagree by up to 70 ps a stage (stage 7), so cuts are judged on the routed
layout, over several placement seeds.

Release 1.2 cut after a low sum of 24 places, counted the trailing zeros of
the sum in stage 6 and shifted by multiples of 4 in stage 7. Its stages 3 to
5 held 40 to 75 ps more than stages 2, 7 and 8 (spread 74.2 ps, and 100.7
and 86.8 ps on two further placement seeds). Release 1.3 moves work forward
along the datapath: eight places of the carry network from stage 4 into
stage 5, the trailing-zero count from stage 6 into stage 7 (on the magnitude,
since negation keeps the trailing zeros), and two of the five levels of the
normalisation shift from stage 7 into stage 8. Stages 1 to 3 are unchanged.
The rows grow by 13 flops a lane. The choice and every run behind it are in
``runs/lane_rebalance.rst``.

Cycle budget
------------

With four lanes a tile of N = 56 has 28 block products of 64 issue cycles for
each of the four passes, which is 7,168 issue cycles. A pass boundary would
cost the eight result writes on the single-port slot, the reads of the next
initial addends and the next held operand, and their correction. We hide
nearly all of it:

- The diagonal product does not use the RHS port, so the next pass's initial
  addends are read into the T register while it runs. T[k] is free once the
  k-group k has loaded it as the held operand.
- The first held operand of the next pass is read before the eight result
  writes.
- A pass with off-diagonal blocks keeps one bubble before its diagonal
  product, because T[0] is visible one cycle after it leaves the loop.

A tile then takes 7,168 + 24 + 18 = 7,210 cycles (24 bubbles and 18 cycles
of start and end), against the limit of 7,600. This is the workload run's
``tile_cycles``. It is the interval between the tc_done pulses of consecutive
tiles while the input keeps a slot loaded and out_ready stays high. A factor
of NB blocks gives 64 P NB (NB + 1) / 2 + P (NB - 1) + 18 cycles a tile,
where P is 4 passes with four lanes and 8 with two.

With two lanes (LANES = 2) each lane owns eight columns, and a pass runs
columns q and q + 8 (q = 0 to 7). A bank row then holds words of two passes.
A 16-word merge register keeps the other two words of each row, so that every
write is still one whole row. It is filled by reading the pass's own rows
again while its diagonal product runs, because the next pass's initial-addend
reads come before this pass's writes. Only the words of the pass's own lanes
count for flags at that read. A two-lane tile takes 14,402 cycles against
15,200 (``tile_cycles`` of the two-lane workload run).

The load of one slot and the drain of the other go on while a tile is solved.
Both take one beat a cycle, so they never limit the tile rate. A factor of
NB = 7 takes 8,358 cycles at the input from its first beat until beats flow
again, of which 448 are the load and two the wake-up of the factor bank
(the workload run's ``factor_cycles``).

Memories
--------

====================  ========================================  ==============================================
bank                  macros                                    contents
====================  ========================================  ==============================================
factor                2 x fakeram_256x128, 2 x fakeram7_256x32  one factor, 16 rows a block, 448 rows for N = 56
rhs                   2 x fakeram_256x128, 2 x fakeram7_256x32  two tile slots, one macro pair each, 224 rows
====================  ========================================  ==============================================

A 128-bit row holds four words (word w in bits 32w+31:32w), and the 32-bit row
at the same address in the check macro holds their checks (word w in bits
7w+6:7w, bits 31:28 written zero). The factor row of block b (in packet order),
column k and half h is 16b + 2k + h. Rows 0 to 255 lie in pair 0 and rows 256
to 447 in pair 1. An RHS row of matrix row r and pass p is 4r + p in its
slot. The macros are single-port with no write mask, so every write is a whole
row.

Floorplan
---------

The eight macros take 4 x 16.72 x 84 + 4 x 8.36 x 42 = 7,022 um2. Each data
macro faces its check macro across a channel of 12 um, and neighbouring pairs
stand 2 um apart, which leaves room for both macros' halos. The row of four
pairs is therefore 4 x (16.72 + 12 + 8.36) + 3 x 2 = 154.4 um wide. The first
synthesis gave about 36,000 cells, 44,000 once placed with taps, clock tree
and repair. At 53% starting utilisation that makes a core of 159.7 x 159.6 um,
which is wider than the macro row, so the row fits along the south edge.
The outline was fixed at RTL freeze at a core of 159.678 x 159.57 um inside a
ring of 1.08 um, a die of 161.838 x 161.73 um (26,174 um2 against the limit
of 26,200 um2). A later netlist change moves no edge. From
west to east it holds factor pair 0, factor pair 1, RHS slot 0 and RHS slot 1.
In each pair the data macro is mirrored with its pins to the east and its
check macro has its pins to the west, and the check macro sits flush with the
south edge.

Above the row the factor logic lies over the factor pairs in the west and the
RHS logic over the slots in the east, with the four lanes between them. The
stream logic runs along the north edge (in_* on the north-west half, out_* on
the north-east half). tc_done, tc_error, clk and rst_n are on the west edge,
at 105.42, 105.516, 105.612 and 105.708 um, where the pin placer put them
from release 1.0 to 1.4. The folded netlist of release 1.5 made it move them
12.9 um up, so they are now placed at those centres. The scan ports are on
the east edge.

Power straps lie on M8 and M9 only, with the supply pins on M9:

- Each net has five M9 straps (1.6 um wide) across every macro pair, 7.82 um
  apart, well inside the limit of 20 um. The first VDD strap lies 0.75 um
  inside each check macro, so the narrowest macro is crossed by a VDD and a
  VSS strap, and no strap crosses a macro edge.
- M8 straps lie over the macros only. Over the rows an M8 strap would cut off
  the M1 rails of the other net beneath it.
- Below M8 there are only the cells' M1 rails and the via stacks from them and
  from the macros' M4 stripes up to M9. The stacks are at most four cuts wide,
  so their M7 pads stay under the 0.64 um width limit of M7, and their M2 pads
  reach 10 nm past the outer cuts, as the V1 corner rule wants.

Signals route on M2 to M7. Each SRAM clock pin (25 fF) has a buffer of its own,
hung on the register tree ahead of the registers (section "Clocks and power").

Spare cells
~~~~~~~~~~~

Groups of spare cells are placed over the whole core, so that a later
metal-only change can add or mend logic anywhere in the block without new
base layers. Every functional register and clock gate must lie within
20 um (x plus y) of a spare cell. The spare cells may take at most 2% of the
functional standard-cell area, and the functional standard cells at most
6,897.4 um2, which is release 1.4's 6,829.1 um2 plus 1%.

Every group holds the same kit of 16 RVT cells, 2.274 um2 in all, on two
neighbouring rows 4.482 um wide. The sequential cells lie in the lower row
and the logic in the upper. The flops are the chains' scan flops, the latch
is the chains' lockup latch and the gate is the clock gate that synthesis
infers.

=====  ========  =====  =====  ===================================================
kind   cell      count  row    inputs
=====  ========  =====  =====  ===================================================
flop   SDFHx1    2      lower  D, SI and SE low, CLK on the group clock
latch  DLLx1     1      lower  D low, CLK on the group clock
gate   ICGx1     1      lower  ENA and SE low, CLK on its feed
inv    INVx1     2      upper  low
nand   NAND2x1   2      upper  high
nor    NOR2x1    2      upper  low
aoi    AOI22x1   1      upper  high
oai    OAI22x1   1      upper  low
xor    XOR2x1    1      upper  low
buf    BUFx2     1      upper  low
tiehi  TIEHIx1   1      upper  none, drives the group's tie-high net
tielo  TIELOx1   1      upper  none, drives the group's tie-low net
=====  ========  =====  =====  ===================================================

"High" and "low" name the group's own tie nets, ``spare_<c>_<r>_tiehi`` and
``spare_<c>_<r>_tielo``. Every output is left open, but for the gate's,
which drives the group clock ``spare_<c>_<r>_clock`` to the group's two
flops and its latch. A spare cell is named ``spare_<c>_<r>_<kind><n>``
after its group's column c and row r, its kind and its index
(``spare_4_2_nand1``).

The groups stand on a diamond lattice. Its rows lie 17 um apart, its groups
34 um apart along a row, and alternate rows are offset by 17 um. The column
number counts in 17 um steps, so even rows hold the even columns and odd
rows the odd ones. The pitch follows from the 20 um rule. The diamonds of
17 um (x plus y) round the lattice points tile the plane, because each
covers 2 x 17 x 17 = 578 um2, the lattice's area per point (17 x 34 um).
Every point therefore lies within 17 um of a lattice point, which leaves
3 um of the rule for a group that must move off a macro, a halo, a blockage
or a tap. A square grid of 20 um would put the middle of each square 20 um
from all four corners and leave nothing. The core of 25,480 um2 takes some
44 lattice cells, and a few more along its edges, against the 60 groups
that the 2% cap allows (136.6 um2 of 6,829.1 um2).

The spare stage (``flow/spares.tcl``, database 5_1_spares) runs after the
scan stitch (5_scan_stitch) and before detailed placement. It chooses the
lattice's origin on a 1 um grid inside one lattice cell, for the least
distance from the farthest sample point of the standard-cell area to a
group. The sample points lie on every eighth row, every 4 um along it, and
fewer groups settle a tie. Along the core's edges, where the lattice stops,
this choice keeps the farthest cells as near to a group as it can. Every
lattice point inside the core, macros included, then gets a group at the
nearest free place, which is a stretch of two neighbouring rows free of
taps, fixed cells and blockages over the kit's width. The groups are placed
fixed.

The group's gate clocks its flops and latch. The feed of the gate is the
net that clocks the registers round the group (section "Clocks and
power"), and its tied-low enables keep the spare flops and latches still.
The spare flops and latches stand on no scan chain.

The logic cells, the tie cells and the tie nets are marked dont_touch from
the spare stage on, so that repair leaves them as they are. The flops, the
latch and the gate are marked only after the clock tree and its hold
repair, because a dont_touch sink stops the tree builder (design review,
finding M5).

The final stage lists every spare cell with its group, clock net, clock
branch and place in ``trsm_tile_spares.rpt``. The report and the use of the
cells in a later change are described in the integration notes
(``doc/integration.rst``, section "Spare cells").

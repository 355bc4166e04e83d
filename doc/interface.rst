trsm_tile interface
===================

The block talks to the fabric through one input stream and one output stream
of 160-bit beats, both valid/ready, and to the tile controller through two
lines. Configuration and status travel in-band as packets. This document gives
everything that is seen at the ports, so that a testbench can be written from
it alone. The arithmetic, the code and the flags are defined in the
specification (``doc/spec.rst``).

Ports
-----

===============  =====  =====  =====  ==============================================
port             dir    width  edge   use
===============  =====  =====  =====  ==============================================
clk              in     1      west   the only clock, 800 ps in func, 5 ns in shift
rst_n            in     1      west   asynchronous reset, active low
in_valid         in     1      north  input beat offered
in_ready         out    1      north  input beat taken
in_data          in     160    north  input beat
out_valid        out    1      north  output beat offered
out_ready        in     1      north  output beat taken
out_data         out    160    north  output beat
tc_done          out    1      west   one-cycle pulse at the end of a tile or a refused packet
tc_error         out    1      west   error flag, valid while tc_done is high
scan_en          in     1      east   scan shift enable, 0 in functional use
scan_in          in     16     east   scan chain inputs
scan_out         out    16     east   scan chain outputs
===============  =====  =====  =====  ==============================================

A beat is transferred in a cycle where valid and ready are both high. in_ready
never depends on in_valid in the same cycle, and out_valid never on out_ready.
Once out_valid is high the beat stays unchanged until it is taken. The fabric
likewise holds in_valid high and in_data unchanged until the beat is taken. Every output
comes straight from a register and every input goes straight into one, with a
two-entry skid buffer on each stream.

Beats
-----

=============  ==================================================
bits           contents
=============  ==================================================
127:0          four FP32 words, word w in bits 32w+31:32w
155:128        four 7-bit checks, the check of word w in bits 128+7w+6:128+7w
159:156        beat type
=============  ==================================================

======  ===========  =========  ============================================
type    name         direction  beats in the packet
======  ===========  =========  ============================================
0x1     CONFIG       in         1
0x2     FACTOR       in         16 NB (NB + 1) / 2
0x3     RHS          in         32 NB
0x4     STATUS_REQ   in         1
0x8     RESULT       out        32 NB
0x9     STATUS       out        1
======  ===========  =========  ============================================

Any other input type, 0x8 and 0x9 included, is unexpected. NB is that of the
configuration in force.

CONFIG
~~~~~~

All four words are decoded with their checks.

=====  ======  ==============================================================
word   bits    field
=====  ======  ==============================================================
0      0       shape: 0 lower, 1 upper
0      3:1     NB, 1 to 7
1      31:0    injection data mask
2      6:0     injection check mask
2      15:8    injection row (RHS row 4r + p inside a slot, no effect from 32 NB up)
2      17:16   injection word (0 to 3)
2      31      injection enable
=====  ======  ==============================================================

Other bits, and word 3, are reserved and ignored. Error injection is a test
aid. While it is enabled, every result word that the solve writes to the
given row and word of either slot is stored with its data XORed with the data
mask and its check XORed with the check mask. The later reads of that word
(as a held operand in a later block row, and in the drain) then see the error.
A mask of one bit in all gives a corrected error, and two bits an
uncorrectable one, in which case the stored data is used as it stands.

FACTOR
~~~~~~

The blocks of the triangle follow row by row. For a lower factor the order is
(0,0), (1,0), (1,1), (2,0), ..., (NB-1,NB-1), that is i ascending and j from 0
to i. For an upper factor it is (0,0), (0,1), ..., (0,NB-1), (1,1), ..., that
is i ascending and j from i to NB-1. Each block takes 16 beats in column-major
order: beat 2k + h of the block carries rows 4h to 4h+3 of column k, word w
being row 4h + w. Diagonal blocks are sent as they are, not inverted, and
their words outside the triangle are stored but never used. Words and checks
are stored as received.

RHS and RESULT
~~~~~~~~~~~~~~

Beat 4r + p of the packet carries row r and pass p (0 to 3): word w is column
p + 4w, so B[r][p], B[r][p+4], B[r][p+8] and B[r][p+12]. RHS words and checks
are stored as received. A RESULT packet has the same layout and holds X, with
checks encoded afresh for every word.

STATUS
~~~~~~

=====  ======  ==========================================================
word   bits    field
=====  ======  ==========================================================
0      6:0     status union OR factor flags
1      15:0    corrected tiles
1      31:16   error completions
2      0       shape of the last valid configuration (0 after reset)
2      3:1     NB of the last valid configuration (0 after reset)
2      4       a valid configuration is in force
2      5       a factor is resident
3      6:0     factor flags
=====  ======  ==========================================================

The flag bits are those of the specification: invalid (0), overflow (1),
zero_pivot (2), corrected (3), uncorrectable (4), factor_damaged (5) and
protocol (6). Unused bits are zero, and the checks are encoded afresh.

Word 1 holds two counts. Corrected tiles are the tiles whose flags, those of
the tile's slot and of the factor, held corrected at their tc_done. Error
completions are the tc_done pulses with tc_error, of solved tiles and refused
packets alike (a discarded CONFIG or a dropped RHS packet). Dropped single
beats give no tc_done and are not counted. Reset and a valid CONFIG clear both
counts, at the same time as the status union. A discarded CONFIG leaves them
as they are, and its own tc_done with tc_error counts as an error completion.
Each count stops at 65,535 and holds there until it is cleared. The counts are
the counts as they stood when the request was applied, so a CONFIG, tile or
refused packet that comes after the request does not show in them.

From release 1.6 (ECO 2) both counts also return to zero at each STATUS
beat's snapshot, the clock edge at which the request loads the beat's words.
A beat then carries the events since the previous beat's snapshot, or since
the last reset or valid CONFIG if that came later, so software can add each
beat's counts into wider counters. The status union in word 0 still runs from
the last valid CONFIG or reset, so word 0 and word 1 cover different spans
from the second STATUS beat after a valid CONFIG on. No event is lost at a
snapshot: a count event never falls in the cycle of a STATUS request (section
"Requests that meet"). In release 1.5 and earlier the counts run from the
last reset or valid CONFIG, and each beat covers exactly the tiles and
refused packets that its union covers.

Handling of input beats
-----------------------

Input beats are handled strictly in stream order. The block keeps two states:
*configured*, set by a valid CONFIG, and *factor resident*, set when a FACTOR
packet and its inversion have finished. Reset clears both, and a valid CONFIG
clears factor resident.

While a FACTOR or RHS packet is part way in, every beat of its type is taken
into it. A beat of another type is dropped and raises protocol in the status
union (not in the tile's flags), and the packet goes on. This holds for an RHS
packet that is being dropped whole too. Otherwise the beat at the head is handled by its type:

===========  =====================  ==============================================================
type         state                  outcome
===========  =====================  ==============================================================
CONFIG       any                    waits until every earlier tile has had tc_done, then is applied or discarded
FACTOR       not configured         beat dropped, protocol
FACTOR       configured             waits until every earlier tile has had tc_done, then loads and inverts
RHS          not configured         beat dropped, protocol
RHS          no factor resident     the whole packet of 32 NB beats is taken and dropped, protocol, tc_done with tc_error
RHS          factor resident        waits for a free slot, then loads, is solved and drains as RESULT
STATUS_REQ   any                    waits until every earlier tile has had tc_done, then one STATUS beat is sent
other        any                    beat dropped, protocol
===========  =====================  ==============================================================

A CONFIG is discarded when a word is uncorrectable (uncorrectable and protocol
are raised) or when NB, taken from the corrected word 0, is 0 (protocol). A
discarded CONFIG clears configured and factor resident, leaves the shape, NB,
injection and factor flags as they were, records no corrected flag, and gives
one tc_done with tc_error. The host then learns of it before it sends
more work: FACTOR and RHS beats are dropped until a valid CONFIG comes, and RHS
packets until a factor has loaded after it.

A valid CONFIG sets the shape, NB and injection, clears factor resident, the
factor flags and the status union, and puts its own corrected flag (if any of
its words had a single-bit error) into the union. It gives no tc_done.

A FACTOR packet clears the factor flags when its first beat is applied. The
input stream stops (in_ready low once the skid buffer is full) while the
diagonal blocks are inverted. For NB = 7 the input takes beats again 8,358
cycles after the first FACTOR beat (workload run of the testbench on the
release 1.1 RTL), two of them for the wake-up below.

Wake-up from the idle state
---------------------------

The block stops the clocks of its banks, its output stream and its schedule
while nothing is queued. The first beat of a FACTOR packet, of an RHS packet
that will be kept, or a STATUS_REQ that finds its part of the block stopped
waits two cycles at the head of the input skid buffer before it is applied.
in_ready may fall meanwhile, and the beat is taken as usual. CONFIG beats and
beats that are dropped do not wait. A stream of tiles that keeps a slot
loaded never waits, so the tile time does not change. The port timing is
otherwise as before.

Tiles, tc_done and tc_error
---------------------------

Tiles are solved and drained in the order in which they arrived. A tile starts
to load when its first beat reaches the head and a slot is free. A slot is free
once the last RESULT beat of its previous tile has been taken. tc_done is high
for exactly one cycle, the cycle after the last RESULT beat of the tile is
taken, and tc_error is then the OR of the tile's error flags: any flag but
corrected, of the tile's slot and of the factor.

For a discarded CONFIG and a dropped RHS packet, tc_done and tc_error are high
for one cycle after the beat (the last beat of the packet) has been taken on
the input, once every earlier tile has had its tc_done, every earlier STATUS
beat has been taken and an earlier factor's inversion has finished. With the
output stream free and no inversion running, this is within 8 cycles of the
last of its beat, that tc_done and that STATUS beat. Any two tc_done pulses,
of tiles or of refused packets, are apart by at least one low cycle. Dropped
single beats give no tc_done.

A STATUS beat leaves after the last RESULT beat of every tile that came before
its request and after the tc_done of every refused packet before it. Its union
covers exactly those tiles, the factor flags and the drops before it. Sending
a STATUS beat does not clear the union. When a tile's tc_done falls in the cycle in which a later
beat is taken, the tc_done belongs before that beat.

Requests that meet
------------------

=================================================  ==================================================================
case                                               outcome
=================================================  ==================================================================
load of a tile against the drain of the last       the load waits until the last RESULT beat is taken
tile in the same slot
load and drain in different slots                  both proceed, one beat a cycle each
CONFIG or FACTOR while tiles are in flight         in_ready falls until every earlier tile has had tc_done
STATUS_REQ during a solve                          answered after the earlier tiles' RESULT beats
out_ready low                                      the beat holds, the drain stops, the solve of the other slot goes on; once both slots wait, in_ready falls
in_valid low inside a packet                       the packet waits, with no time-out
FACTOR, kept RHS or STATUS_REQ after an idle time  its first beat waits two cycles at the head
two tiles in flight                                each keeps its own flag set, and tc_error of one never shows the other's flags
STATUS_REQ with tiles in flight                    the beat waits for their tc_done, and its counts include them
CONFIG ahead of a STATUS_REQ                       the beat shows the counts cleared by a valid CONFIG, or with the
                                                   error completion of a discarded one
refused packet ahead of a STATUS_REQ               the beat waits for its tc_done and counts it
CONFIG, tile or refused packet after a STATUS_REQ  not in the beat's counts; from release 1.6 in the next beat's
STATUS_REQ in the cycle of a count event            never happens: a request needs a STATUS_REQ head with no packet in
                                                   progress and both slots idle, a count event needs a CONFIG head, a
                                                   packet in progress or a tile in a slot, and a STATUS_REQ beat
                                                   inside a packet is a dropped beat of that packet
two completions close together                     each is counted once, since a refused packet's tc_done comes after
                                                   that of every earlier tile, and two refused packets' pulses are at
                                                   least one low cycle apart
=================================================  ==================================================================

Reset
-----

The minimum reset is 16 cycles with rst_n low. rst_n is synchronised, so the
block may still take or offer a beat in the first three cycles after rst_n
falls, counting the cycle in which it falls as the first. Such a beat belongs
to the traffic that the reset ends: an input beat is lost, and an output beat
is a true beat of the tile in progress. From the third rising edge after rst_n
falls until reset ends, in_ready, out_valid, tc_done and tc_error are low and
no transfer happens. After reset the block is unconfigured with no factor.
in_ready is high by the sixth rising edge after rst_n rises, so a beat offered
in the first cycle after reset is taken by the seventh.

Scan
----

In functional use scan_en must be 0, and scan_in is ignored. With scan_en at 1
and the clock at 5 ns, each of the 16 chains shifts from scan_in[n] to
scan_out[n]. The chains are built by the layout flow, so the RTL ties
scan_out to 0. The SRAMs take no clock edge in shift. Their contents survive
a shift only when the last pattern shifted in is the block's reset state,
since at the first functional edge after scan_en falls each macro follows
the chip enable that its scan flop holds.

Idle clocking (release 1.1)
===========================

Release 1.0 signed off with its idle standard-cell power at 11.3% of full
load, but its idle-power report showed the SRAM clock pins at the full clock
rate in the idle window, and 1.73 mW of the standard cells' 2.32 mW in the
clock tree above the lane gates (release_1_0, ``idle_power_report.rpt``):

.. code-block:: text

   group                         cells  full load       idle
   clock tree                     1502      5.576      1.732
   standard cells                          20.416      2.316
   SRAM macros, mW                   8     26.889     26.866
   SRAM clock pins, rate of clk              100%       100%

With the macros' typical views the block took 29.2 mW in the idle state,
62% of its 47.3 mW at full load. Release 1.1 gives each macro a clock gate
of its own on its registered chip enable, and puts five groups that rest in
the idle state (factor bank, reciprocal unit, RHS bank, stream_out and the
sequencer's schedule) behind gates near the root. The specification
(section "Clocks and power") describes the result. The runs below took it to
sign-off. All were on the fixed outline and macro placement of release 1.0.

Runs
----

sram_icgx1
   The first clock-tree step hung each SRAM gate, at the ICGx1 that synthesis
   gives it, on the ancestor net that the SRAM clock buffer of release 1.0
   used. On placement estimates the gate took 76 ps at FF and 199 ps at SS
   to drive the 25 fF macro pin, with a slew of 287 ps at SS against the
   clock limit of 45 ps. The larger ICG cells gave 146 ps (ICGx2), 77 ps
   (ICGx4) and 42 ps (ICGx8DC), so the step now sizes the SRAM gates to
   ICGx8DC. Not routed.

sram_on_net
   ICGx8DC gates hung straight on a register net. Six of them shared one
   net of the tree with a long wire to each gate, which slowed that net and
   put the SRAM pins only 2 to 39 ps ahead of the registers' mean at FF on
   the placement estimates. The hold repair then padded 187 buffers in front
   of the macro inputs. Routed: setup +17.9 ps and hold +13.0 ps (flow),
   1,446 hold buffers, 41,282 cells.

sram_feed
   Each SRAM gate gets a feed buffer of its own, beside the driver of the
   chosen net, which takes the long wire. No hold buffer is left at a macro
   input. The whole sign-off of this layout (signoff_r11) passed every check
   but the record, whose power figure fell from 68.4 to 45.7 mW, as
   expected: setup +22.7 ps, hold +9.2 ps. The worst hold path ran from
   in_data[9] into the input skid buffer, whose registers sit on the free
   tree and came 37 ps after the port budget's reference register at FF.

out_valid
   An own check (the locked bench on the placed netlist from X) failed:
   with out_valid behind the output group's gate, it stayed unknown for two
   cycles into reset, until the reset copy had opened the gate. out_valid
   moved to the free clock (commit 3ed3377). The same layout flow then gave
   setup +28.2 ps and hold +13.1 ps (flow), 1,284 hold buffers.

closure_r11a
   Clean checkout of commit 3b1903f, ``make signoff SIGNOFF_FLAGS=--record``:
   SIGNOFF PASS, setup +31.9 ps, hold +11.2 ps, power 45.8 mW. The idle-power
   check failed on the routed layout at 5.7% of full load (1.185 of
   20.938 mW), with 0.918 mW in the clock tree. The tree that stays clocked
   in the idle state had 166 buffers for 154 sinks. 85 of the sinks were the
   inferred gates of the always-on registers, 54 of them on the input skid
   buffer along the north edge, each driving about six flops.

bits_32, bits_16
   Synthesis limited to 32 and to 16 register bits behind an inferred gate
   (``tools/synth.tcl``). Both met the idle target. At 32 bits the skid
   buffer's registers sat deeper behind their gates, later than the
   reference register, and in_data needed 704 hold buffers (2,057 in all).
   16 bits was kept. The free tree then has 72 buffers for 105 sinks, 36 of
   them inferred gates of the always-on registers.

closure_1_1
   Clean checkout of commit d4709c3, ``make signoff SIGNOFF_FLAGS=--record``
   with the own checks: SIGNOFF PASS and every own check passes. 11.5 minutes
   on eight cores. Its figures are in ``signoff.csv``.

Before and after
----------------

Release 1.0 is the release_1_0 run, release 1.1 the closure_1_1 run. Power
is at SS on the routed layout with the workload's activity. SRAM figures
rest on the macros' typical views and are estimates.

=============================================  ============  ============
figure                                         release 1.0   closure_1_1
=============================================  ============  ============
idle standard cells over their full load       11.3%         3.6%
SRAM clock pins in the idle window             100% of clk   no edge
SRAM edges in scan shift                       every cycle   none
idle power of the block, SRAM estimates        29.182 mW     1.703 mW
full load of the block, SRAM estimates         47.305 mW     22.404 mW
full load: clock tree                          5.576 mW      4.304 mW
full load: clock gates                         0.651 mW      0.253 mW
full load: registers                           9.335 mW      9.310 mW
full load: logic                               4.854 mW      4.894 mW
full load: SRAM macros (estimate)              26.889 mW     3.643 mW
idle: clock tree                               1.732 mW      0.433 mW
idle: SRAM macros, leakage (estimate)          26.866 mW     1.031 mW
sign-off power on the workload                 68.396 mW     43.073 mW
flops behind clock gates                       99.0%         99.5%
setup at SS (sign-off)                         +34.0 ps      +34.8 ps
hold at FF (sign-off)                          +11.6 ps      +11.2 ps
hold buffers                                   1,185         1,468
hold buffers at SRAM inputs                    0             0
placed cells                                   40,717        39,501
cell area without macros, fill and taps        7,116.5 um2   6,816.0 um2
synthesised cells (sign-off count)             35,899        35,180
lane stage spread, four lanes                  65.6 ps       80.7 ps
tile_cycles (workload run)                     7,210         7,210
factor_cycles (workload run)                   8,356         8,358
=============================================  ============  ============

Setup gained 0.8 ps. The worst path is a lane path in both (lane 2 stage 3
to stage 4 in closure_1_1). Hold lost 0.4 ps. The worst hold end is a scan
input (u_stream_in.config_field[1][4]/SI), as in release 1.0. The ECO
repairs the routed wires to 13 ps, and sign-off's own extraction reads such
clock-dominated paths a little lower.

The hold buffers grew by 283, nearly all on in_data into the input skid
buffer (560 against 354). Those registers stay on the free tree, and their
gates, each with up to 16 bits behind it, come later at FF than the
reference register that the port budget counts from. The rest are on scan
paths (849) and lane data (7).

The four-lane stage spread came to 80.7 ps against the limit of 83.3 ps:
stage 8 (651.7 ps) is the fast one, and stage 5 (732.4 ps) the slowest. It
is met, with less room than in release 1.0. Lane by lane the spreads are
100.1, 103.6, 118.0 and 80.7 ps. These are not judged, and move from run to
run (``lane_regions.rst``).

The SRAM clock pins come 40 to 55 ps ahead of the registers' mean arrival at
FF on the routed wires (117 to 132 ps against 172 ps), with a slew of 40 ps
at SS.

Report lines
------------

From ``idle_power_report.rpt`` (closure_1_1):

.. code-block:: text

   group                         cells  full load       idle
   clock tree                      913      4.304      0.433
   clock gates                     366      0.253      0.031
     SRAM clock gates                8      0.019      0.004
   registers                      9614      9.310      0.103
   logic                         28608      4.894      0.105
   standard cells                          18.761      0.672

   idle over full load, standard cells                3.6%   limit 5%
   SRAM clock edges in the idle window                   0   limit 0, 8 pins, clk rises 2399 times
   idle power of the block, estimate              1.703 mW   limit 2.5 mW
   full load of the block, estimate              22.404 mW   limit 47.305 mW
   flops behind clock gates                          99.5%   limit 90%, 9562 of 9614 flops

From ``make check-clock-edges`` (rising edges; busy and idle are the
workload's windows, shift 800 cycles of scan shift):

.. code-block:: text

   net                                    kind                busy     idle    shift
   clk                                    free clock          6986     2399      800
   u_group_factor                         group clock         6980        0      800
   u_group_recip                          group clock            0        0      800
   u_group_rhs                            group clock         6986        0      800
   u_group_output                         group clock            8        0      800
   u_group_schedule                       group clock         6980        0      800
   u_lane[0]                              lane clock          6980        0      800
   u_factor_bank.u_pair[0].u_data.ram     SRAM clock pin       967        0        0
   u_rhs_bank.u_slot[0].u_data.ram        SRAM clock pin         0        0        0
   u_rhs_bank.u_slot[1].u_data.ram        SRAM clock pin      1065        0        0
   CLOCK EDGES PASS

From ``make check-sram-retention``: after a factor load, 601 cycles of a
random pattern and 601 of the reset state, every SRAM row read back
unchanged, with no SRAM edge in shift (``SRAM RETENTION PASS``).

From ``gate_timing.rpt`` (``make check-gate-timing``, sign-off's timing
tables of closure_1_1, ps):

.. code-block:: text

   kind   gate                                          setup SS  setup FF   hold SS   hold FF
   SRAM   u_factor_bank.u_pair[1].u_check_gate.gate        295.9     565.5     320.8     155.4
   group  u_group_factor.u_gate.gate                       337.2     571.9     351.4     175.4
   group  u_group_output.u_gate.gate                       357.2     588.6     331.0     158.1
   group  u_group_recip.u_gate.gate                        461.7     638.1     251.8     121.8
   group  u_group_rhs.u_gate.gate                          349.4     581.0     342.3     168.1
   group  u_group_schedule.u_gate.gate                     395.3     600.4     317.7     157.2
   lane   u_lane[1].u_gate.gate                            390.4     604.5     303.2     146.2
   SRAM   u_rhs_bank.u_slot[0].u_data_gate.gate            312.8     578.3     302.4     143.1
   FF  704 input pins, hold timed at 704, worst hold 19.8 ps, setup timed at 704, worst setup 543.3 ps
   hold buffers on the way to an SRAM input: 0
   GATE TIMING PASS

Every group gate's enable keeps at least 337 ps of setup at SS, and every
SRAM gate's at least 296 ps. ``fault-gate-timing`` put a hold buffer in front
of one address bit and the check failed on it.

Not done
--------

- The hold buffers on in_data were not worked on. Clocking the skid
  buffer's gates earlier would take them out.
- The four-lane stage spread was not worked on, and was not run over
  several seeds.
- The SRAM gates' feed buffers stay clocked in the idle state, 0.091 mW of
  the idle clock tree's 0.433 mW in closure_1_1.

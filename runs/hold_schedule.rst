SRAM clock schedule and hold repair
===================================

The signed-off layout of signoff_5 held 4,264 hold buffers, about 2,716 of
them at SRAM inputs (``hold_buffers.rst``). We read the clock arrivals of
that layout at FF and SS with its own SPEF, then changed the clock schedule
of the macros and the way hold is repaired. All runs below are full flows
from the RTL, eight threads, on the commits named.

Macro clocks
------------

The tree builder left the SRAM clock pins on a buffer below the parent of
the nearest leaf. That leaf was one of the deepest, so the macros were
clocked late, not early:

.. code-block:: text

   signoff_5 layout, own SPEF         SS          FF
   mean arrival at the registers      302.5 ps    165.9 ps
   u_factor_bank...u_data.ram/clk     382.5 ps
   u_rhs_bank.u_slot[0].u_data.ram    ...         185.9 ps

   hold at FF, port_enable -> u_rhs_bank.u_slot[0].u_data.ram/ce_in
     158.3  launch clock at the register
      37.7  clock to QN
      25.6  hold6539, hold6540 (BUFx2)
      17.9  inverter
     185.9  capture clock at the macro, 50.0 hold time, 19.5 slack

Every SRAM input wants its 50 ps of hold against a clock that came 20 ps
(FF) to 80 ps (SS) after the launching registers, so repair padded each one
with a chain of buffers. The clock tree script now hangs each SRAM clock
buffer on the ancestor of the nearest leaf where the clock comes closest to
60 ps at FF ahead of the registers' mean (``sram_clock_lead``). A lead of
40 ps (run lead_40) still left 401 buffers at the macros. With 60 ps
(lead_60) none is left:

.. code-block:: text

   lead_60, routed, flow SPEF          SS            FF
   mean arrival at the registers       297.0 ps      162.6 ps
   SRAM clock pins                     219 - 261 ps  105 - 121 ps
   hold at the 704 SRAM inputs         min 25.4 ps, median 49.6 ps, no buffers
   setup at the 704 SRAM inputs        min 275.9 ps (186.9 ps before)

The write, address and enable paths into the macros have the setup slack
for it, and the read path gains the same time.

Overshoot of the repair
-----------------------

With the macros out of the way, 1,769 buffers were left in lead_60. We
repeated the two hold repairs of that run in a scratch session and compared
every end before and after:

- After the clock tree, 569 ends missed the 10 ps margin at FF. The repair
  left them with a median of 19.7 ps (quartiles 17.0 and 21.8) on its own
  estimate. Its 910 buffers (655 BUFx2, 255 BUFx4) add 15.0 ps each at FF
  (median), and legalising moved no slack. So the step of one buffer
  accounts for part of the overshoot.
- At global route only 32 ends missed the margin, but 790 ends gained more
  than 5 ps, 758 of which already met it. The table of the repair shows the
  worst end stuck at 9.54 ps for 11 passes while the buffers grew from 218 to
  709 and 439 cells were resized.
- The global-route estimate moved the slack of the ends by a median of
  -0.3 ps against the placement estimate (quartiles -0.6 and +0.1, at worst
  -23.8 ps), and the clock arrivals by -4.2 ps. Neither the derate nor the
  end slew changed between the two.

The cause is the repair's own reserve. By default it also pads ends that meet
the margin narrowly, to keep slack in hand for wires still to come, and its
estimates did not follow the extraction rules, so the reserve was large.
The fix, in the tools' hook (``tools/layout_hooks.tcl``), has two parts.
Estimates follow the extraction rules, and the repairs before routing pad
only the ends that miss. The ECO stage then repairs hold on the routed wires
up to ``eco_hold_margin``, 13 ps. That is 3 ps above the margin, because
sign-off's own extraction and timer read the clock-dominated scan paths up
to 2.4 ps lower than the flow does (run eco_12 below).

Results
-------

Sign-off ran ``--only slack,electrical,clocks`` on each layout (signoff_5
ran whole). The buffers are counted by tracing each hold buffer to the
endpoints it serves.

=========================  ===========  ========  ========  ========  ========
figure                     signoff_5    lead_60   hook      eco_12    eco_13
=========================  ===========  ========  ========  ========  ========
hold buffers               4,264        1,769     915       1,066     1,185
at SRAM inputs             about 2,716  0         0         0         0
on scan inputs             n/a          848       n/a       640       737
placed cells               43,850       41,355    40,447    40,598    40,717
cell area                  7,417.5 um2  7,214     7,097     7,108     7,116
setup slack, SS            +33.6 ps     +34.6     +34.1     +34.0     +34.0
hold slack, FF             +10.7 ps     +9.5      +9.2      +9.7      +11.6
=========================  ===========  ========  ========  ========  ========

- lead_60 is the clock schedule alone, with the stock repairs.
- hook adds the estimates from the extraction rules, the repair of missed
  ends only, and an ECO to 10 ps. It ran on a copy of the repository.
- eco_12 and eco_13 take the ECO to 12 and 13 ps. eco_13 is adopted.

The remaining buffers sit on scan shift paths (737, between flops on
different clock branches), on ``in_data`` into the input skid buffer (354,
whose registers are clocked behind a gate about 29 ps after the mean that the
port budget counts from) and 94 elsewhere. Idle and full-load power of the
adopted layout are in ``closure.rst``, from its clean-checkout sign-off.

Not checked
-----------

The DRC, LVS, IR and power checks of sign-off ran only in the clean-checkout
run of ``closure.rst``, not on the intermediate layouts. The scan and in_data
buffers were not worked on.

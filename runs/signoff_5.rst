Sign-off from a clean checkout
==============================

``make signoff`` ran on a fresh clone of commit 7137877, with an empty build
folder. It rebuilt the block from the RTL to GDS (ECO stage included, which
found nothing to repair), ran the whole sign-off in both modes and at every
corner, and then the floorplan check and the own target checks on the routed
layout with its SPEF. It took 12.5 minutes on eight cores. The figures equal
those of signoff_3, which ran on the same design before the flow was
committed, so the committed files rebuild the signed-off layout.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 116 s
   PASS  ir           2 of 2 items passed, 498 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS trsm_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   setup/func/SS  0.033553 ns, u_lane[3].lane.stage4_x[24]$_DFF_P_/QN to u_lane[3].lane.stage5_total[34]$_DFF_P_/D
   hold/func/FF   0.010723 ns, u_rhs_bank.queue_data[1][123]$_DFFE_PP_/QN to u_rhs_bank.queue_data[3][116]$_DFFE_PP_/SI
   drop/VDD       2.7386 % (at most 3), 19.2 mV at u_rhs_bank.u_slot[1].u_check.ram
   drop/VSS       2.1214 % (at most 3), 14.8 mV at clkbuf_0_clk
   port_skew/func/SS/clk  0.011642 ns (at most 0.04165); 0 of 528 port registers over

   CHECK FLOORPLAN PASSED
   BALANCE  worst stage 732.0 ps  spread 80.0 ps  limit 83.3 ps
   GATING 9512 of 9606 flops behind a clock gate, 99.0%, limit 90%
   VT SLVT share 0.13%, limit 28%
   POWER idle over full load 12.0%, limit 15%
   SCAN SHIFT PASS

Not applicable: frozen (no ECO against a frozen start yet), antenna (ASAP7
has no antenna rules), rebuilt (no committed views), levels (no hardened
block inside) and faults (no sign-off fault entries; the own checks' faults
run under ``make faults``). The SRAM views are typical only, so timing,
power and IR drop at the macros are estimates.

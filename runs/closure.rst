Closure from a clean checkout
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
3447c9b beside the locked limits, with an empty build folder. It rebuilt the
block from the RTL to the GDS, ran the whole sign-off in both modes at every
corner, and then the floorplan check and the own checks on the routed layout
with its SPEF. It took 13.5 minutes on eight cores. The layout is that of
run eco_13 (``hold_schedule.rst``): the outline is fixed, the SRAMs are
clocked ahead of the registers, and the ECO repaired the last hold on the
routed wires (270 hold buffers, 540 nets routed again, no router fault).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 121 s
   PASS  ir           2 of 2 items passed, 548 s
   PASS  drc          3 of 3 items passed, 591 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trsm_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS   0.034 ns, u_lane[1].lane.stage8_trailing[1]$_DFF_P_ to u_lane[1].lane.stage1_c_infinite$_DFF_P_
   hold/func/FF    0.0116 ns, u_factor_bank.port_data[29]$_DFFE_PP_ to u_factor_bank.port_data[4]$_DFFE_PP_
   IR drop         2.74 % on VDD, 2.06 % on VSS

   CHECK FLOORPLAN PASSED
   BALANCE  worst stage 727.5 ps  spread 65.6 ps  limit 83.3 ps
   GATING 9512 of 9606 flops behind a clock gate, 99.0%, limit 90%
   VT SLVT share 0.15%, limit 28%
   POWER idle over full load 11.3%, limit 15%
   SCAN SHIFT PASS

Against the first clean-checkout sign-off (signoff_5, commit 7137877):

========================  ===============  ===============
figure                    signoff_5        closure
========================  ===============  ===============
verdict                   PASS, 29 checks  PASS, 28 checks
die area (goal 26,200)    26,174 um2       26,174 um2
setup slack, SS           +33.6 ps         +34.0 ps
hold slack, FF            +10.7 ps         +11.6 ps
hold buffers              4,264            1,185
placed cells              43,850           40,717
cell area                 7,417.5 um2      7,116.5 um2
power on the workload     70.07 mW         68.40 mW
idle, standard cells      2.61 mW          2.316 mW
full load, std. cells     21.73 mW         20.416 mW
idle over full load       12.0%            11.3%
IR drop, VDD and VSS      2.74%, 2.12%     2.74%, 2.06%
lane spread, four lanes   80.0 ps          65.6 ps
lane spreads, lanes 0-3   134, 92, 88, 77  80.0, 74.5, 92.7, 65.6 ps
========================  ===============  ===============

signoff_5 counted 29 checks because its record check compared figures. This
run wrote them instead (``--record``), so record is not applicable here, and
``runs/signoff.csv`` now holds these figures. The lock check passed, so the
limits in ``signoff/`` equal the locked ones, the die area goal included.

Open after this run: lane 2's own stage spread of 92.7 ps (``lane_regions.rst``
finds its cause in sizing), the hold buffers on scan shift paths and at the
input skid buffer, and the estimates that rest on the typical-only SRAM views.

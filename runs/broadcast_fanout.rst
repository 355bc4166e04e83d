Broadcast operand and lane-enable fanout
========================================

The factor bank holds one 32-bit broadcast register per lane
(``u_factor_bank.u_broadcast[l]``). All four load the same ``broadcast_next``
and each drives ``issue_a`` of its own lane, which goes straight into
``stage1_a``. The sequencer drives ``broadcast_load``, the ``issue_*``
registers and ``lane_active`` for each lane, and ``trsm_tile`` registers
each lane's gate enable one cycle ahead of its clock gate. We wanted to know
whether placed timing needs the per-lane copies, or whether one shared
broadcast register would serve all four lanes as well.

Layouts
-------

Both layouts were built on copies of the repository at commit 01d1cb3, with
the flow's own Makefile targets on two threads. Synthesis and the flow ran
through detailed placement (``6_detail_place``) and on to global routing
(``8_global_route``). The clock-tree script already held the SRAM clock
schedule of run lead_60 (``hold_schedule.rst``) with the stock hold repairs,
which came into the flow later with the repair changes of eco_13. Placement
does not read it, but the global-route figures went through it.

- ``fanout_lanes`` is the RTL as built, with 128 broadcast registers.
- ``fanout_shared`` has one register for all lanes, loaded when any
  ``broadcast_load`` bit is set:

.. code-block:: diff

   +  logic [31:0] broadcast_shared;
   +
   +  always_ff @(posedge clk) begin
   +    if (|broadcast_load) broadcast_shared <= broadcast_next;
   +  end
   +
      for (genvar l = 0; l < LANES; l++) begin : u_broadcast
   -    always_ff @(posedge clk) begin
   -      if (broadcast_load[l]) broadcast[l] <= broadcast_next;
   -    end
   +    assign broadcast[l] = broadcast_shared;
      end

We read each database as the flow's ``load_stage`` does and traced every net
from its driver through buffers and inverters to its loads, with a script of
the layout tool that is not committed. In the tables below:

- fanout counts the pins on the net itself, loads the functional pins at the
  end of the trace (scan inputs left out);
- a buffer added by layout is a buffer or inverter on the way to a functional
  load that is not in the synthesis netlist, a repair buffer at placement and
  also a hold buffer at global route;
- wire is the half-perimeter length of the net and of every buffered net
  below it, summed;
- slack is the worst setup path at SS through the driver pins of the group,
  with ideal clocks at placement.

Equivalence
-----------

Lanes never load different words in one cycle. Every ``broadcast_load`` bit
is ``last.broadcast`` gated by the lane's own ``on``, and all of them load
the same ``broadcast_next``. The forms differ in which lanes load. While a
block is inverted, only lane 0 loads (``first_lane``), so with one register
lanes 1 to 3 also see the inversion words. Their clocks are stopped during
the inversion, because a factor starts only when both tile slots are idle.
Every slot that issues a term also loads the broadcast word at the same
edge. An inversion word therefore reaches lanes 1 to 3 only on
pass slots (the solve prologue), where ``stage1_a`` takes it but
``fma_special`` passes the addend whatever ``a`` is. By that argument the
shared form is equivalent at the ports but not register for register.
Nothing proves it.

On the shared copy the four-lane bench (``make sim-bench``) passed all 10
runs with ``tile_cycles`` 7,210, and the two-lane bench (``make
sim-lanes2``) all 10 with 14,402. The same bench failed all 10 runs with a
register loaded by ``broadcast_load[1]`` alone, so it does see the broadcast
word.

Placed figures
--------------

Figures from ``6_detail_place`` of both runs:

=========================================  ==================  ==================
figure                                     ``fanout_lanes``    ``fanout_shared``
=========================================  ==================  ==================
broadcast registers, clock gates           128, 22             32, 6
broadcast Q nets, loads on each            128 nets, 1         32 nets, 4
broadcast_next loads on each bit           4                   1
broadcast_load enable nets (loads)         2 (7 and 16)        1 (6)
buffers added by layout, Q trees           3                   44
buffers added by layout, broadcast_next    12                  0
buffers added by layout, broadcast_load    2                   0
wire, Q trees                              1,339 um            3,862 um
wire, broadcast_next                       2,559 um            249 um
longest Q tree of one bit                  78.5 um             170.9 um
setup slack through broadcast Q            +516.7 ps           +447.5 ps
setup slack through broadcast_next         +116.3 ps           +156.0 ps
setup slack through broadcast_load         +415.9 ps           +564.1 ps
setup slack through issue registers        +93.1 ps            +83.1 ps
setup slack through lane gate enables      +644.7 ps           +645.0 ps
worst setup slack of the design, TNS       +39.0 ps, 0         +38.6 ps, 0
synthesised cells, registers               35,907, 9,606       35,784, 9,510
placed cells without taps and macros       38,051              37,743
cell area                                  6,679.7 um2         6,630.0 um2
=========================================  ==================  ==================

The worst path of the design lies in the lanes in both layouts (``stage4_x``
to ``stage5_total``, lane 0 and lane 2). The tightest broadcast path is the
select into the per-lane registers, where the last inverter drives the four
copies of one bit:

.. code-block:: text

   fanout_lanes, 6_detail_place
     26   16.5   89.9   95.6  338.8 ^ rebuffer1830/Y (BUFx3_ASAP7_75t_R)
      1   10.7   96.4  116.5  560.1 ^ _60253_/Y (OA331x2_ASAP7_75t_R)
      4   15.3   95.7   66.2  626.3 v _60254_/Y (INVx2_ASAP7_75t_L)
                107.7   18.6  644.9 v u_factor_bank.broadcast[87]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                              116.3   slack (MET)

With one register the fanout moves behind it. Each bit then spans four
lanes, and repair builds a small tree of buffers for it:

.. code-block:: text

   fanout_shared, 6_detail_place
      2    1.7   43.2   84.5   84.5 v u_factor_bank.broadcast_shared[16]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      2    7.4  117.2   68.7  153.2 ^ _52229_/Y (INVx1_ASAP7_75t_R)
      3   19.2  106.6   93.6  246.7 ^ rebuffer1236/Y (BUFx3_ASAP7_75t_R)
      1    0.7   15.9   72.7  319.4 ^ rebuffer1237/Y (BUFx2_ASAP7_75t_R)
                              447.5   slack (MET)

Lane enables
------------

The RTL of the lane enables is the same in both forms, so their figures show
how much placement alone moves them. Synthesis merges the four
``broadcast_load`` bits into two enables (lane 0, and lanes 1 to 3
together), which drive the 22 clock gates of the per-lane registers. With
one register the single enable is ``last.broadcast`` itself, on 6 clock
gates. The 64 ``issue_*`` registers reach 1,122 loads (1,120 in
``fanout_shared``), up to 102 on ``issue_b_load`` of one lane. They do so
through 85 buffers in ``fanout_lanes`` (42 added by layout) and 70 in
``fanout_shared`` (27). Each lane gate enable drives only its own gate, with
no buffer added, and ``lane_active`` reaches the four enable registers
through two nets without buffers.

Worst setup slack at SS through each lane's issue registers and broadcast
word, at ``6_detail_place``:

=======  ================  =================
lane     ``fanout_lanes``  ``fanout_shared``
=======  ================  =================
0        +106.8 ps         +83.1 ps
1        +157.6 ps         +119.4 ps
2        +105.6 ps         +145.2 ps
3        +93.1 ps          +154.3 ps
=======  ================  =================

Every one of these paths runs from an ``issue_c_index`` register into the
addend class registers (``stage1_c_infinite``, ``stage1_c_nan``). They move
by up to 61 ps from one layout to the other, with unchanged RTL.

Global route
------------

At ``8_global_route`` the clock is propagated and hold has been repaired at
FF. In ``fanout_lanes`` 89 hold buffers sit between the broadcast registers
and ``stage1_a``. Only an inverter lies between the two, and the lane clock
comes later through the lane gate (199.4 ps against 170.8 ps at FF on the
worst of these paths). In ``fanout_shared`` the buffer trees already give
that delay, and only 2 hold buffers were added:

==========================================  ==================  ==================
figure                                      ``fanout_lanes``    ``fanout_shared``
==========================================  ==================  ==================
buffers added by layout, Q trees (hold)     91 (89)             46 (2)
setup slack through broadcast_next          +108.9 ps           +125.1 ps
setup slack through broadcast Q             +431.0 ps           +404.5 ps
hold slack at FF through broadcast Q        +20.4 ps            +32.3 ps
worst setup slack of the design             +28.2 ps            +31.2 ps
worst hold slack of the design              +10.7 ps            +9.6 ps
placed cells without taps and macros        41,355              41,105
cell area                                   7,213.8 um2         7,135.3 um2
==========================================  ==================  ==================

The worst hold path of ``fanout_shared`` (lane 2, ``stage4_x`` to
``stage4_y``) does not touch the broadcast nets.

Decision
--------

We keep the per-lane copies. Placed timing does not need them, and it does
not call for removing them either. The worst path through the broadcast nets
is at least 77 ps clear of the design's worst path in both layouts, and the
placed shared register even gains 40 ps on ``broadcast_next``.

The shared form saves 96 registers, 308 placed cells and 0.7% of the placed
cell area (1.1% and 87 hold buffers at global route). The outline has been
fixed since the freeze, so no die area is gained. That saving is too small to
reopen the frozen RTL. If the RTL is opened for another reason, the
shared register is worth taking, because it is smaller and needs fewer hold
buffers. The RTL is unchanged.

Not checked
-----------

- Neither copy was routed in detail, extracted or signed off. The
  global-route figures rest on the clock-tree script of run lead_60.
- The shared form was not proved equivalent. Coverage, mutants, the formal
  proofs and the four-state reset check were not run on it.
- Each layout was built once. The only measure of placement noise is the
  lane-enable paths above.
- Lane stage balance, idle power and the SRAM paths were not measured on
  either copy.
- Synthesis of the as-built copy gave 35,907 cells, eight more than the
  35,899 recorded at the freeze. We did not look into why.

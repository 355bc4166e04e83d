ECO 1 (release 1.4)
===================

ECO 1 adds the corrected-tile and error-completion counts to STATUS word 1
on the routed database of release 1.3. The RTL, model and bench changes are
patches in ``eco/eco1``, applied to a copy under ``build/eco1/src`` by
``make eco1-src``. This record gives the runs of the ECO script
(``eco/eco1/eco.tcl``), failed ones too, and the figures before and after.

What the ECO adds
-----------------

Synthesis of the patched RTL with the frozen script gave 35,311 cells
against 35,280, and the same registers under the same names, with 32 more:
``corrected_count[15:0]`` and ``error_count[15:0]`` of ``u_ctrl_status``,
each count behind one gate that synthesis inferred for its enable.
``scripts/eco_patch.py`` takes from that netlist the new registers, their
two gates and the 211 cells in front of their data and enable pins, up to
the outputs of start registers and the out_ready port. The word-1 bits of
the STATUS beat need no new register: release 1.3 already keeps the 32
flops of ``status_words[63:32]``, loaded with zero at every STATUS request,
and the patch connects their data inputs to the counts (finding L4 of
``doc/design_review.rst``).

The script then works on the routed database of release 1.3
(``build/flow/final/trsm_tile.odb``, GDS ``1ea2bfc6871c``):

- The fill is taken out, and the start without fill is written for
  sign-off's frozen items. Every start cell is locked and dont-touch.
- Each new cell starts at the mean place of the cells that it connects to,
  found by relaxation; legalisation moved none more than 8.5 um.
- Each new register and gate takes the scan enable net of its nearest start
  cell of the same kind.
- Each gate is fed from the free-root net, of the six nearest to it, that
  puts its registers closest to the mean arrival of the port registers. The
  counts take out_ready, so they are port registers. Both gates took
  ``port_clock_3``, the net of the input port registers' gates, at -30.0
  and -26.1 ps from the mean on the script's estimate.
- Two registers of one gate and a lockup latch clocked from that gate go in
  at the scan-in end of every chain (latches ``scan_lockup_10`` to
  ``scan_lockup_25``).
- Two rounds of repair and routing follow. Repairs touch only new cells and
  nets; the second round times the design on wires extracted from the
  first, and its last hold repair may also buffer start nets.
- Fill is placed afresh before each routing round.

Runs
----

======  ==============================================================  ========  ======  =============================================
run     change                                                          flow WNS  hold    result
======  ==============================================================  ========  ======  =============================================
eco1_a  one repair round, gates of one drive as synthesis gave them     -20.4     +12.8   clock slew 276 ps at SS at the new registers
eco1_b  gates of four drives                                            -23.4     +12.7   slew 76 ps; repair timed on estimates only
eco1_c  gates of five drives, two rounds                                +21.2     +10.5   second round read stale parasitics
eco1_d  second round reads the first round's extraction                 +41.6     +12.8   sign-off FAIL: equiv, parasitics, power, ir,
                                                                                          goals; hold +3.6 ps at FF
eco1_e  names escaped, reference netlist, tie nets kept, 25 ps hold     +33.3     +13.1   a hold buffer on the out_ready net cut a start
        margin on new paths, start nets free for the last hold repair                     path's setup
eco1_f  every start net dont-touch while the new logic is repaired      +41.6     +12.8   sign-off PASS but for record
======  ==============================================================  ========  ======  =============================================

"flow WNS" and "hold" are the flow's own final timing (``11_final.log``) in
ps. Causes and fixes:

- eco1_a: the gate drove its 16 registers and a latch with no tree below
  it. At 276 ps of clock slew, clock-to-output took 168 ps, and the
  incrementer that synthesis built as a chain of 13 OR gates missed by
  20 ps. The tree builder does not run in an ECO, so the gates are sized up
  (``ICGx5``, 60 ps of slew at SS, 17 ps at FF).
- eco1_c: ``extract_parasitics`` alone does not time the design on the new
  wires. The script now writes the extraction and reads it back for both
  corners before the second round.
- eco1_d: sign-off's equiv found two start gates whose names the patched
  synthesis had given to other gates, because it numbers its gates afresh.
  The reference netlist for equiv (``build/eco1/reference.v``) is the
  patched netlist with each gate renamed after the start gate that clocks
  the same registers. New registers had been named with bare brackets,
  which the extracted parasitics could not match, and are now escaped as
  the database keeps the start's names. Sign-off counted the 32 tie cells
  of the old zero word as removed once their nets were gone; they now keep
  their nets, without a load. Hold from the counts into the STATUS beat's
  register read +3.6 ps in sign-off against +12.8 ps in the flow: the
  counts are clocked 43 ps ahead of that register. New paths are now
  repaired to 25 ps of hold.
- eco1_e: the new logic reads out_ready behind the port's buffer. A hold
  buffer for a new path went onto that shared net and took 8 ps of setup
  from the start path out_ready to ``clockgate$_135`` (33.3 ps). Start
  nets are now dont-touch while the new logic is repaired, so its buffers
  go on its own nets.

The gates' extra load on ``port_clock_3`` makes the input port registers on
that net a little later, which took in_data hold below the flow's margin on
some bits. The last hold repair of the second round puts 15 buffers on
those paths.

Figures of eco1_f
-----------------

===================================  =============  =============  ==============
figure                               release 1.3    eco1_f         target
===================================  =============  =============  ==============
setup at SS / hold at FF (ps)        +45.3 / +11.5  +45.4 / +12.5  +40 / +10
start cells moved, removed           n/a            0, 0           0, 0
cells added (flow count)             n/a            314            600
nets rerouted (sign-off)             n/a            477            1,000
placed cells (flow count)            38,827         39,141         n/a
standard-cell area (um2)             6,791.4        6,829.1        6,859.3
four-lane stage spread (ps)          45.7           45.6           50
scan chains                          604 or 605     606 or 607     every new flop
lockup latches                       10             26             n/a
flops behind clock gates             99.5%          99.5%          99%
idle share / block idle              3.7% / 1.729   3.8% / 1.735   5% / 2.5 mW
hold buffers total / scan / in_data  320/102/173    373/102/188    500/150/200
===================================  =============  =============  ==============

The gated share counts 9,646 of 9,698 flops; the 52 ungated flops are
those of release 1.3. The scan shift simulation passed through every chain
of the ECO netlist (``make eco1-checks``).

Worst paths through the new logic of eco1_f, from the flow's timer on the
final extraction (``make eco1-paths``, both corners loaded), in ps:

.. code-block:: text

   setup  eco1_clockgate_141/ENA                         49.66  from out_ready
   setup  u_ctrl_status.corrected_count[15]$_DFFE_PP_/D  52.26  the incrementer
   setup  u_ctrl_status.error_count[15]$_DFFE_PP_/D      63.30
   hold   u_stream_out.status_words[45]$_DFFE_PP_/D      40.26  after the hold buffers
   hold   u_ctrl_status.error_count[1]$_DFFE_PP_/D       51.12
   hold   eco1_clockgate_141/ENA                         99.18

Sign-off's worst setup (+45.4 ps, a lane path) and hold (+12.5 ps, an
in_data path) both lie outside the new logic.

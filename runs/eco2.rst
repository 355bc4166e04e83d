ECO 2 (release 1.6)
===================

ECO 2 clears both counts of STATUS word 1 at each STATUS beat's snapshot.
The RTL, model, bench and case changes are patches in ``eco/eco2``, applied
to a copy under ``build/eco2/src`` by ``make eco2-src``. The layout change is
metal only, on release 1.5's routed database (``build/flow/final``, rebuilt
byte for byte: GDS ``6f7368b05694``, DEF ``60ad043bc03b``), through the spare
groups that release 1.5 placed. This record gives the ECO script's queries,
the spares chosen, the nets rerouted and every run, failed ones too.

The clear and its loads
-----------------------

The script (``eco/eco2/eco.tcl``, query step) finds the 32 count registers
by name, the gate of each count above its registers, and each gate's enable
cell. The net that both enable cells take is the reset-or-valid-CONFIG net,
driven by an OR2 of the reset and valid-CONFIG terms. The counts' clear is
the inverter of that net (through one repair buffer) whose loads lie in
front of count registers. Its log on the release 1.5 database:

.. code-block:: text

   ECO corrected count: 16 registers behind clockgate$_140, enable from _38776_ (AO221x1_ASAP7_75t_L)
   ECO error count: 16 registers behind clockgate$_141, enable from _38795_ (OA332x1_ASAP7_75t_L)
   ECO reset-or-valid-CONFIG net _11568_ (OR2x2_ASAP7_75t_L), 2 nets with its buffers
   ECO counts' clear driven by rebuffer1707 (INVx4_ASAP7_75t_R) from net3347
   ECO clear loads: 32 of counts, 6 of other registers
   ECO   keeps the old clear: _39512_/B -> u_ctrl_status.status_union\[6\]$_DFFE_PP_
   ECO   keeps the old clear: _39510_/B1 -> u_ctrl_status.status_union\[5\]$_DFFE_PP_
   ECO   keeps the old clear: _39510_/A1 -> u_ctrl_status.status_union\[5\]$_DFFE_PP_
   ECO   keeps the old clear: _39508_/B -> u_ctrl_status.status_union\[4\]$_DFFE_PP_
   ECO   keeps the old clear: _39503_/B1 -> u_ctrl_status.status_union\[2\]$_DFFE_PP_
   ECO   keeps the old clear: _39503_/A1 -> u_ctrl_status.status_union\[2\]$_DFFE_PP_
   ECO count loads on the reset-or-valid-CONFIG net itself: _39599_/B, _39589_/B, _39569_/A
   ECO enable pins on it: _38795_/C1, _38795_/B1, _38795_/A1, _38776_/C
   ECO status_request _11245_ from _38450_ (AND3x2_ASAP7_75t_R), 10 pins

Two findings go beyond the plan. Six of the clear's 38 loads are not
counts' but status_union bits 2, 4, 5 and 6, and they keep the old clear.
Three error-count bits take the reset-or-valid-CONFIG net itself rather than
the clear, so they must take the new OR too. status_request is the enable of
the gates that clock ``u_stream_out.status_words``, and it loads the D logic
of status_valid, which the script checks.

Spares chosen
-------------

The OR of the reset-or-valid-CONFIG net and status_request is a NOR2 and an
inverter. The NOR2 feeds three inverting cells, so that no spare drives more
than four pins: an inverter into the clear driver alone (the counts'
slowest path runs through it), an inverter into the two enable cells' pins
(OA332 A1, B1 and C1, AO221 C; each enable cell drives its gate alone, so
its pins move and no OR is needed ahead of a gate), and the group's NAND2
with input B held high as an inverter into the three count loads of the
reset-or-valid-CONFIG net. The six union loads take the old clear from an
inverter of the reset-or-valid-CONFIG net in the group nearest to them.
The plan (``wires.py plan``) scores every group by the farthest distance
(x plus y, um) from each spare to the logic it joins, and takes the best:

==================  ==========  ===============================================  ======================
spare               group       role                                             farthest reach
==================  ==========  ===============================================  ======================
spare_5_7_nor0      spare_5_7   NOR2 of reset-or-valid-CONFIG and status_request  17.5 um
spare_5_7_inv0      spare_5_7   inverter into the clear driver                   17.5 um
spare_5_7_inv1      spare_5_7   inverter into the enable cells                   17.5 um
spare_5_7_nand0     spare_5_7   NAND2, B held high, into three count loads       17.5 um
spare_4_6_inv1      spare_4_6   inverter, the old clear of the union loads       16.1 um
==================  ==========  ===============================================  ======================

The next groups for the OR scored 31.5 um (spare_4_8) and 33.3 um
(spare_3_7). Five spare cells are used, against the plan's six, because the
enable pins move instead of taking ORs of their own. The spare report of the
ECO layout (``trsm_tile_spares.rpt`` of the hand-off) marks them with their
new nets.

Cuts and routing
----------------

``wires.py cut`` takes the start wires off every pin that moves. Where the
M1 and M2 wires at a pin serve only pins that all move to one new net, they
are taken off with the via to M3 above them (a cut on M2), which frees the
pin; otherwise only the via onto the pin is taken off (a cut on M1). Sixteen
pins were cut on M2 and four on M1. The route (``eco/eco2/route.tcl``) reads
the cut design, holds every other net as special wiring, closes M6 and M7
round the change with 8,958 blockages that leave every existing wire there
free, keeps the new nets to M2 to M5, and makes the pin changes inside an
incremental global route, so that the router goes on from the start wires.
The nets cut on M2 are routed with the change, so that the router can mend a
stub that the cut leaves with too little metal. Round the start
wires of status_request that reach its driver only above M5 (a via stack to
M6 and M7 at (94.5, 123.5) um, 3.6 um from the new NOR2), M2 to M5 are
closed too, one spacing clear of every wire, so that the branch meets the
part of the route below M6. The route ends with a check of the whole
design once the blockages are gone; it finds one dead end, on the tie net
spare_5_7_tiehi, where the cut on M1 left the start wire that ran to the
NAND2's pin. ``nets_changed.txt``:

.. code-block:: text

   net                    start   kept   lost  added  layers lost              layers added
   _11245_                   111    111      0     10  -                        M1 M2 M3 M4
   _11568_                    25      7     18     67  M1 M2 M3 M4 M5           M1 M2 M3 M4
   eco2_clear_nor              0      0      0      7  -                        M1 M2
   eco2_clear_or               0      0      0     15  -                        M1 M2 M3 M4
   eco2_count_or               0      0      0     35  -                        M1 M2 M3 M4
   eco2_enable_or              0      0      0     66  -                        M1 M2 M3 M4
   eco2_old_clear              0      0      0     32  -                        M1 M2 M3 M4
   net1707                   275    239     36      1  M1 M2 M3 M4 M5           M5
   net3347                   120     82     38      0  M1 M2 M3 M4 M5           -
   spare_4_6_tielo            74     73      1      0  M1 M2                    -
   spare_5_7_tiehi            20     19      1      0  M1 M2                    -
   spare_5_7_tielo            73     16     57     58  M1 M2 M3 M4              M1 M2 M3
   12 nets rerouted, 0 with a change above M5
   _11245_: the new wires meet 2 start shapes that reach the driver below M6 and 0 that reach it only above M5
   _11568_: the new wires meet 3 start shapes that reach the driver below M6 and 0 that reach it only above M5

(``_11245_`` is status_request, ``_11568_`` the reset-or-valid-CONFIG net;
the table is written by ``make eco2`` into
``build/eco2/flow/nets_changed.txt``.)

Worst paths through the spares
------------------------------

``make eco2-paths`` on the ECO layout, the flow's timer on the final
extraction (slack in ps):

.. code-block:: text

   spare_5_7_nor0     max  slow      15.6 ps  u_stream_out.skid_valid$_SDFFE_PP0P_/QN -> clockgate$_141/ENA
   spare_5_7_nor0     min  fast     143.1 ps  u_stream_in.head[156]$_DFFE_PP_/QN -> u_ctrl_status.error_count[12]$_DFFE_PP_/D
   spare_5_7_inv0     max  slow      44.9 ps  u_stream_out.skid_valid$_SDFFE_PP0P_/QN -> u_ctrl_status.error_count[1]$_DFFE_PP_/D
   spare_5_7_inv0     min  fast     164.0 ps  u_stream_in.head[156]$_DFFE_PP_/QN -> u_ctrl_status.error_count[15]$_DFFE_PP_/D
   spare_5_7_nand0    max  slow     123.8 ps  u_stream_out.skid_valid$_SDFFE_PP0P_/QN -> u_ctrl_status.error_count[2]$_DFFE_PP_/D
   spare_5_7_nand0    min  fast     143.1 ps  u_stream_in.head[156]$_DFFE_PP_/QN -> u_ctrl_status.error_count[12]$_DFFE_PP_/D
   spare_5_7_inv1     max  slow      15.6 ps  u_stream_out.skid_valid$_SDFFE_PP0P_/QN -> clockgate$_141/ENA
   spare_5_7_inv1     min  fast     181.9 ps  u_stream_in.head[156]$_DFFE_PP_/QN -> clockgate$_141/ENA
   spare_4_6_inv1     max  slow     185.5 ps  u_stream_out.skid_valid$_SDFFE_PP0P_/QN -> u_ctrl_status.status_union[5]$_DFFE_PP_/D
   spare_4_6_inv1     min  fast     142.0 ps  u_stream_in.config_fresh$_DFF_P_/QN -> u_ctrl_status.status_union[2]$_DFFE_PP_/D

The worst path through the change starts at the output skid buffer's valid
flag, which decides a valid CONFIG, and reaches the error count's gate
enable through the NOR2, the inverter and the OA332. status_request itself
arrives about 80 ps before the reset-or-valid-CONFIG net. In the start the
same enable had 149.5 ps on the flow's timer, and the two gate delays of the
OR take about 134 ps of it. Sign-off reads that endpoint at +43.4 ps of
setup at SS (``timing/func/SS/sta.tsv`` of trsm_tile-eco2, worst from the
out_ready port), against the flow timer's 15.6 ps; the 28 ps between the
two timers on this path was not traced. Sign-off's worst setup of the whole
design is +43.2 ps, as in release 1.5.

Runs
----

All runs are on release 1.5's routed database, in this working tree (the
ECO script was not yet committed). "viol." is what the router left.

=======  =================================================================  =================================================
run      change                                                             result
=======  =================================================================  =================================================
eco2_a   edits on the routed database, a plain detailed route, no net held  new wire on M6 and M7; two neighbours moved, one on
                                                                            M5 to M7; cut nets lost their whole dead branches
eco2_b   incremental global route, every ECO net limited to M2 to M5         nets with M6/M7 wires routed anew (status_request
                                                                            kept 34 of 111 elements)
eco2_c   scratch design from DEF, every other net held, cuts on M1 only     no access to _39503_/B1 under the start's via stack
eco2_d   scratch, nets that gain a branch split at the part below M6        the router redrew the split parts; 26 violations
eco2_e   a pin on the start wire of status_request as the branch's target   no access point: the held wire lies under it
eco2_f   scratch, whole nets, blockages on M6 and M7                        start wires kept; new nets took M6 and M8 through
                                                                            gaps; fixed by routing layers and per-net layers
eco2_g   route in the database, the cut nets' pins changed in the session  net1707 routed anew, M6 and M7 changed
eco2_h   cuts from DEF, incremental route, cut nets held                    5 to 7 violations: stubs of M2 cuts under min area,
                                                                            shorts of the union's new net
eco2_i   nets cut on M2 routed; old clear a NOR2 of the two terms, new      no violation; flow setup -79.8 ps at the error
         clear a NAND2 of the old clear and an inverted request             gate's enable
eco2_j   NOR2 of the reset-or-valid-CONFIG net and status_request, one      flow setup +2.3 ps (inverter with 137 ps slew)
         inverter for all eight pins
eco2_k   rings of blockages round status_request's wires above M5           300 violations, status_request routed anew; dropped
eco2_l   three inverting cells after the NOR2                               no violation; flow +16.7 ps, sign-off +43.2 ps;
                                                                            status_request's branch meets wires above M5
eco2_m   M2 to M5 closed round status_request's wires that reach the        branch meets the part below M6; only the tie
         driver only above M5, near the new pin (adopted)                   net's dead end left; flow +15.6 ps
=======  =================================================================  =================================================

Frozen items
------------

Sign-off's frozen check compares the ECO layout with release 1.5's routed
DEF: ports, placement, base layers, clock tree, pins, pin order and outline
are kept, and M6 to M9 and V5 to V8 are unchanged (15 of 15 items). Its
figures: 0 cells added, removed, moved and resized, 12 nets rerouted. The
kit has no antenna rules, so sign-off's antenna check is not applicable.

Open
----

- The nets cut on M2 (the reset-or-valid-CONFIG net, the repair buffer's
  net, the clear and one tie net) lose their start wires to the moved pins
  beyond the cut, on M1 to M5, where the router mended the stubs: a changed
  net does not keep every start wire. It is an open item of the README.
- The flow's timer reads 15.6 ps of setup at the error gate's enable, where
  sign-off reads +43.4 ps; the gap was not traced.

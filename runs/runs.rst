Layout runs
===========

Every run of trsm_tile past placement is listed here, failed ones too. Slack
is in ps, setup at SS and hold at FF, from sign-off where it ran and from the
router's own timing on global routes (GR) where it did not. The commit is the
one checked out at the time. r1 to r5 ran with the flow changes of the
commits after afb3af5 in the working tree as they grew, and r6 and r7 on a
copy of it (``release_1_9.rst``). The flow's own changes were not yet committed
in any of these runs before signoff_5, nor in lead_40 to eco_12, which ran
with the changes of the next commit in the working tree (fl: the flow's own
timing on its extraction). sram_icgx1, sram_on_net, bits_32 and bits_16
also ran with the next commit's change in the working tree. closure_r11a
signed off, but its idle-power check failed. scan_a to port_d ran with
flow changes in the working tree on top of f7ebea9 (``scan_order.rst``),
and seed_2 with the flow of the release in the working tree. The seed runs
used four or three threads. Overflow counts gcell edges over their real capacity.
eco1_a to eco1_f ran with the ECO script and make rules of commit ef851f4, as they grew, in the working tree on top of 5fd7a47. spares_a to spares_g and spares_i ran
with the flow changes of the commits after them (2f388f0 to dc45147) in the
working tree or on a copy of it, spares_h and spares_none on copies with
one setting changed, and spares_j to spares_n with the changes of commit
0822ad2 as they grew (``spares.rst``). ports_a to ports_c ran with the
changes of commit 6f99ecd as they grew, on a copy of the working tree. eco2_a
to eco2_k ran the ECO 2 script as it grew in the working tree on release
1.5's routed database (``eco2.rst``), and eco2_l to eco2_record2 the committed script of the commit given. a800 to f800, flow_d, flow_e, flow_g, _h and the seed runs of release 1.7 ran with the changes of the next commits in the working tree (``release_1_7.rst``). DRC counts the deck's markers, or the router's where the run stopped there.
Cell area leaves out macros, fill and taps, and from release 1.5 holds the
spare cells (113.7 um2). The figure of route_pairs
still holds the taps.

=============  ==========  =======  ===============================  =========  ===  =========  ========  =====  ==========
run            date        commit   reached                          WNS        TNS  hold WNS   overflow  DRC    cell area
=============  ==========  =======  ===============================  =========  ===  =========  ========  =====  ==========
place_1        2026-12-22  33b5516  detailed placement               +46.5 pl   0    n/a        n/a       n/a    6,505 um2
grid_m8        2026-12-22  f5a56f5  grid stage, PDN-0179             n/a        n/a  n/a        n/a       n/a    n/a
route_pairs    2026-12-22  f5a56f5  detailed route, 12 markers       +14.0 GR   0    +10.9 GR   0         12     7,540 um2
signoff_1      2026-12-22  6cb7af6  whole sign-off, stopped          n/a        n/a  n/a        0         n/a    n/a
signoff_2      2026-12-22  6cb7af6  whole sign-off, FAIL             +31.3      0    +10.0      0         2,200  7,432 um2
stacks_4       2026-12-22  d49959d  sign-off ``--only``, FAIL        +36.3      0    +11.1      0         45     7,420 um2
straps_6       2026-12-22  d49959d  detailed route, 1,440 markers    +23.9 GR   0    +10.5 GR   0         1,440  n/a
straps_5       2026-12-22  d49959d  sign-off ``--only``, FAIL        +32.9      0    +10.9      0         61     7,418 um2
end_caps       2026-12-23  d49959d  sign-off ``--only drc``, PASS    n/a        n/a  n/a        0         0      7,418 um2
signoff_3      2026-12-23  f09566d  whole sign-off, PASS             +33.6      0    +10.7      0         0      7,418 um2
signoff_4      2026-12-23  f09566d  whole sign-off, PASS             +33.6      0    +10.7      0         0      7,418 um2
signoff_5      2026-12-23  7137877  clean checkout, whole, PASS      +33.6      0    +10.7      0         0      7,418 um2
hold_limited   2026-12-23  549ae69  whole sign-off on a copy, PASS   +33.0      0    +5.0       0         0      7,336 um2
lead_40        2026-12-23  01d1cb3  detailed route, ECO              +27.7 fl   0    +10.9 fl   0         0      7,219 um2
lead_60        2026-12-23  01d1cb3  sign-off ``--only``, PASS        +34.6      0    +9.5       0         0      7,214 um2
hook           2026-12-23  01d1cb3  sign-off ``--only`` on a copy    +34.1      0    +9.2       0         0      7,097 um2
eco_12         2026-12-23  01d1cb3  sign-off ``--only``, PASS        +34.0      0    +9.7       0         0      7,108 um2
eco_13         2026-12-23  ce25085  sign-off ``--only``, PASS        +34.0      0    +11.6      0         0      7,116 um2
fanout_lanes   2026-12-23  01d1cb3  global route on a copy           +28.2 GR   0    +10.7 GR   0         n/a    7,214 um2
fanout_shared  2026-12-23  01d1cb3  global route on a copy           +31.2 GR   0    +9.6 GR    0         n/a    7,135 um2
base_s1-5      2026-12-23  01d1cb3  GDS on copies, five seeds        +30.8 fl   0    +6.6 fl    0         0      n/a
regions_s1-5   2026-12-23  01d1cb3  GDS on copies, five seeds        +29.4 fl   0    +8.8 fl    0         0      n/a
head_s1-2      2026-12-23  f7c5983  GDS on copies, two seeds         n/a        n/a  n/a        0         0      n/a
closure        2026-12-23  3447c9b  clean checkout, whole, PASS      +34.0      0    +11.6      0         0      7,116 um2
release_1_0    2026-12-23  7d544a0  clean checkout, release, PASS    +34.0      0    +11.6      0         0      7,116 um2
sram_icgx1     2026-12-23  09a9051  clock tree, estimates            n/a        n/a  n/a        n/a       n/a    n/a
sram_on_net    2026-12-23  09a9051  final database                   +17.9 fl   0    +13.0 fl   0         0      7,172 um2
sram_feed      2026-12-23  db5f8d0  final database                   +17.8 fl   0    +13.1 fl   0         0      7,147 um2
signoff_r11    2026-12-23  db5f8d0  whole sign-off, FAIL (record)    +22.7      0    +9.2       0         0      7,147 um2
out_valid      2026-12-23  3ed3377  final database                   +28.2 fl   0    +13.1 fl   0         0      7,174 um2
closure_r11a   2026-12-23  3b1903f  clean checkout, whole, PASS      +31.9      0    +11.2      0         0      7,174 um2
bits_32        2026-12-23  3b1903f  final database                   +30.0 fl   0    +13.1 fl   0         0      6,869 um2
bits_16        2026-12-23  3b1903f  final database                   +29.2 fl   0    +12.9 fl   0         0      6,816 um2
closure_1_1    2026-12-23  d4709c3  clean checkout, whole, PASS      +34.8      0    +11.2      0         0      6,816 um2
release_1_1    2026-12-23  e12ab06  clean checkout, release, PASS    +34.8      0    +11.2      0         0      6,816 um2
release_1_1b   2026-12-23  051bf3c  clean checkout, release, PASS    +34.8      0    +11.2      0         0      6,816 um2
scan_a         2026-12-23  f7ebea9  global route                     +25.1 GR   0    +10.0 GR   n/a       n/a    n/a
port_b         2026-12-23  f7ebea9  whole sign-off, FAIL             +30.9      0    +12.1      0         0      6,778.9 um2
port_c         2026-12-23  f7ebea9  clock tree, stage check          n/a        n/a  n/a        n/a       n/a    n/a
port_d         2026-12-23  f7ebea9  whole sign-off, FAIL (record)    +41.6      0    +12.0      0         0      6,769.5 um2
closure_1_2    2026-12-23  c56dfbf  clean checkout, record, PASS     +41.6      0    +12.0      0         0      6,769.5 um2
release_1_2    2026-12-23  7c64038  clean checkout, release, PASS    +41.6      0    +12.0      0         0      6,769.5 um2
seed_2         2026-12-23  f7ebea9  GDS, ``--only slack``, PASS      +38.8      0    +10.2      n/a       n/a    6,802 um2
seed_3         2026-12-23  7c64038  GDS, ``--only slack``, PASS      +36.7      0    +11.8      n/a       n/a    6,763 um2
seed_4         2026-12-23  7c64038  GDS, ``--only slack``, PASS      +38.9      0    +11.4      n/a       n/a    6,714 um2
base_1_2       2026-12-23  5c50789  GDS on a clean clone             +39.4 fl   0    +13.1 fl   0         n/a    6,769 um2
e1 to fin_s4   2026-12-23  5c50789  GDS on copies, 22 runs, 2 FAIL   +9.5 to    0    +12.9 to   0         n/a    6,722 to
                                    at the clock tree stage          +41.5 fl        +13.1 fl                      6,829 um2
lane_1         2026-12-23  59b0204  whole sign-off, FAIL (clocks)    +45.3      0    +11.7      0         0      6,791.3 um2
ports_1        2026-12-23  3f8b11c  sign-off ``--only``, PASS        +45.3      0    +11.5      n/a       n/a    n/a
closure_1_3    2026-12-23  c7d115a  clean checkout, record, PASS     +45.3      0    +11.5      0         0      6,791.4 um2
release_1_3    2026-12-23  8712a79  clean checkout, release, PASS    +45.3      0    +11.5      0         0      6,791.4 um2
seed13_2       2026-12-23  c7d115a  GDS, ``--only slack,clocks``,    +37.3      0    +10.6      n/a       n/a    6,796 um2
                                    PASS
seed13_3       2026-12-23  c7d115a  GDS, ``--only slack,clocks``,    +42.2      0    +12.0      n/a       n/a    6,830 um2
                                    PASS
seed13_4       2026-12-23  c7d115a  GDS, ``--only slack,clocks``,    +40.1      0    +12.3      n/a       n/a    6,766 um2
                                    PASS
rebuild_1_2    2026-12-23  5c50789  GDS on a clean clone             n/a        n/a  n/a        n/a       n/a    n/a
eco1_a         2026-12-24  5fd7a47  ECO final, flow timing           -20.4 fl   -35  +12.8 fl   n/a       0      6,828 um2
eco1_b         2026-12-24  5fd7a47  ECO final, flow timing           -23.4 fl   -50  +12.7 fl   n/a       0      6,826 um2
eco1_c         2026-12-24  5fd7a47  ECO final, flow timing           +21.2 fl   0    +10.5 fl   n/a       0      6,825 um2
eco1_d         2026-12-24  5fd7a47  whole sign-off, FAIL             +45.3      0    +3.6       0         0      6,826.5 um2
eco1_e         2026-12-24  5fd7a47  ECO final, flow timing           +33.3 fl   0    +13.1 fl   n/a       0      6,829 um2
eco1_f         2026-12-24  5fd7a47  whole sign-off, FAIL (record)    +45.4      0    +12.5      0         0      6,829.1 um2
eco1_record    2026-12-24  e3e4f91  whole sign-off, record, PASS     +45.4      0    +12.5      0         0      6,829.1 um2
release_1_4    2026-12-24  ea5cf35  clean checkout, release, PASS    +45.4      0    +12.5      0         0      6,829.1 um2
spares_a       2026-12-24  3f705ba  clock tree, stopped              n/a        n/a  n/a        n/a       n/a    n/a
spares_b       2026-12-24  3f705ba  sign-off ``--only``, FAIL        +43.6      0    +11.0      n/a       n/a    n/a
spares_c       2026-12-24  3f705ba  final database                   +20.2 fl   0    +13.1 fl   n/a       0      n/a
spares_d       2026-12-24  3f705ba  sign-off ``--only``, PASS        +25.3      0    +11.4      n/a       n/a    n/a
spares_e       2026-12-24  3f705ba  sign-off ``--only``, FAIL        +35.0      0    +10.7      n/a       n/a    n/a
spares_f       2026-12-24  3f705ba  sign-off ``--only``, PASS        +33.6      0    +11.8      n/a       n/a    n/a
spares_g       2026-12-24  a96a7d7  whole sign-off, PASS; own        +40.6      0    +11.8      0         0      6,909.1 um2
                                    lane check FAIL
spares_h       2026-12-24  b917a73  sign-off ``--only``, PASS        +40.6      0    +11.8      n/a       n/a    n/a
spares_none    2026-12-24  a96a7d7  sign-off ``--only``, PASS        +30.9      0    +11.8      n/a       n/a    n/a
spares_i       2026-12-24  11f9f67  whole sign-off, PASS             +40.5      0    +11.5      0         0      6,909.1 um2
closure_1_5a   2026-12-24  4736ace  clean checkout, record, PASS     +40.5      0    +11.5      0         0      6,909.1 um2
release_1_5a   2026-12-24  cddb124  clean checkout, release, PASS;   +40.5      0    +11.5      0         0      6,909.1 um2
                                    LEF compare FAIL
spares_j       2026-12-24  cddb124  clock tree, stage check          n/a        n/a  n/a        n/a       n/a    n/a
spares_k       2026-12-24  cddb124  sign-off ``--only``, FAIL        +44.3      0    +11.4      n/a       n/a    n/a
spares_l       2026-12-24  cddb124  sign-off ``--only``, FAIL        +40.3      0    +10.4      n/a       n/a    n/a
spares_m1      2026-12-24  cddb124  sign-off ``--only``, FAIL        +40.3      0    +7.2       n/a       n/a    n/a
spares_m2      2026-12-24  cddb124  sign-off ``--only``, PASS        +40.3      0    +2.8       n/a       n/a    n/a
spares_m       2026-12-24  cddb124  sign-off ``--only``, PASS        +40.3      0    +10.2      n/a       n/a    n/a
spares_n       2026-12-24  cddb124  final database                   +35.9 fl   0    +12.6 fl   n/a       0      n/a
closure_1_5    2026-12-24  71ba1f7  clean checkout, record, PASS     +40.3      0    +10.2      0         0      6,962.4 um2
release_1_5    2026-12-24  4a439dd  clean checkout, release, PASS;   +40.3      0    +10.2      0         0      6,962.4 um2
                                    own hold buffers and read-back
                                    FAIL
ports_a        2026-12-24  571a3de  clock tree, stage check          n/a        n/a  n/a        n/a       n/a    n/a
ports_b        2026-12-24  571a3de  final database                   +30.6 fl   0    +12.9 fl   n/a       0      n/a
ports_c        2026-12-24  571a3de  sign-off ``--only``, PASS        +43.2      0    +12.1      n/a       0      n/a
closure_1_5b   2026-12-24  6f99ecd  clean checkout, record, PASS     +43.2      0    +12.1      0         0      6,953.3 um2
release_1_5b   2026-12-24  014492d  clean checkout, release, PASS;   +43.2      0    +12.1      0         0      6,953.3 um2
                                    every own check PASS
eco2_a         2026-12-24  3d53716  ECO route, M6/M7 used, FAIL      n/a        n/a  n/a        n/a       n/a    n/a
eco2_b         2026-12-24  3d53716  ECO route, nets redrawn, FAIL    n/a        n/a  n/a        n/a       n/a    n/a
eco2_c         2026-12-24  3d53716  ECO route, DRT-0073 FAIL         n/a        n/a  n/a        n/a       n/a    n/a
eco2_d         2026-12-24  3d53716  ECO route, 26 violations FAIL    n/a        n/a  n/a        n/a       26     n/a
eco2_e         2026-12-24  3d53716  ECO route, DRT-0073 FAIL         n/a        n/a  n/a        n/a       n/a    n/a
eco2_f         2026-12-24  3d53716  ECO route, M6/M8 used, FAIL      n/a        n/a  n/a        n/a       n/a    n/a
eco2_g         2026-12-24  3d53716  ECO route, M6/M7 changed, FAIL   n/a        n/a  n/a        n/a       n/a    n/a
eco2_h         2026-12-24  3d53716  ECO route, 5 violations FAIL     n/a        n/a  n/a        n/a       5      n/a
eco2_i         2026-12-24  3d53716  ECO final database               -79.8 fl   n/a  +13.1 fl   n/a       0      n/a
eco2_j         2026-12-24  3d53716  ECO final database               +2.3 fl    0    +13.1 fl   n/a       0      n/a
eco2_k         2026-12-24  3d53716  ECO route, 300 violations FAIL   n/a        n/a  n/a        n/a       300    n/a
eco2_l         2026-12-24  62c1f94  ECO final database               +16.7 fl   0    +13.1 fl   n/a       0      n/a
eco2_m         2026-12-24  b16d428  ECO final database               +15.6 fl   0    +13.1 fl   n/a       0      n/a
eco2_signoff   2026-12-24  62c1f94  sign-off trsm_tile-eco2, FAIL    +43.2      0    +12.1      n/a       0      6,953.3 um2
                                    (record: no rows yet)
eco2_record    2026-12-24  62c1f94  sign-off ``--record``, PASS;     +43.2      0    +12.1      n/a       0      6,953.3 um2
                                    own checks, equivalence,
                                    hand-off, read-back PASS
eco2_record2   2026-12-24  b16d428  sign-off ``--record``, PASS;     +43.2      0    +12.1      n/a       0      6,953.3 um2
                                    own checks, equivalence,
                                    hand-off, read-back PASS
release_1_6    2026-12-24  9b1cc1c  clean checkout, release, PASS    +43.2      0    +12.1      0         0      6,953.3 um2
                                    for both; every own check PASS
a800           2026-12-25  384edba  sign-off ``--only``, FAIL        +45.0      0    +4.0       0         n/a    n/a
b800           2026-12-25  384edba  whole sign-off, FAIL (clocks)    +48.5      0    +7.2       0         0      7,077.7 um2
c800           2026-12-25  384edba  whole sign-off, FAIL (record)    +45.8      0    +9.7       0         0      7,032.7 um2
flow_d         2026-12-25  384edba  final database                   -46.2 fl   n/a  n/a        0         0      n/a
flow_e         2026-12-25  384edba  final database                   +22.2 fl   0    +16.1 fl   0         0      n/a
f800           2026-12-25  384edba  whole sign-off, FAIL (record)    +44.0      0    +15.0      0         0      7,031.7 um2
closure_m16    2026-12-25  19c55a7  sign-off ``--record``, PASS;     +44.0      0    +15.0      0         0      7,031.7 um2
                                    hold-buffer check FAIL
flow_g, _h     2026-12-25  e879d1c  final database                   +39.95 fl  0    +16.1 fl   0         0      n/a
closure_1_7    2026-12-25  cd1d8e2  sign-off ``--record``, PASS;     +44.0      0    +13.3      0         0      7,024.8 um2
                                    every own check PASS
seed2_a        2026-12-25  4ff4f0e  clock tree stage, stopped        n/a        n/a  n/a        n/a       n/a    n/a
seed2_b        2026-12-25  4ff4f0e  clock tree stage, stopped        n/a        n/a  n/a        n/a       n/a    n/a
seed3_a        2026-12-25  4ff4f0e  sign-off ``--only``, PASS        +47.5      0    +14.9      0         n/a    n/a
seed2_m16      2026-12-25  e879d1c  sign-off ``--only``, FAIL        +30.5      0    +14.2      0         n/a    n/a
seed2_c        2026-12-25  cd1d8e2  sign-off ``--only``, FAIL        +32.6      0    +12.7      0         n/a    n/a
seed3_c        2026-12-25  cd1d8e2  sign-off ``--only``, PASS        +47.7      0    +12.9      0         n/a    n/a
release_1_7    2026-12-25  f501129  clean checkout, release, PASS;   +44.0      0    +13.3      0         0      7,024.8 um2
                                    every own check PASS
ref18          2026-12-25  fd6cc7b  clean copy, whole, PASS          +19.8      0    +11.7      0         0      6,969.7 um2
so             2026-12-25  fd6cc7b  ``--only timing`` with mode      +19.8      0    -67.3      0         n/a    n/a
                                    scan_enable, FAIL
r1             2026-12-25  afb3af5  clock tree stage, stopped        n/a        n/a  n/a        n/a       n/a    n/a
r2             2026-12-25  afb3af5  final database                   +18.3 fl   0    +14.1 fl   0         0      n/a
r3             2026-12-25  afb3af5  clock tree stage, stopped        n/a        n/a  n/a        n/a       n/a    n/a
r4             2026-12-25  afb3af5  ``--only timing``, FAIL          +21.1      0    +12.6      0         n/a    n/a
r5             2026-12-25  afb3af5  whole sign-off, FAIL             +21.9      0    +12.6      0         0      6,946.9 um2
r6             2026-12-25  afb3af5  final database on a copy         +17.6 fl   0    +14.1 fl   0         0      n/a
r7             2026-12-25  afb3af5  final database on a copy         +18.3 fl   0    +14.1 fl   0         0      n/a
closure_1_9    2026-12-25  50d5f63  sign-off ``--record``, PASS;     +21.9      0    +11.9      0         0      6,932.5 um2
                                    every own check PASS
release_1_9    2026-12-25  047ef5f  clean checkout, release, PASS;   +21.9      0    +11.9      0         0      6,932.5 um2
                                    every own check PASS
=============  ==========  =======  ===============================  =========  ===  =========  ========  =====  ==========

Records
-------

- ``first_placement.rst``: cell count, the choice of four lanes, and placed
  timing with ideal clocks (place_1, pl: the placer's own timing).
- ``grid_m8.rst``: M8 straps over the rows cut off the rails beneath them.
- ``route_pairs.rst``: neighbouring macro pairs 10 nm apart, fill of every
  threshold flavour.
- ``signoff_1.rst``: unbuffered stream ports, and sign-off reading copies of
  the layout.
- ``signoff_2.rst``: clock slew at the SRAMs, M7 width and V1 corners at the
  via stacks.
- ``grid_stacks.rst``: IR drop of narrow stacks, M9 straps across macro
  edges, M2 end-caps (stacks_4, straps_6, straps_5 and end_caps).
- ``signoff_3.rst``: the passing layout, its worst paths and margins, and
  signoff_4, the same layout from the tidied flow.
- ``hold_buffers.rst``: where the hold buffers of signoff_5 go
  (hold_limited).
- ``hold_schedule.rst``: the SRAM clock schedule and the cause of the hold
  repair's overshoot (lead_40 to eco_13).
- ``broadcast_fanout.rst``: per-lane broadcast registers against one shared
  register (fanout_lanes, fanout_shared).
- ``closure.rst``: the clean-checkout sign-off with the outline goal
  (closure), against signoff_5.
- ``release_1_0.rst``: the release run of sign-off and hand-off.
- ``handoff_readback.rst``: the hand-off views read back in a test top and
  against the GDS (handoff_1).
- ``idle_clocking.rst``: the SRAM gates, the clock groups and the idle
  power of release 1.1, with a before-and-after table (sram_icgx1 to
  closure_1_1).
- ``release_1_1.rst``: the release run of sign-off and hand-off of release
  1.1, and its repeat on a later commit with the mutant probes
  (release_1_1b).
- ``scan_order.rst``: scan chains by clock branch with lockup latches and
  the input port registers' short branch, with a before-and-after table
  (scan_a to closure_1_2).
- ``release_1_2.rst``: the release run of release 1.2 with the read-back of
  every stream port, and three further placement seeds (seed_2 to seed_4).
- ``lane_rebalance.rst``: the lane's register cuts of release 1.3, with every
  candidate (e1 to fin_s4 on copies of the working tree, with the moves in its
  table), per-stage tables before and after, and the seed runs (base_1_2,
  lane_1, ports_1, seed13_2 to seed13_4).
- ``release_1_3.rst``: the release run of release 1.3 (closure_1_3,
  release_1_3) and the rebuild of release 1.2 (rebuild_1_2).
- ``eco1.rst``: the runs of ECO 1 on release 1.3's routed database (eco1_a
  to eco1_f, eco1_record), with causes, fixes and the worst new paths.
- ``spares.rst``: the spare stage of release 1.5 and the clock-tree and ECO
  changes that it needed (spares_a to spares_n, spares_none), and the
  in_data port buffers and output hold of its last layout (ports_a to
  ports_c).
- ``release_1_4.rst``: the release run of release 1.4 (release_1_4), with
  release 1.3 rebuilt and signed off in the same run.
- ``release_1_7.rst``: the fold of ECO 2 and the re-closure at 800 ps
  (a800 to f800, closure_m16, closure_1_7), the placement seeds (seed2_a
  to seed3_c), the worst path of each class before and after, the two
  timers compared (``release_1_7/timer_compare_*.rpt``), leakage after
  each repair, each lane's spread and the release run release_1_7.
- ``release_1_8.rst``: the power recovery at 800 ps: where the power was,
  the held rows, the tree runs a to c8 with what each gained, closure_1_8a
  and closure_1_8, the tree by size and level, the two timers by class
  (``release_1_8/timer_compare_*.rpt``), leakage, each lane's spread, the
  seeds, the drop-in comparison with release 1.7's views
  (``release_1_8/drop_in_closure_1_8.txt``) and the release run release_1_8.
- ``release_1_9.rst``: signalling NaNs and scan_en's timing: scan_en on
  release 1.8's layout (ref18, so), the runs r1 to r7 with their causes and
  fixes, scan_en before and after (``release_1_9/scan_enable_*.rpt``), the
  tree by size and level, and the release run release_1_9.
- ``lane_regions.rst``: the cause of each lane's stage spread and a region
  for each lane, with and without regions over five seeds (base, regions)
  and two seeds of the later flow (head). Slack of the seed runs is the
  worst over the seeds.

Sign-off writes ``signoff.csv`` with ``--record``. It holds the figures of
closure_1_9 (``release_1_9.rst``). Those of closure_1_8 are in its history
at commit d4aef83. Those of closure_1_7 are in its history
at commit 8eb2f3e. Those of release 1.6 (trsm_tile and
trsm_tile-eco2) are in its history at commit 8b61d0f. Those of
closure_1_5b (``release_1_5.rst``), the clean-checkout sign-off of release
1.5's layout with in_data's delay-cell port buffers, are in its history at
commit 3d53716; those of closure_1_5
are in its history at commit 571a3de, those of closure_1_5a at commit
4bd1255. Those of release 1.4 (trsm_tile and trsm_tile-eco1) are in the
file's history at commit fa0a24e, and those of closure_1_2
(``scan_order.rst``) before it. Those of closure_1_1 (``idle_clocking.rst``) are in the file's
history at commit f5c7cf6. Those of closure (``closure.rst``), which release 1.0 was
compared with, are in the file's history at commit 7d544a0.

--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -9,7 +9,9 @@
 tc_error low and 2 for tc_done with tc_error high (the other 40 digits zero).
 Lines that start with ``//`` are comments. Events are listed in the order in
 which they occur, and a tc_done that falls in the cycle of a later beat is
-listed before it.
+listed before it. A line ``//idle CYCLES EVENTS`` in an ``.in.hex`` file asks
+the bench to hold the next beat back until the first EVENTS events are out
+and then for CYCLES cycles more (``tb/README.rst``).
 
 We regenerate the files with ``python3 model/gen_cases.py`` after any change
 to the model, and the model tests fail while a committed file differs from
@@ -17,7 +19,7 @@
 way by ``model/gen_probe_cases.py`` and are run by the probes of
 ``tests/probes``. They are not among the cases of the release bench, whose
 files are held fixed. The cycle counts below are estimates for the
-cycle-accurate simulation with out_ready held high (about 275,000 for the
+cycle-accurate simulation with out_ready held high (about 300,000 for the
 cases of the release bench).
 
 =====================  ================================================================  ======
@@ -56,6 +58,23 @@
 factor_reset           48 unexpected beats and a status, then NB = 1 with every           1,887
                        reciprocal flushed to zero, one tile and a status (for the
                        reset run, whose second reset falls early in the inversion)
+tile_counts            NB = 1: tiles corrected and uncorrectable by injected errors, by  10,968
+                       errors in RHS words and by a factor with a single error, two
+                       discarded configurations, dropped RHS beats and packets, valid
+                       configurations that clear both counts, and status requests with
+                       two tiles in flight and right ahead of a tile, a valid CONFIG, a
+                       discarded CONFIG and a dropped RHS packet
+tile_counts_reset      a status request first, then NB = 1 with an RHS packet dropped     4,336
+                       ahead of the factor, two factors and four tiles that raise both
+                       counts, and two more status requests (for the reset run, which
+                       sends the first request in the cycle in which rst_n rises)
+idle_discarded_config  NB = 1 with a tile of each count and a status, then a CONFIG       2,860
+                       with a double error and a status request, each behind 400 quiet
+                       cycles with the factor resident
+idle_valid_config      the same with a valid CONFIG, which clears both counts             2,860
+idle_dropped_rhs       NB = 1 with a clean tile and a status, then a valid CONFIG, and    2,860
+                       an RHS packet that is dropped and a status request, each behind
+                       400 quiet cycles
 probe_ecc_last_read    written by ``model/gen_probe_cases.py``: NB = 2, two lower        15,270
                        factors with a double error in word (15, 15) and two upper
                        ones with it in word (8, 9), each followed by a tile queued
@@ -70,3 +89,12 @@
 cycles for each diagonal block, and a tile as 128 NB (NB + 1) / 2 + 92 NB
 cycles. Note that a diagonal element of inf gives a zero in the inverse and no
 flag, so the last part of r7_zero_pivot ends with tc_error low.
+
+Word 1 of a STATUS beat holds the tile counts, so every case with an error
+completion or a corrected tile before a status request changed with them. The
+output group closes two cycles after its last wake term falls, and 400 quiet
+cycles put the idle cases well past that and past the 64 cycles after which
+the idle benches count the block idle. An RHS packet is dropped whole only
+while no factor is resident, so in ``idle_dropped_rhs`` it meets a block that
+has lost its factor to the CONFIG before it. The tile there is clean, so that
+only the drop can move the counts.
--- a/tests/model/test_trsm.py
+++ b/tests/model/test_trsm.py
@@ -299,3 +299,55 @@
     events = trsm.run(beats + tile + [trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)])
     assert events[:-1] == clean
     assert status_words(events)[0] == trsm.PROTOCOL
+
+
+# TILE COUNTS
+
+def test_counts_take_tiles_and_refused_packets():
+    rng = random.Random(29)
+    corrected = trsm.rhs_packet(random_rhs(rng, 1))
+    corrected[3] ^= 1 << 7
+    damaged = trsm.rhs_packet(random_rhs(rng, 1))
+    damaged[9] ^= 0b101 << 64
+    beats = [trsm.config_beat(trsm.LOWER, 1)] + trsm.rhs_packet(random_rhs(rng, 1))
+    beats += trsm.factor_packet(trsm.LOWER, 1, random_factor(rng, trsm.LOWER, 1))
+    beats += corrected + damaged + [trsm.config_beat(trsm.LOWER, 0)]
+    events = trsm.run(beats + [trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)])
+    assert [kind for kind, _ in events if kind != trsm.BEAT] == [
+        trsm.DONE_ERROR, trsm.DONE, trsm.DONE_ERROR, trsm.DONE_ERROR]
+    assert status_words(events)[1] == 3 << 16 | 1
+
+
+def test_corrected_factor_counts_every_tile():
+    rng = random.Random(31)
+    factor = trsm.factor_packet(trsm.UPPER, 1, random_factor(rng, trsm.UPPER, 1))
+    factor[0] ^= 1 << 2
+    beats = [trsm.config_beat(trsm.UPPER, 1)] + factor
+    beats += trsm.rhs_packet(random_rhs(rng, 1)) * 2
+    events = trsm.run(beats + [trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)])
+    assert status_words(events)[1] == 2
+
+
+def test_counts_stop_at_limit_until_a_valid_config():
+    rng = random.Random(33)
+    model = trsm.TrsmTile()
+    for beat in [trsm.config_beat(trsm.LOWER, 1)] + trsm.factor_packet(
+            trsm.LOWER, 1, random_factor(rng, trsm.LOWER, 1)):
+        model.push(beat)
+    model.corrected_count = model.error_count = trsm.COUNT_LIMIT - 1
+    tile = trsm.rhs_packet(random_rhs(rng, 1))
+    tile[0] ^= 1 << 5
+    tile[4] ^= 0b11 << 96
+    status = trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)
+
+    for beat in tile * 2 + [status]:
+        model.push(beat)
+    assert status_words(model.events)[1] == 0xFFFFFFFF
+
+    model.push(trsm.config_beat(trsm.LOWER, 0))
+    model.push(status)
+    assert status_words(model.events)[1] == 0xFFFFFFFF
+
+    model.push(trsm.config_beat(trsm.LOWER, 1))
+    model.push(status)
+    assert status_words(model.events)[1] == 0

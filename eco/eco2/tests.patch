--- a/design.json
+++ b/design.json
@@ -53,17 +53,17 @@
     ],
     "seconds": 40,
     "plusargs": [
-      "+test=cases +cases=nb_lower +seed=1",
-      "+test=cases +cases=nb_upper +seed=2",
+      "+test=cases +cases=nb_lower,nb_upper +seed=1",
       "+test=cases +cases=r1_t_register,r2_infinities,fma_corners +seed=3",
       "+test=cases +cases=r4_slot_flags,r5_factor_damaged +seed=4",
       "+test=cases +cases=r7_zero_pivot,protocol +seed=5",
       "+test=cases +cases=errors +seed=6",
-      "+test=cases +cases=overflow_stall +stall=long +seed=7",
+      "+test=cases +cases=overflow_stall,idle_status_discard,idle_status_drop +stall=long +seed=7",
       "+test=reset +cases=overflow_stall +seed=8",
       "+test=reset +cases=factor_reset +seed=10",
-      "+test=cases +cases=tile_counts,idle_discarded_config,idle_valid_config,idle_dropped_rhs +seed=11",
+      "+test=cases +cases=tile_counts,idle_discarded_config,idle_valid_config,idle_dropped_rhs,status_spans,status_first,status_inside_drop,idle_status_discard,idle_status_drop +seed=11",
       "+test=reset +cases=tile_counts_reset +seed=12",
+      "+test=reset +cases=status_reset +seed=34",
       "+test=workload"
     ]
   },
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -19,7 +19,7 @@
 way by ``model/gen_probe_cases.py`` and are run by the probes of
 ``tests/probes``. They are not among the cases of the release bench, whose
 files are held fixed. The cycle counts below are estimates for the
-cycle-accurate simulation with out_ready held high (about 300,000 for the
+cycle-accurate simulation with out_ready held high (about 325,000 for the
 cases of the release bench).
 
 =====================  ================================================================  ======
@@ -75,6 +75,30 @@
 idle_dropped_rhs       NB = 1 with a clean tile and a status, then a valid CONFIG, and    2,860
                        an RHS packet that is dropped and a status request, each behind
                        400 quiet cycles
+status_spans           NB = 1: two and three status requests with tiles behind a          5,225
+                       corrected factor, tiles with double errors, a discarded
+                       CONFIG, a dropped RHS packet and a valid CONFIG between them,
+                       a request right behind another, and a valid CONFIG with
+                       events on either side between two requests
+status_first           a status request as the first packet after reset and as the        4,563
+                       first after each of two valid CONFIGs that follow tiles, with
+                       requests between tiles behind a corrected factor
+status_inside_drop     NB = 1 without a factor: RHS packets with status requests          2,507
+                       inside, behind the first and ahead of the last beat, which are
+                       dropped beats of the packets, then a tile with a status request
+                       inside
+idle_status_discard    NB = 1 with a tile of each count and a status, then a CONFIG       4,063
+                       with a double error, a status request, a second request, a
+                       CONFIG with NB = 0 and a third request, each behind 400 quiet
+                       cycles
+idle_status_drop       NB = 1 with a corrected tile and a status, then a valid CONFIG,    4,282
+                       and two dropped RHS packets, each followed by a status request,
+                       and a last request, each behind 400 quiet cycles
+status_reset           a status request first, then NB = 1 with two dropped RHS           4,778
+                       packets, two factors and five tiles of both counts, with three
+                       more requests between them (for the reset run, which restarts
+                       the case after each reset, so that every reset falls between
+                       two requests with events after the first)
 probe_ecc_last_read    written by ``model/gen_probe_cases.py``: NB = 2, two lower        15,270
                        factors with a double error in word (15, 15) and two upper
                        ones with it in word (8, 9), each followed by a tile queued
@@ -98,3 +122,14 @@
 while no factor is resident, so in ``idle_dropped_rhs`` it meets a block that
 has lost its factor to the CONFIG before it. The tile there is clean, so that
 only the drop can move the counts.
+
+Since release 1.6 both counts return to zero at each STATUS beat's snapshot,
+so a beat carries the events since the previous beat, or since the last reset
+or valid CONFIG if that came later; word 0 still runs from the last valid
+CONFIG. Every case with a count event between two status requests that no
+reset or valid CONFIG separates changed with it: errors, idle_discarded_config,
+protocol, r5_factor_damaged, tile_counts, tile_counts_reset and
+probe_ecc_last_read. Each of the six cases from status_spans on has such
+events between two requests, so a block whose beats do not clear the counts
+fails every one of them. A status request inside a packet is a dropped beat of
+that packet, not a request.
--- a/tests/model/test_trsm.py
+++ b/tests/model/test_trsm.py
@@ -328,7 +328,7 @@
     assert status_words(events)[1] == 2
 
 
-def test_counts_stop_at_limit_until_a_valid_config():
+def test_counts_stop_at_limit_until_cleared():
     rng = random.Random(33)
     model = trsm.TrsmTile()
     for beat in [trsm.config_beat(trsm.LOWER, 1)] + trsm.factor_packet(
@@ -344,10 +344,113 @@
         model.push(beat)
     assert status_words(model.events)[1] == 0xFFFFFFFF
 
+    # The STATUS beat cleared both counts.
     model.push(trsm.config_beat(trsm.LOWER, 0))
     model.push(status)
-    assert status_words(model.events)[1] == 0xFFFFFFFF
+    assert status_words(model.events)[1] == 1 << 16
 
+    model.corrected_count = model.error_count = trsm.COUNT_LIMIT
     model.push(trsm.config_beat(trsm.LOWER, 1))
     model.push(status)
     assert status_words(model.events)[1] == 0
+
+
+# COUNT SPANS
+# Each STATUS beat returns both counts to zero once its words are taken.
+
+STATUS = trsm.pack_beat(trsm.STATUS_REQ, [0] * 4)
+
+
+def loaded_model(rng, shape=trsm.LOWER, factor_errors=()):
+    model = trsm.TrsmTile()
+    factor = trsm.factor_packet(shape, 1, random_factor(rng, shape, 1))
+    for index, mask in factor_errors:
+        factor[index] ^= mask
+    for beat in [trsm.config_beat(shape, 1)] + factor:
+        model.push(beat)
+    return model
+
+
+def tile_beats(rng, single=False, double=False):
+    beats = trsm.rhs_packet(random_rhs(rng, 1))
+    if single:
+        beats[2] ^= 1 << 11
+    if double:
+        beats[6] ^= 0b11 << 40
+    return beats
+
+
+def push_all(model, beats):
+    for beat in beats:
+        model.push(beat)
+
+
+def all_status_words(events):
+    found = []
+    for kind, beat in events:
+        beat_type, words, _ = trsm.unpack_beat(beat)
+        if kind == trsm.BEAT and beat_type == trsm.STATUS:
+            found.append(words)
+    return found
+
+
+def test_status_beat_clears_both_counts():
+    rng = random.Random(35)
+    model = loaded_model(rng)
+    push_all(model, tile_beats(rng, single=True) + tile_beats(rng, double=True) + [STATUS])
+    assert status_words(model.events)[1] == 1 << 16 | 1
+    assert model.corrected_count == 0 and model.error_count == 0
+    model.push(STATUS)
+    assert status_words(model.events)[1] == 0
+    push_all(model, tile_beats(rng, single=True) + [STATUS])
+    assert status_words(model.events)[1] == 1
+
+
+def test_three_requests_cover_their_own_spans():
+    rng = random.Random(37)
+    model = loaded_model(rng)
+    push_all(model, [STATUS] + tile_beats(rng, double=True) + [STATUS])
+    push_all(model, tile_beats(rng, single=True) + tile_beats(rng, double=True) + [STATUS])
+    push_all(model, [trsm.config_beat(trsm.LOWER, 0), STATUS])
+    assert [words[1] for words in all_status_words(model.events)] == [0, 1 << 16, 1 << 16 | 1, 1 << 16]
+
+
+def test_valid_config_between_requests_clears_the_span():
+    rng = random.Random(39)
+    model = loaded_model(rng)
+    push_all(model, [STATUS] + tile_beats(rng, single=True, double=True))
+    push_all(model, [trsm.config_beat(trsm.LOWER, 1)] + tile_beats(rng) + [STATUS])
+    assert [words[1] for words in all_status_words(model.events)] == [0, 1 << 16]
+
+
+def test_union_and_factor_flags_run_on_across_requests():
+    rng = random.Random(41)
+    model = loaded_model(rng, factor_errors=[(0, 1 << 3)])
+    push_all(model, tile_beats(rng, double=True) + [STATUS] + tile_beats(rng) + [STATUS])
+    first, second = all_status_words(model.events)
+    assert first[0] == second[0] == trsm.CORRECTED | trsm.UNCORRECTABLE
+    assert first[3] == second[3] == trsm.CORRECTED
+    assert first[1] == 1 << 16 | 1
+    assert second[1] == 1
+
+
+def test_status_request_inside_a_dropped_packet_is_a_dropped_beat():
+    rng = random.Random(43)
+    model = trsm.TrsmTile()
+    packet = trsm.rhs_packet(random_rhs(rng, 1))
+    packet.insert(9, STATUS)
+    push_all(model, [trsm.config_beat(trsm.LOWER, 1)] + packet)
+    assert model.events == [(trsm.DONE_ERROR, 0)]
+    model.push(STATUS)
+    words = status_words(model.events)
+    assert words[1] == 1 << 16
+    assert words[0] == trsm.PROTOCOL
+
+
+def test_reset_between_requests_clears_the_counts():
+    rng = random.Random(45)
+    model = loaded_model(rng)
+    push_all(model, [STATUS] + tile_beats(rng, single=True, double=True))
+    model.reset()
+    model.push(STATUS)
+    assert model.events == [(trsm.BEAT, trsm.pack_beat(trsm.STATUS, [0, 0, 0, 0]))]

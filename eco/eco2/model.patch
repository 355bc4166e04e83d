--- a/model/trsm.py
+++ b/model/trsm.py
@@ -27,7 +27,10 @@
 PROTOCOL = 1 << 6
 ERROR_FLAGS = 0x7F & ~CORRECTED
 
-# Each tile count of STATUS word 1 stops here until it is cleared.
+# Each tile count of STATUS word 1 stops here until it is cleared. Both
+# counts are cleared by reset, by a valid CONFIG and by every STATUS beat,
+# once its words are taken, so that a beat carries the events since the
+# previous beat, or since the last reset or valid CONFIG if that came later.
 COUNT_LIMIT = 0xFFFF
 
 
@@ -263,6 +266,10 @@
         counts = self.error_count << 16 | self.corrected_count
         words = [self.status_union | self.factor_flags, counts, state, self.factor_flags]
         self.events.append((BEAT, pack_beat(STATUS, words)))
+        # The counts start again from zero at the beat's snapshot; the union
+        # of word 0 runs on from the last valid CONFIG.
+        self.corrected_count = 0
+        self.error_count = 0
 
     # FACTOR LOAD AND INVERSION
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -483,7 +483,7 @@
     assert case.counts() == (0, 2)
     assert case.tile(label="tile 3, right behind the status request") == [trsm.DONE]
     case.status()
-    assert case.counts() == (0, 3)
+    assert case.counts() == (0, 1)
 
     double = (1 << 4 | 1 << 27, 0, 4 * 1 + 3, 2)
     case.config(UPPER, 1, double, label="config upper NB=1, double error injected at RHS row 7 word 2")
@@ -511,20 +511,20 @@
     case.factor(errors=[((4, 2), (17,))], label="factor with a single error in a diagonal-block word")
     assert case.tile(label="tile 10, clean, behind the corrected factor") == [trsm.DONE]
     case.status()
-    assert case.counts() == (2, 3)
+    assert case.counts() == (0, 1)
 
     # discarded configurations
     case.status("status request ahead of a discarded config")
     assert case.config(LOWER, 1, errors=[(1, (6, 20))],
                        label="config with a double error in word 1, discarded") == [trsm.DONE_ERROR]
-    assert case.counts() == (2, 3)
+    assert case.counts() == (0, 0)
     case.status()
-    assert case.counts() == (3, 3)
+    assert case.counts() == (1, 0)
     assert case.config(LOWER, 0, label="config with NB = 0, discarded") == [trsm.DONE_ERROR]
     dropped = trsm.rhs_packet(case.random_rhs(1))[:6]
     assert case.send("RHS beats, dropped one by one", dropped) == []
     case.status()
-    assert case.counts() == (4, 3)
+    assert case.counts() == (1, 0)
 
     # dropped RHS packets
     assert case.config(LOWER, 1, errors=[(2, (13,))],
@@ -536,14 +536,14 @@
     assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
     assert case.counts() == (1, 0)
     case.status()
-    assert case.counts() == (2, 0)
+    assert case.counts() == (1, 0)
 
     # clear behind a status request
     case.factor()
     assert case.tile(errors=[((3, 9), (22,))], label="tile 11, single error in an RHS word") == [trsm.DONE]
     case.status("status request ahead of a config")
     case.config(UPPER, 1)
-    assert case.counts() == (2, 1)
+    assert case.counts() == (0, 1)
     case.status()
     assert case.counts() == (0, 0)
 
@@ -566,7 +566,7 @@
                      label="tile 3, a single and a double error in RHS words") == [trsm.DONE_ERROR]
     assert case.tile(label="tile 4, clean") == [trsm.DONE]
     case.status("status request with tiles 3 and 4 in flight")
-    assert case.counts() == (3, 2)
+    assert case.counts() == (1, 1)
 
 
 def idle_opening(case):
@@ -587,7 +587,7 @@
                        label="config with a double error in word 0, discarded in the idle state") == [trsm.DONE_ERROR]
     case.idle()
     case.status()
-    assert case.counts() == (2, 1)
+    assert case.counts() == (1, 0)
 
 
 def idle_valid_config(case):
@@ -615,9 +615,204 @@
     assert case.counts() == (1, 0)
 
 
+# COUNT SPANS
+# Since release 1.6 each STATUS beat returns both counts to zero at its
+# snapshot, so a beat carries the events since the previous beat, or since
+# the last reset or valid CONFIG if that came later. Every case below has
+# events between two requests that no reset or valid CONFIG clears, so a
+# block that does not clear at the snapshot fails each of them.
+
+def status_spans(case):
+    case.config(LOWER, 1)
+    case.factor(errors=[((3, 1), (26,))], label="factor with a single error in a diagonal-block word")
+
+    # two requests
+    assert case.tile(label="tile 1, clean, behind the corrected factor") == [trsm.DONE]
+    assert case.tile(errors=[((5, 8), (2, 29))],
+                     label="tile 2, double error in an RHS word") == [trsm.DONE_ERROR]
+    case.status("request 1 of 2, with tiles 1 and 2 in flight")
+    assert case.counts() == (1, 2)
+    assert case.tile(label="tile 3, clean, behind the corrected factor") == [trsm.DONE]
+    case.status("request 2 of 2, with tile 3 in flight")
+    assert case.counts() == (0, 1)
+
+    # three requests, the first right behind the last
+    case.status("request 1 of 3, right behind request 2 of 2")
+    assert case.counts() == (0, 0)
+    assert case.tile(errors=[((0, 4), (3, 38))],
+                     label="tile 4, double error in an RHS word") == [trsm.DONE_ERROR]
+    assert case.config(LOWER, 1, errors=[(3, (10, 34))],
+                       label="config with a double error in word 3, discarded") == [trsm.DONE_ERROR]
+    case.status("request 2 of 3, behind tile 4 and the discarded config")
+    assert case.counts() == (2, 1)
+    case.config(LOWER, 1)
+    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
+    case.factor()
+    assert case.tile(errors=[((6, 15), (0,))], label="tile 5, single error in an RHS word") == [trsm.DONE]
+    case.status("request 3 of 3, behind a valid config, a dropped RHS packet and tile 5")
+    assert case.counts() == (1, 1)
+
+    # a valid config between two requests, with events on either side
+    assert case.tile(errors=[((2, 2), (7, 8))],
+                     label="tile 6, double error in an RHS word") == [trsm.DONE_ERROR]
+    assert case.config(LOWER, 0, label="config with NB = 0, discarded") == [trsm.DONE_ERROR]
+    case.config(UPPER, 1, label="config upper NB=1, ahead of the next request's events")
+    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
+    case.status("request behind a config with events on either side")
+    assert case.counts() == (1, 0)
+    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
+    case.status("request behind a dropped RHS packet")
+    assert case.counts() == (1, 0)
+    case.status("request right behind it")
+    assert case.counts() == (0, 0)
+
+
+def status_first(case):
+    case.status("status request as the first packet after reset")
+    assert case.counts() == (0, 0)
+    assert case.config(LOWER, 0, label="config with NB = 0, discarded") == [trsm.DONE_ERROR]
+    case.status()
+    assert case.counts() == (1, 0)
+
+    case.config(LOWER, 1)
+    case.factor()
+    assert case.tile(errors=[((4, 6), (1, 30))],
+                     label="tile 1, double error in an RHS word") == [trsm.DONE_ERROR]
+    assert case.tile(errors=[((7, 0), (33,))], label="tile 2, single error in an RHS word") == [trsm.DONE]
+    case.config(UPPER, 1, label="config upper NB=1 behind tiles 1 and 2")
+    case.status("status request as the first packet after a valid config")
+    assert case.counts() == (0, 0)
+
+    case.factor(errors=[((2, 5), (14,))], label="factor with a single error in a diagonal-block word")
+    assert case.tile(label="tile 3, clean, behind the corrected factor") == [trsm.DONE]
+    assert case.tile(errors=[((1, 9), (11, 35))],
+                     label="tile 4, double error in an RHS word") == [trsm.DONE_ERROR]
+    case.status()
+    assert case.counts() == (1, 2)
+    assert case.tile(label="tile 5, clean, behind the corrected factor") == [trsm.DONE]
+    case.status()
+    assert case.counts() == (0, 1)
+
+    assert case.tile(label="tile 6, clean, behind the corrected factor") == [trsm.DONE]
+    case.config(LOWER, 1, label="config lower NB=1 behind tile 6")
+    case.status("status request as the first packet after a valid config")
+    assert case.counts() == (0, 0)
+    case.status()
+    assert case.counts() == (0, 0)
+
+
+def status_inside_drop(case):
+    # A STATUS_REQ beat inside a packet is a dropped beat of that packet: it
+    # gives no STATUS beat, and the packet's drop counts once.
+    case.config(LOWER, 1)
+    case.status()
+    assert case.counts() == (0, 0)
+
+    first = len(case.model.events)
+    assert case.tile(insert=[(7, STATUS_REQUEST)],
+                     label="RHS packet before a factor with a status request inside, dropped") == [trsm.DONE_ERROR]
+    assert len(case.model.events) == first + 1
+    case.status()
+    assert case.counts() == (1, 0)
+
+    first = len(case.model.events)
+    assert case.tile(insert=[(1, STATUS_REQUEST), (31, STATUS_REQUEST)],
+                     label="RHS packet before a factor with status requests behind its first "
+                           "and ahead of its last beat, dropped") == [trsm.DONE_ERROR]
+    assert len(case.model.events) == first + 1
+    assert case.tile(insert=[(16, STATUS_REQUEST)],
+                     label="RHS packet before a factor with a status request inside, dropped") == [trsm.DONE_ERROR]
+    assert len(case.model.events) == first + 2
+    case.status()
+    assert case.counts() == (2, 0)
+    case.status()
+    assert case.counts() == (0, 0)
+
+    case.factor()
+    first = len(case.model.events)
+    assert case.tile(errors=[((3, 13), (19,))], insert=[(20, STATUS_REQUEST)],
+                     label="tile 1, single error in an RHS word and a status request inside") == [trsm.DONE]
+    assert len(case.model.events) == first + trsm.rhs_beats(1) + 1
+    case.status()
+    assert case.counts() == (0, 1)
+
+
+def idle_status_discard(case):
+    idle_opening(case)
+    assert case.config(UPPER, 2, errors=[(2, (4, 23))],
+                       label="config with a double error in word 2, discarded in the idle state") == [trsm.DONE_ERROR]
+    case.idle()
+    case.status("status request in the idle state behind the discarded config")
+    assert case.counts() == (1, 0)
+    case.idle()
+    case.status("status request in the idle state behind the last")
+    assert case.counts() == (0, 0)
+    case.idle()
+    assert case.config(LOWER, 0, label="config with NB = 0, discarded in the idle state") == [trsm.DONE_ERROR]
+    case.idle()
+    case.status("status request in the idle state behind the second discarded config")
+    assert case.counts() == (1, 0)
+
+
+def idle_status_drop(case):
+    # As in idle_dropped_rhs, the RHS packets meet a block that has lost its
+    # factor to a CONFIG.
+    case.config(LOWER, 1)
+    case.factor()
+    assert case.tile(errors=[((4, 1), (28,))], label="tile 1, single error in an RHS word") == [trsm.DONE]
+    case.status()
+    assert case.counts() == (0, 1)
+    case.config(LOWER, 1)
+    case.idle()
+    assert case.tile(label="RHS packet in the idle state, dropped") == [trsm.DONE_ERROR]
+    case.idle()
+    case.status("status request in the idle state behind the dropped RHS packet")
+    assert case.counts() == (1, 0)
+    case.idle()
+    assert case.tile(label="RHS packet in the idle state, dropped") == [trsm.DONE_ERROR]
+    case.idle()
+    case.status("status request in the idle state behind the second dropped RHS packet")
+    assert case.counts() == (1, 0)
+    case.idle()
+    case.status("status request in the idle state behind the last")
+    assert case.counts() == (0, 0)
+
+
+def status_reset(case):
+    # For the reset run, which restarts the case after each reset, so that
+    # resets fall between requests. A count event follows each request but
+    # the last, so that a reset mostly drops events that no beat has carried
+    # yet (in the run of seed 34 all four resets do). The first request
+    # follows every reset in the cycle in which rst_n rises.
+    case.status("status request in the first cycle after reset")
+    assert case.counts() == (0, 0)
+    case.config(LOWER, 1)
+    assert case.tile(label="RHS packet before the factor, dropped") == [trsm.DONE_ERROR]
+    case.status()
+    assert case.counts() == (1, 0)
+    assert case.tile(label="RHS packet before the factor, dropped") == [trsm.DONE_ERROR]
+    case.factor(label="factor 1")
+    assert case.tile(errors=[((2, 12), (31,))], label="tile 1, single error in an RHS word") == [trsm.DONE]
+    assert case.tile(errors=[((6, 3), (5, 6))],
+                     label="tile 2, double error in an RHS word") == [trsm.DONE_ERROR]
+    case.status("status request with tiles 1 and 2 in flight")
+    assert case.counts() == (2, 1)
+    assert case.tile(errors=[((0, 7), (21, 37))],
+                     label="tile 3, double error in an RHS word") == [trsm.DONE_ERROR]
+    case.factor(errors=[((6, 4), (3,))], label="factor 2, single error in a diagonal-block word")
+    assert case.tile(label="tile 4, clean, behind the corrected factor 2") == [trsm.DONE]
+    case.status()
+    assert case.counts() == (1, 1)
+    assert case.tile(label="tile 5, clean, behind the corrected factor 2") == [trsm.DONE]
+    case.status("status request with tile 5 in flight")
+    assert case.counts() == (0, 1)
+
+
 CASES = [nb_lower, nb_upper, r1_t_register, r2_infinities, r4_slot_flags, r5_factor_damaged,
          r7_zero_pivot, errors, protocol, overflow_stall, workload, fma_corners, factor_reset,
-         tile_counts, tile_counts_reset, idle_discarded_config, idle_valid_config, idle_dropped_rhs]
+         tile_counts, tile_counts_reset, idle_discarded_config, idle_valid_config, idle_dropped_rhs,
+         status_spans, status_first, status_inside_drop, idle_status_discard,
+         idle_status_drop, status_reset]
 
 
 def main():

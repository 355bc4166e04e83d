--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -15,6 +15,10 @@
 MINUS_INF = 0xFF800000
 FIRST_SEED = 1000
 
+# The output group closes two cycles after its last wake term falls, and the
+# idle benches count the block idle 64 cycles after its last event.
+IDLE_CYCLES = 400
+
 
 def codeword_bit(word, position):
     """Beat bit of codeword bit position (0 to 31 data, 32 to 38 check) of a word."""
@@ -146,6 +150,18 @@
     def status(self, label="status request"):
         return self.send(label, [STATUS_REQUEST])
 
+    def idle(self, cycles=IDLE_CYCLES):
+        """Hold the next beat back until every event so far is out, then for cycles more."""
+        self.input_lines.append(f"//idle {cycles} {len(self.model.events)}")
+        self.cycles += cycles
+
+    def counts(self):
+        """(error count, corrected count) of the last STATUS beat."""
+        beat = [value for kind, value in self.model.events
+                if kind == trsm.BEAT and value >> 156 == trsm.STATUS][-1]
+        _, words, _ = trsm.unpack_beat(beat)
+        return words[1] >> 16, words[1] & 0xFFFF
+
     # OUTPUT
 
     def write(self, folder, generator="model/gen_cases.py"):
@@ -453,8 +469,155 @@
     case.status()
 
 
+def tile_counts(case):
+    case.status("status request after reset")
+    assert case.counts() == (0, 0)
+
+    # injected errors
+    single = (1 << 9, 0, 4 * 5 + 2, 1)
+    case.config(LOWER, 1, single, label="config lower NB=1, single error injected at RHS row 22 word 1")
+    case.factor()
+    assert case.tile(label="tile 1, corrected at the drain") == [trsm.DONE]
+    assert case.tile(label="tile 2, corrected at the drain") == [trsm.DONE]
+    case.status("status request with tiles 1 and 2 in flight")
+    assert case.counts() == (0, 2)
+    assert case.tile(label="tile 3, right behind the status request") == [trsm.DONE]
+    case.status()
+    assert case.counts() == (0, 3)
+
+    double = (1 << 4 | 1 << 27, 0, 4 * 1 + 3, 2)
+    case.config(UPPER, 1, double, label="config upper NB=1, double error injected at RHS row 7 word 2")
+    case.status("status request behind the config")
+    assert case.counts() == (0, 0)
+    case.factor()
+    assert case.tile(label="tile 4, uncorrectable at the drain") == [trsm.DONE_ERROR]
+    assert case.tile(label="tile 5, uncorrectable at the drain") == [trsm.DONE_ERROR]
+    case.status("status request with tiles 4 and 5 in flight")
+    assert case.counts() == (2, 0)
+
+    # errors in RHS words
+    case.config(LOWER, 1)
+    case.factor()
+    assert case.tile(errors=[((2, 5), (11,))], label="tile 6, single error in an RHS word") == [trsm.DONE]
+    assert case.tile(errors=[((6, 12), (3, 30))],
+                     label="tile 7, double error in an RHS word") == [trsm.DONE_ERROR]
+    assert case.tile(errors=[((0, 1), (35,)), ((7, 14), (8, 38))],
+                     label="tile 8, a single and a double error in RHS words") == [trsm.DONE_ERROR]
+    assert case.tile(label="tile 9, clean") == [trsm.DONE]
+    case.status()
+    assert case.counts() == (2, 2)
+
+    # corrected factor flags
+    case.factor(errors=[((4, 2), (17,))], label="factor with a single error in a diagonal-block word")
+    assert case.tile(label="tile 10, clean, behind the corrected factor") == [trsm.DONE]
+    case.status()
+    assert case.counts() == (2, 3)
+
+    # discarded configurations
+    case.status("status request ahead of a discarded config")
+    assert case.config(LOWER, 1, errors=[(1, (6, 20))],
+                       label="config with a double error in word 1, discarded") == [trsm.DONE_ERROR]
+    assert case.counts() == (2, 3)
+    case.status()
+    assert case.counts() == (3, 3)
+    assert case.config(LOWER, 0, label="config with NB = 0, discarded") == [trsm.DONE_ERROR]
+    dropped = trsm.rhs_packet(case.random_rhs(1))[:6]
+    assert case.send("RHS beats, dropped one by one", dropped) == []
+    case.status()
+    assert case.counts() == (4, 3)
+
+    # dropped RHS packets
+    assert case.config(LOWER, 1, errors=[(2, (13,))],
+                       label="config lower NB=1 with a single error in word 2") == []
+    case.status()
+    assert case.counts() == (0, 0)
+    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
+    case.status("status request ahead of a dropped RHS packet")
+    assert case.tile(label="RHS packet before a factor, dropped") == [trsm.DONE_ERROR]
+    assert case.counts() == (1, 0)
+    case.status()
+    assert case.counts() == (2, 0)
+
+    # clear behind a status request
+    case.factor()
+    assert case.tile(errors=[((3, 9), (22,))], label="tile 11, single error in an RHS word") == [trsm.DONE]
+    case.status("status request ahead of a config")
+    case.config(UPPER, 1)
+    assert case.counts() == (2, 1)
+    case.status()
+    assert case.counts() == (0, 0)
+
+
+def tile_counts_reset(case):
+    # The reset run offers the first beat in the cycle in which rst_n rises,
+    # so every reset is followed at once by this request.
+    case.status("status request in the first cycle after reset")
+    assert case.counts() == (0, 0)
+    case.config(LOWER, 1)
+    assert case.tile(label="RHS packet before the factor, dropped") == [trsm.DONE_ERROR]
+    case.factor(label="factor 1")
+    assert case.tile(errors=[((1, 7), (25,))], label="tile 1, single error in an RHS word") == [trsm.DONE]
+    assert case.tile(errors=[((5, 0), (9, 33))],
+                     label="tile 2, double error in an RHS word") == [trsm.DONE_ERROR]
+    case.status()
+    assert case.counts() == (2, 1)
+    case.factor(label="factor 2")
+    assert case.tile(errors=[((4, 3), (0,)), ((6, 10), (15, 16))],
+                     label="tile 3, a single and a double error in RHS words") == [trsm.DONE_ERROR]
+    assert case.tile(label="tile 4, clean") == [trsm.DONE]
+    case.status("status request with tiles 3 and 4 in flight")
+    assert case.counts() == (3, 2)
+
+
+def idle_opening(case):
+    """A resident factor and one tile of each count, then a quiet block."""
+    case.config(LOWER, 1)
+    case.factor()
+    assert case.tile(errors=[((2, 4), (12, 31))],
+                     label="tile 1, double error in an RHS word") == [trsm.DONE_ERROR]
+    assert case.tile(errors=[((6, 13), (37,))], label="tile 2, single error in an RHS word") == [trsm.DONE]
+    case.status()
+    assert case.counts() == (1, 1)
+    case.idle()
+
+
+def idle_discarded_config(case):
+    idle_opening(case)
+    assert case.config(UPPER, 2, errors=[(0, (2, 5))],
+                       label="config with a double error in word 0, discarded in the idle state") == [trsm.DONE_ERROR]
+    case.idle()
+    case.status()
+    assert case.counts() == (2, 1)
+
+
+def idle_valid_config(case):
+    idle_opening(case)
+    assert case.config(UPPER, 2, label="config upper NB=2 in the idle state") == []
+    case.idle()
+    case.status()
+    assert case.counts() == (0, 0)
+
+
+def idle_dropped_rhs(case):
+    # An RHS packet is dropped whole only while no factor is resident, so
+    # this one meets a block that has lost its factor to a CONFIG. The tile
+    # before is clean, so that the CONFIG's clear leaves the counts as they
+    # were and only the drop can move them.
+    case.config(LOWER, 1)
+    case.factor()
+    assert case.tile(label="tile 1, clean") == [trsm.DONE]
+    case.status()
+    case.config(LOWER, 1)
+    case.idle()
+    assert case.tile(label="RHS packet in the idle state, dropped") == [trsm.DONE_ERROR]
+    case.idle()
+    case.status()
+    assert case.counts() == (1, 0)
+
+
 CASES = [nb_lower, nb_upper, r1_t_register, r2_infinities, r4_slot_flags, r5_factor_damaged,
-         r7_zero_pivot, errors, protocol, overflow_stall, workload, fma_corners, factor_reset]
+         r7_zero_pivot, errors, protocol, overflow_stall, workload, fma_corners, factor_reset,
+         tile_counts, tile_counts_reset, idle_discarded_config, idle_valid_config, idle_dropped_rhs]
 
 
 def main():
--- a/model/trsm.py
+++ b/model/trsm.py
@@ -27,6 +27,9 @@
 PROTOCOL = 1 << 6
 ERROR_FLAGS = 0x7F & ~CORRECTED
 
+# Each tile count of STATUS word 1 stops here until it is cleared.
+COUNT_LIMIT = 0xFFFF
+
 
 # BEATS
 
@@ -154,6 +157,8 @@
         self.injection = None
         self.factor_flags = 0
         self.status_union = 0
+        self.corrected_count = 0
+        self.error_count = 0
         self.packet_type = None
         self.packet_length = 0
         self.packet = []
@@ -204,7 +209,7 @@
             self.solve_tile(beats)
         else:
             self.status_union |= PROTOCOL
-            self.events.append((DONE_ERROR, 0))
+            self.complete(error=True)
 
     # CONFIGURATION
 
@@ -222,7 +227,7 @@
             self.configured = False
             self.factor_resident = False
             self.status_union |= flags & UNCORRECTABLE | PROTOCOL
-            self.events.append((DONE_ERROR, 0))
+            self.complete(error=True)
             return
 
         self.configured = True
@@ -239,13 +244,24 @@
             }
         self.factor_flags = 0
         self.status_union = flags & CORRECTED
+        self.corrected_count = 0
+        self.error_count = 0
 
     # STATUS
 
+    def complete(self, error, corrected=False):
+        """Append one tc_done and step the tile counts that it belongs to."""
+        if corrected:
+            self.corrected_count = min(self.corrected_count + 1, COUNT_LIMIT)
+        if error:
+            self.error_count = min(self.error_count + 1, COUNT_LIMIT)
+        self.events.append((DONE_ERROR if error else DONE, 0))
+
     def send_status(self):
         state = self.shape | self.nb << 1
         state |= int(self.configured) << 4 | int(self.factor_resident) << 5
-        words = [self.status_union | self.factor_flags, 0, state, self.factor_flags]
+        counts = self.error_count << 16 | self.corrected_count
+        words = [self.status_union | self.factor_flags, counts, state, self.factor_flags]
         self.events.append((BEAT, pack_beat(STATUS, words)))
 
     # FACTOR LOAD AND INVERSION
@@ -382,7 +398,7 @@
         reported = flags | self.factor_flags
         self.status_union |= reported
         self.events.extend((BEAT, beat) for beat in results)
-        self.events.append((DONE_ERROR if reported & ERROR_FLAGS else DONE, 0))
+        self.complete(bool(reported & ERROR_FLAGS), bool(reported & CORRECTED))
 
 
 def run(beats):

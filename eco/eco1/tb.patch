--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,6 +14,13 @@
 to 256 cycles, and each phase draws its own rates from a private generator
 seeded by ``+seed``, so a seed gives the same stimulus in every simulator.
 
+A random gap may be a single cycle, so a case that needs the block quiet
+asks for it. A line ``//idle CYCLES EVENTS`` in the ``.in.hex`` file holds
+in_valid low before the next beat until the case has shown its first EVENTS
+events, and then for CYCLES cycles more. The beat is offered in the first
+cycle after that. Other readers of the case files take the line for a
+comment.
+
 Runs
 ----
 
@@ -33,6 +40,11 @@
 ``+test=cases +cases=overflow_stall +stall=long +seed=7``   out_ready low for 400 to 3,000 cycles at a time
 ``+test=reset +cases=overflow_stall +seed=8``               reset in mid-traffic and while idle (R6)
 ``+test=reset +cases=factor_reset +seed=10``                reset while a reciprocal of the inversion runs
+``+test=cases +cases=tile_counts,idle_discarded_config,     the tile counts of STATUS word 1, and a discarded
+idle_valid_config,idle_dropped_rhs +seed=11``               CONFIG, a valid CONFIG and a dropped RHS packet
+                                                            that each meet a quiet block
+``+test=reset +cases=tile_counts_reset +seed=12``           a reset with tile counts above zero, each followed
+                                                            by a STATUS_REQ in the first cycle
 ``+test=workload``                                          tile rate and the power windows
 ==========================================================  ==================================================
 
@@ -111,7 +123,8 @@
 ===================  ========================================================
 ``+test=``           ``cases`` (default), ``reset`` or ``workload``
 ``+cases=``          case names, separated by commas
-``+case_dir=``       folder of the case files, ``tests/cases`` by default
+``+case_dir=``       folder of the case files, by default ``tests/cases`` beside the
+                     bench's own ``tb`` folder
 ``+seed=``           seed of the stimulus, 1 by default
 ``+stall=``          ``mixed`` (default), ``long`` or ``none``
 ``+cycle_scale=``    multiplies the time-outs, 1 by default
--- a/tb/trsm_tile_tb.sv
+++ b/tb/trsm_tile_tb.sv
@@ -97,6 +97,8 @@
   int           factor_beats [$];      // input index of every FACTOR beat
   int           tile_ends [$];         // input index just past every RHS packet
   int           factor_ends [$];       // input index just past every FACTOR packet
+  int           idle_cycles [int];     // input index -> cycles with in_valid low before it
+  int           idle_events [int];     // input index -> events seen before those cycles count
   int           expected_beats;
   logic [163:0] file_words [$];
 
@@ -109,6 +111,8 @@
   int          in_next = 0;
   int          expected_next = 0;
   int          drain_left = 0;
+  int          idle_index = -1;
+  int          idle_left = 0;
   int unsigned last_activity = 0;
   bit          reset_acted = 1'b0;
 
@@ -201,6 +205,24 @@
     return c == " " || c == "\t" || c == "\n" || c == "\r";
   endfunction
 
+  // IDLE DIRECTIVE
+  // A line "//idle CYCLES EVENTS" holds in_valid low before the next beat until the case has
+  // shown EVENTS events, and then for CYCLES cycles more.
+  task automatic read_idle(input string path, input int line_number, input string text);
+    int cycles;
+    int events;
+    if ($sscanf(text, "%d %d", cycles, events) != 2 || cycles < 1 || events < 0) begin
+      finish_fail($sformatf("%s line %0d: bad idle directive", path, line_number));
+      return;
+    end
+    if (file_words.size() == 0) begin
+      finish_fail($sformatf("%s line %0d: idle directive before the first beat", path, line_number));
+      return;
+    end
+    idle_cycles[file_words.size()] = cycles;
+    idle_events[file_words.size()] = events;
+  endtask
+
   task automatic read_hex(input string path, input int digits);
     int           fd;
     int           line_number;
@@ -223,7 +245,11 @@
       while (first <= last && is_space(line.getc(first))) first++;
       while (last >= first && is_space(line.getc(last))) last--;
       if (first > last) continue;
-      if (last > first && line.getc(first) == "/" && line.getc(first + 1) == "/") continue;
+      if (last > first && line.getc(first) == "/" && line.getc(first + 1) == "/") begin
+        if (digits == 40 && last >= first + 5 && line.substr(first, first + 5) == "//idle")
+          read_idle(path, line_number, line.substr(first + 6, last));
+        continue;
+      end
       if (last - first + 1 != digits)
         finish_fail($sformatf("%s line %0d: %0d digits, expected %0d", path, line_number, last - first + 1, digits));
       for (int i = first; i <= last; i++)
@@ -250,6 +276,8 @@
     factor_beats.delete();
     tile_ends.delete();
     factor_ends.delete();
+    idle_cycles.delete();
+    idle_events.delete();
 
     read_hex({case_dir, "/", name, ".in.hex"}, 40);
     foreach (file_words[i]) in_beats.push_back(file_words[i][159:0]);
@@ -263,6 +291,10 @@
       if (file_words[i][163:160] == 4'd0) expected_beats++;
     end
     if (in_beats.size() == 0) finish_fail($sformatf("%s.in.hex holds no beat", name));
+    foreach (idle_cycles[index])
+      if (index >= in_beats.size() || idle_events[index] > expected_kind.size())
+        finish_fail($sformatf("%s.in.hex: idle directive before beat %0d waits for event %0d of %0d",
+                              name, index, idle_events[index], expected_kind.size()));
 
     // Packet boundaries for reset points, from the raw CONFIG field
     nb = 3'd0;
@@ -322,6 +354,8 @@
   task automatic start_pass();
     in_next = 0;
     expected_next = 0;
+    idle_index = -1;
+    idle_left = 0;
     all_seen = 1'b0;
     case_finished = 1'b0;
     drain_left = drain_cycles;
@@ -383,9 +417,23 @@
     out_ready = all_seen || chance(out_percent);
   endtask
 
+  // A beat behind an idle directive is offered in the first cycle after the gap.
   task automatic drive_input();
+    bit hold;
     if (offer_pending) return;
-    if (running && !reset_active && in_next < in_beats.size() && (first_beat_pending || chance(in_percent))) begin
+    hold = 1'b0;
+    if (running && !reset_active && idle_cycles.exists(in_next)) begin
+      if (idle_index != in_next) begin
+        idle_index = in_next;
+        idle_left = idle_cycles[in_next];
+      end
+      if (idle_left > 0) begin
+        if (expected_next >= idle_events[in_next]) idle_left--;
+        hold = 1'b1;
+      end
+    end
+    if (!hold && running && !reset_active && in_next < in_beats.size()
+        && (first_beat_pending || idle_index == in_next || chance(in_percent))) begin
       in_valid = 1'b1;
       in_data = in_beats[in_next];
       offer_pending = 1'b1;
@@ -656,6 +704,21 @@
     $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
   endtask
 
+  // The cases lie in tests/cases beside the folder of this file, so a patched copy of the
+  // sources reads its own cases from wherever the bench is run.
+  function automatic string source_root();
+    string path;
+    int    slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int i = path.len() - 1; i >= 0; i--)
+      if (path.getc(i) == "/") begin
+        slashes++;
+        if (slashes == 2) return path.substr(0, i);
+      end
+    return "";
+  endfunction
+
   // MAIN
   initial begin
     string names [$];
@@ -663,7 +726,7 @@
 
     if (!$value$plusargs("test=%s", test_name)) test_name = "cases";
     if (!$value$plusargs("cases=%s", case_list)) case_list = test_name == "workload" ? "workload" : "nb_lower";
-    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
+    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = {source_root(), "tests/cases"};
     if (!$value$plusargs("stall=%s", stall_mode)) stall_mode = test_name == "workload" ? "none" : "mixed";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     if (!$value$plusargs("cycle_scale=%d", cycle_scale)) cycle_scale = 1;

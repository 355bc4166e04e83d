--- a/tb/README.rst
+++ b/tb/README.rst
@@ -27,8 +27,8 @@
 ==========================================================  ==================================================
 plusargs                                                    covers
 ==========================================================  ==================================================
-``+test=cases +cases=nb_lower +seed=1``                     lower solves for NB = 1 to 7
-``+test=cases +cases=nb_upper +seed=2``                     upper solves for NB = 1 to 7
+``+test=cases +cases=nb_lower,nb_upper +seed=1``            lower and upper solves for NB = 1 to 7 (one run
+                                                            since release 1.6, which keeps to twelve runs)
 ``+test=cases +cases=r1_t_register,r2_infinities,           the T register (R1), infinities kept from the
 fma_corners +seed=3``                                       zero triangle (R2), a sticky-only rounding and a
                                                             wide exponent gap
@@ -37,14 +37,24 @@
 ``+test=cases +cases=r7_zero_pivot,protocol +seed=5``       zero pivot from a flushed reciprocal (R7), drops
                                                             and the protocol flag
 ``+test=cases +cases=errors +seed=6``                       single and double errors at every read
-``+test=cases +cases=overflow_stall +stall=long +seed=7``   out_ready low for 400 to 3,000 cycles at a time
+``+test=cases +cases=overflow_stall,idle_status_discard,    out_ready low for 400 to 3,000 cycles at a time,
+idle_status_drop +stall=long +seed=7``                      also with status requests that meet a quiet block
 ``+test=reset +cases=overflow_stall +seed=8``               reset in mid-traffic and while idle (R6)
 ``+test=reset +cases=factor_reset +seed=10``                reset while a reciprocal of the inversion runs
 ``+test=cases +cases=tile_counts,idle_discarded_config,     the tile counts of STATUS word 1, and a discarded
-idle_valid_config,idle_dropped_rhs +seed=11``               CONFIG, a valid CONFIG and a dropped RHS packet
-                                                            that each meet a quiet block
+idle_valid_config,idle_dropped_rhs,status_spans,            CONFIG, a valid CONFIG and a dropped RHS packet
+status_first,status_inside_drop,idle_status_discard,        that each meet a quiet block; since release 1.6
+idle_status_drop +seed=11``                                 the counts of each STATUS beat since the one
+                                                            before: two and three requests with tiles, refused
+                                                            packets and valid CONFIGs between them, a request
+                                                            first after reset and after a valid CONFIG,
+                                                            requests inside dropped RHS packets, and requests
+                                                            in the idle state behind a discarded CONFIG, a
+                                                            dropped RHS packet and another request
 ``+test=reset +cases=tile_counts_reset +seed=12``           a reset with tile counts above zero, each followed
                                                             by a STATUS_REQ in the first cycle
+``+test=reset +cases=status_reset +seed=34``                a reset between two requests, with count events
+                                                            after the first (release 1.6)
 ``+test=workload``                                          tile rate and the power windows
 ==========================================================  ==================================================
 

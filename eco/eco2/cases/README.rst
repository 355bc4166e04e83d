ECO 2 cases
===========

``make eco2-src`` copies the ``.hex`` files of this folder over the cases of
the patched copy (``build/eco2/src/tests/cases``). They are written by the
copy's ``model/gen_cases.py`` and ``model/gen_probe_cases.py`` with the model
of ``model.patch``, in which each STATUS beat returns both tile counts of word 1
to zero once its words are taken. The copy's model tests check that every case
file there equals what the generators write.

Changed expected beats
----------------------

Only the ``.exp.hex`` files of these cases changed; their inputs are those of
release 1.5. STATUS beats are numbered from 1 in the order of the case, and
every other event and every other field of each beat is as before (word 1's
checks follow its new value).

=====================  ===============================================================
case                   word 1 of STATUS beats, release 1.5 to release 1.6
=====================  ===============================================================
errors                 beats 4 and 13 (one for each shape): errors 2 to 1, corrected
                       3 to 0; beats 5 and 14: errors 3 to 1, corrected 3 to 0
idle_discarded_config  beat 2: errors 2 to 1, corrected 1 to 0
probe_ecc_last_read    beats 2 and 4: errors 2 to 1
protocol               beat 5: errors 1 to 0; beat 6 (directly behind the tile that
                       overflows): errors 2 to 1
r5_factor_damaged      beat 2: errors 4 to 2
tile_counts            beat 3: corrected 3 to 1; beat 7: errors 2 to 0, corrected 3 to
                       1; beat 8 (ahead of a discarded CONFIG): errors 2 to 0,
                       corrected 3 to 0; beat 9: errors 3 to 1, corrected 3 to 0; beat
                       10: errors 4 to 1, corrected 3 to 0; beat 13: errors 2 to 1;
                       beat 14 (ahead of a CONFIG): errors 2 to 0, corrected 1 stays
tile_counts_reset      beat 3 (tiles 3 and 4 in flight): errors 3 to 1, corrected 2
                       to 1
=====================  ===============================================================

No other case changed: nb_lower, nb_upper, r1_t_register, r2_infinities,
r4_slot_flags, r7_zero_pivot, overflow_stall, workload, fma_corners,
factor_reset, idle_valid_config, idle_dropped_rhs and probe_reset_pivot have no
count event between two STATUS beats that a valid CONFIG or reset does not
separate, so their beats are those of release 1.5. In idle_dropped_rhs the
second beat's error completions stay 1: the valid CONFIG ahead of the dropped
RHS packet clears the counts in both releases.

New cases
---------

=====================  ===============================================================
case                   contents
=====================  ===============================================================
status_spans           two and three STATUS requests with tiles, refused packets and a
                       valid CONFIG between them, and a request right behind another
status_first           a request as the first packet after reset and as the first
                       after a valid CONFIG
status_inside_drop     STATUS_REQ beats inside dropped RHS packets (dropped beats: no
                       STATUS beat, one error completion for each packet) and inside a
                       kept tile
idle_status_discard    requests in the idle state behind a discarded CONFIG and behind
                       another request
idle_status_drop       requests in the idle state behind a dropped RHS packet and
                       behind another request
status_reset           for the reset run: a reset between two requests, with count
                       events after the first
=====================  ===============================================================

Each has count events between two requests that no reset or valid CONFIG
separates, so each fails on a block whose STATUS beat does not clear the counts
(``make test-eco2-clear-fault``). Their runs are in the copy's design.json and in
``eco/eco2/tests.mk``.

Hold buffers
============

The signed-off layout holds 4,264 hold buffers. We rebuilt it in a folder of
its own (the final DEF came out byte for byte the same) and traced each buffer
chain to the endpoint it serves and each hold path at FF before and after the
two hold repairs.

Cause
-----

- Most of the 2,619 buffers first counted as functional serve SRAM inputs
  after all. The port registers drive the macros through an inverter behind
  their QN output, so a chain placed ahead of it seemed to feed logic. 1,951
  of them end at an SRAM pin (661 on ``u_factor_bank.port_data``, 588 and 394
  on the two RHS slots), so about 2,716 buffers serve the macros' 50 ps of
  hold. Only about 665 sit on true register and port paths.
- The hold repair at global route keeps working on endpoints that already
  meet the margin. 112 endpoints were short of the 10 ps margin by 544 ps in
  all. The margin was met after 317 buffers, but repair went on to 1,018
  buffers and 565 resized cells with the worst slack at 11.0 ps.
- The repair after the clock tree overshoots as well. Its 1,138 endpoints
  end with a median of 19 to 27 ps of hold on its own estimate. A margin of 0
  saves only 279 of its 3,044 buffers, so the margin is not the cause there,
  and we did not find one.
- The true register paths are ``in_data`` into the input skid buffer (85
  endpoints, captured about 29 ps late behind a clock gate) and the broadcast
  and issue registers into the lanes' stage-1 registers (50 endpoints, with
  almost no logic between them).

Trial
-----

Limiting both hold repairs to endpoints that miss the margin was tried on a
copy of the repository. The option exists only in the router of this
project's tool set, so it would go into a hook in ``tools/``. The copy gave
SIGNOFF PASS and every own check passed:

======================  ===============  ================
figure                  signed off       repair limited
======================  ===============  ================
hold buffers            4,264            3,374
on register paths       665              362
placed cells            43,850           42,960
cell area               7,417.5 um2      7,335.7 um2
setup slack, SS         +33.6 ps         +33.0 ps
hold slack, FF          +10.7 ps         +5.0 ps
lane stage spread       80.0 ps          81.1 ps
======================  ===============  ================

We kept the signed-off flow. The trial saves 1.1% of the cell area but
halves the hold margin at sign-off, because the extra buffers had covered the
gap between the global-route estimate and the routed result. Using
OpenROAD's own options (a margin just under zero, with the 10 ps in the hold
uncertainty during repair) gave 4,534 buffers after the clock tree, so it was
dropped. The ECO branch was not run on the trial.

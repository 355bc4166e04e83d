Integration notes
=================

trsm_tile is delivered as one flat hard macro. The chip places 128 copies,
each abutting the fabric router on its north edge. These notes give what the
chip integrator needs beyond the interface document (``doc/interface.rst``).

Views
-----

``make handoff`` builds every view from the routed database into
``build/flow/handoff/``. None of them is committed.

=====================  ==========================================================
view                   contents
=====================  ==========================================================
GDS                    the block with the kit's cells, macros as references
LEF                    abstract with pins on the north, west and east edges
Liberty                timing models at SS (0.63 V, 100 C) and FF, one per corner
netlist                the final Verilog netlist, scan chains included
SPEF                   extracted parasitics for each corner
SDC                    the functional and scan-shift constraints
=====================  ==========================================================

Each Liberty view is written in a session with one corner loaded, so the fast
view carries the fast clock-to-output delays.

Pins and timing budgets
-----------------------

- Stream pins (in_*, out_*) lie on the north edge, the input stream on the
  western half and the output stream on the eastern half. Every one goes
  straight to or from a register. The block assumes 300 ps outside on each
  stream path, which leaves the router's abutting registers 533 ps.
- tc_done and tc_error lie on the west edge with clk and rst_n, and come from
  registers. The block assumes 290 ps outside.
- scan_en, scan_in[15:0] and scan_out[15:0] lie on the east edge. scan_en
  must be held low in functional use.
- Port budgets count from the mean clock arrival at the block's registers,
  so the chip's clock tree should deliver clk to the pin with the latency
  that the Liberty view states.

Clock and reset
---------------

clk is the only clock, 833 ps in functional use and 5 ns in scan shift. rst_n
is asynchronous, active low, and synchronised inside. It must be held low for
at least 16 clock cycles. The block's own clock tree includes one gate per
lane near the root.

Power
-----

VDD and VSS are pins on the M9 straps, where the chip grid connects to them.
The static drop inside the block is part of the chip's budget of 3% per rail,
so the chip's own share must leave room for it. Sign-off counts 3 mW for each
256x128 macro and 1 mW for each 256x32 macro, because their views carry no
power data.

Test
----

Full scan uses 16 chains of 600 or 601 flops, balanced to within one flop. ASAP7 scan flops have only an inverting output, so a chain
inverts the data at each stage. The SRAMs are not scanned and keep their
contents during shift.

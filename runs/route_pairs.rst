First detailed route
====================

The first run through the new stages reached detailed routing with WNS
+14.0 ps and hold +10.9 ps on the global routes, and no overflow. The
router then stopped with 12 markers, all of one kind:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_factor_bank.u_pair\[0\].u_check.ram inst:u_factor_bank.u_pair\[1\].u_data.ram
       bbox = (38.1680, 1.1040) - (38.1780, 43.1040) on Layer M1

Cause
-----

The pair pitch was the data macro, the channel and the check macro rounded
up to whole sites, so each check macro ended 10 nm from the data macro of
the next pair. Their obstructions on M1 to M4 faced each other at that gap,
one marker a layer at each of the three joints.

Fix
---

A gap of 2 um (``pair_gap``, two halos) now lies between neighbouring pairs.
The row grows from 148.4 um to 154.4 um and still fits the 159.7 um core,
and the M9 pitch follows the new pair pitch.

Two smaller faults of the same run were mended on the way:

- Fill stopped with DPL-0050 (no fillers for LVTN), because each threshold
  flavour has its own implant. Fillers of every flavour are now listed.
- The stage check took the timer's warning that no wires were estimated for
  an unconstrained endpoint. Message lines are now passed over.

==================  ==========  =========
                    before      after
==================  ==========  =========
router markers      12          0
gap between pairs   0.01 um     2.0 um
fill                DPL-0050    placed
==================  ==========  =========

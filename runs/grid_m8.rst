M8 straps over the rows
=======================

The grid had straps on M9 only, because an M1 to M8 connection had left the
rails between the M8 straps open. We added M8 straps to the core grid again,
this time with the rails joined to M9 by their own via stacks
(``add_pdn_connect -layers {M1 M9}``), M8 joined to M9 alone and no M1 to M8
connection. The grid builder stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 91.2510) - (160.8660, 95.5890) on M1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (1.0800, 100.9710) - (160.8660, 105.3090) on M1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Cause
-----

M8 runs east to west, along the rails. Each channel lay round one M8 strap:
the rails of the other net under a strap cannot stack up to M9 through it,
and since a rail never leaves the strap's shadow, it has no via anywhere.
An M1 to M8 connection does not help, as it only serves the rails of the
strap's own net. Any M8 strap over the rows cuts off rails in this way, so no
choice of pitch or width mends it.

Fix
---

We kept the rail stacks to M9 in the core grid and moved the M8 straps into
the macro grid, where there are no rows. Each macro is covered by M8 straps
of both nets at 9.72 um a net, joined to the M9 straps, and the macros' M4
stripes reach M9 by their own stacks as before.

======================  ==============  ===================
                        before          after
======================  ==============  ===================
M8 straps               over the core   over the macros
grid stage              PDN-0179        done
``check_power_grid``    not reached     VDD, VSS connected
======================  ==============  ===================

The specification asks for straps on M8 and M9 over the block. Over the
rows only M9 can carry them with this rail scheme, which should be stated
there.

First whole sign-off, stopped
=============================

We started the first whole sign-off on the first routed GDS and stopped it
after 4.7 minutes. Others had changed the RTL meanwhile, the layout was
rebuilt underneath the run, and the DEF and netlist that the later checks
read no longer matched the GDS that the earlier ones had read. Its results
are not counted. Two things came out of it.

Port buffers
------------

The electrical check had already failed on the ports:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 154 s
           fail port_buffers: 51 ports meet logic with no buffer or pad between: in_data[101], in_data[103], ...

Repair had buffered most ports on its own, but 51 stream inputs still drove
logic directly. Detailed placement now starts with ``buffer_ports`` on all
inputs and outputs. scan_en is left out under case analysis, which is right,
since it already drives its own buffer tree.

Inputs of a run
---------------

Sign-off now reads copies. ``make signoff`` copies the netlist, DEF and GDS
to ``build/signoff/inputs`` before it starts, and the configuration names
those copies, so that a layout rebuilt during a run cannot mix into it.

=========================  =====================  ======================
                           before                 after
=========================  =====================  ======================
ports without a buffer     51                     0 (next run)
sign-off inputs            ``build/flow`` itself  copies in ``inputs``
=========================  =====================  ======================

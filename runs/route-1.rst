.. ==============================================================
.. route-1.rst : routing to GDS
.. ==============================================================

=======================================
Runs route-1, route-3 and final-1
=======================================

Routing starts from the tree of run cts-6 (route-1 from cts-4) at the rev A
period, with signals on M2 to M7.

route-1 stopped at detailed routing on an option that the router no longer
takes::

   [ERROR DRT-0510] -top_routing_layer is deprecated

The routing layers now come from the layer settings alone. route-3 routed
globally with no overflow on any layer at 16.0% usage and 451,009 um of wire,
added 427 hold buffers after global route, and took detailed routing from
15,419 violations to 0 in six iterations, then stopped at fill::

   [ERROR DPL-0050] No fillers found for SLVTN.

The 31 SLVT cells need SLVT fillers, which are now in the fill list, and a
database is saved after detailed routing. The rest of route-3 ran again from
its saved global-route database and reached 0 violations at iteration 5, with
391,487 fillers.

.. image:: final-1.png

.. table:: Run final-1 with extracted parasitics, core_clk at 1041.6 ps

   ========  ======  ===========  =========  ==========
   Mode      Corner  Setup WNS    Hold WNS   TNS
   ========  ======  ===========  =========  ==========
   func      SS      +53.6 ps     -1.1 ps    0 / -1.1
   func      FF      +298.0 ps    +1.3 ps    0 / 0
   shift     SS      +622.7 ps    -1.1 ps    0 / -1.1
   shift     FF      +786.1 ps    +1.3 ps    0 / 0
   ========  ======  ===========  =========  ==========

The one hold miss at the slow corner is scan_in[13] into the SI pin of a
histogram register in the flow's own report, which reads +7.0 ps there in
sign-off's extraction. The scan input has no port buffer, hold repair looks
only at the fast corner, and no repair runs after detailed routing. Clock
insertion at SS averages 310.6 ps for core_clk (278.7 to 338.3 ps), with the
port registers within 27.7 ps and the SRAM clock pins within 24.9 ps of the
mean, and 194.0 ps for apb_pclk.

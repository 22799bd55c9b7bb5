.. ==============================================================
.. final-5.rst : repair on extracted parasitics, stopped
.. ==============================================================

===========================================================
Run final-5: repair on extracted parasitics, stopped
===========================================================

Run final-4 (final-4.rst) missed sign-off's clock-pin slew at one leaf and the
signal slew limit on one net, and both showed only on extracted parasitics.
Run final-5 tried a repair stage between routing and the final views on the
routed database of run final-4. It did not finish, so the stage is not part
of the committed flow, and run final-4 stays the routed database of rev A.

1 The stage
===========

A first session extracted the routed block, wrote its parasitics and, with
the typical corner loaded, listed the tree buffers whose register or SRAM
clock pins see more than 55 ps of slew. It wrote no database, since
extraction drops the router's patches from the one in memory. It listed one
buffer, the leaf of the shadow banks' clock gate at 62.9 ps, the figure that
sign-off read. A second session read the routed database with those
parasitics, removed the fill, and opened incremental global routing. The
electrical repair with the 15% margin then reported::

   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.

and the listed leaf took the next size (BUFx12 to BUFx16f). Every other cell
was locked for the legalization, and the nets of the changed cells and of
their neighbours within 2 um lost their wires before incremental routing.

2 Why it stopped
================

Detailed routing began with 1,098 violations, reached 113 to 169 after the
first pass, and stopped in the second in each of three attempts::

   [ERROR DRT-1231] Pin u_regs.prdata\[2\]_reg/SI does not have access point

The first attempt cleared only the nets of the changed cells, the second
also those of their neighbours, and the third kept two sites of padding
around the changed cells. The pin belongs to a register of the APB read
data, near the resized clock buffer, and none of the three cleared it. Each
attempt took about 17 minutes.

3 What remains
==============

Both misses stay in signoff/pending with the figures of run full-5. The
repair itself worked on extracted parasitics, so the next attempt keeps the
stage and answers DRT-1231, for example by leaving the routing of the whole
neighbourhood to the router or by sizing the leaf within its footprint.

===========================================================
Run revb1-5: rev B1's patch again, with the checked routing
===========================================================

Run revb1-5 is ``make build/tamworth_dde_revb1/revb1_patch.odb`` in the
development build with the scripts of commit 86b732d: the cone copy that
reuses only nets of the same structure, port buffer outputs for ports, the
clock leaf nets that gain registers routed again, and the router's checker
run over the routed nets' tiles after each session (run revb1-4 gives the
causes). Sessions ran at six threads beside other work on the 15-core
machine.

1 Cones
=======

The reference netlist and rev B's routed netlist give the same 49 changed
and 123 new registers as run revb1-0. 376 reference nets map onto existing
nets of the same structure, each also equal on five further sets of random
patterns; 1,306 cells are copied (u_regs 339, u_tone 967), 1,429 instances
with the new registers against 2,072. No copied cell loads an input port.

2 Routing sessions
==================

The patch placed gave setup +66.9 ps and hold -23.4 ps on global-route
estimates, with the limit stage at +191.4 ps, and 1,872 nets with changed
pins, 17 clock leaf nets among them.

.. table:: Routing sessions of the patch, run revb1-5

   =======  ==========  ==========  ======  =======  ==========  ========  ===========
   Session  Nets freed  Iterations  Router  Checker  Nets named  Time      Peak memory
   =======  ==========  ==========  ======  =======  ==========  ========  ===========
   1        0           8           197     282      98          1,762 s   12.8 GB
   2        98          32          4       46       2           3,953 s   17.7 GB
   3        100         32          2       82       201         3,018 s   17.2 GB
   4        301         10          0       70       115         2,198 s   16.3 GB
   =======  ==========  ==========  ======  =======  ==========  ========  ===========

"Router" is the router's markers at its last iteration and "Checker" the
markers of the router's checker on the 40 um tiles that the routed nets
reach (10 to 14 of the die's 18), with the held wires back. The checker
repeats the router's own markers. In the third session no marker named a
held net, so the 201 held nets with a wire within 0.3 um of a marker were
named for the fourth, and in the fourth the router ended with no marker at
its tenth iteration while the checker found 70, 61 of them naming a single
routed net. The run was stopped there, before a fifth session.

3 What the checker finds
========================

The checker's markers do not fall as nets are freed: 46 after the second
session, 82 after the third and 70 after the fourth. After the third, 70 of
the 82 name a single
routed net, three or four markers at one place (metal spacing, end-of-line
keep-out, end-of-line spacing), and no other party. Some places repeat
along one row (y = 103.75 um on M2 at x = 108.2, 111.8, 117.3 and 170.2
um). At the two places looked at in rev B's database, (147.648, 81.003) on
M5 and (108.203, 103.752) on M2, there is no supply shape on that layer
within 0.3 um (the nearest supply shapes are the M1 and M2 rails and the
M8 and M9 straps). So the other party is most likely another shape of the
same net, left by the router in these sessions, and freeing held nets
beside the marker does not clear it. On run revb1-4's database, where the
checker finds 47 such single-net markers in one 40 um tile, two of them
were read shape by shape: on ``_46879_`` (x = 106.439 to 106.447 um, y =
103.752 um, M2) and on ``_46858_`` (x = 111.119 um) a VIA12 and a VIA23 of
the same net sit one track apart on a short M2 segment, and their M2
enclosures, 22 nm and 28 nm tall over an 18 nm wire, leave an 8 nm notch
between them, which is the marker. The router reported no marker there in
its session. Why it leaves such via pairs unpatched when the other nets are
held has not been found. The OpenROAD maintainers state that the detailed
router checks the shapes that it creates against other nets, and not
pre-existing shapes against each other or against cell pins (OpenROAD
issue "flow claims DRC cleanliness despite min spacing violations"); held
wires are pre-existing shapes to it, which explains the conflicts between
held wires and new cells of run revb1-4, but not these notches within a
rerouted net. Two ways
are open: find why the router leaves such shapes when the other nets are
held as special wiring, or let the router's ordinary detailed route repair
the markers on the database with every wire restored, and name the nets
that it moves.

A trial of the second way on run revb1-4's final database (an ordinary
detailed route of 12 iterations at eight threads, every wire in place) found
670 violations in its first iteration, close to the sign-off's 677, and
then stopped on DRT-1231 (a pin without an access point) after 1,950 s
having changed no wire; a new cell's pin under a held wire, as in the
sign-off's 73 shorts, leaves no access point.

4 Not done
==========

The patch has no routed database, so rounds 1 and 2, the final views and
the sign-off have not run on it.

.. ==============================================================
.. index.rst : table of implementation runs
.. ==============================================================

======================
TAMWORTH-DDE Run Table
======================

Each run is named by its stage and number. Timing figures are setup WNS and
TNS at the slow corner and hold WNS at the fast corner, in ps, against the
period given; a sign-off run gives the worst over modes and corners. Area is standard-cell area in um2 without macros. A dash marks a
figure that the stage does not give, and in the commit column a trial whose
scripts were changed again before they were committed. Records of the runs that decided
something follow the table, one file each.

.. table:: Runs

   ==========  ==========  ======  ========  ========  ========  ========  ====  ========  ========================
   Run         Stage       Period  WNS       TNS       Hold      Overflow  DRC   Area      Commit
   ==========  ==========  ======  ========  ========  ========  ========  ====  ========  ========================
   synth-1     synthesis   --      --        --        --        --        --    8279.6    33ea983
   place-1     placement   1000    -21.3     -54.8     -10.0     0         --    8279.6    33ea983
   place-2     placement   1000    +99.5     0         -20.3     --        --    8704.5    fb559e6
   cts-1       clock tree  1041.6  -107.8    --        -353.1    --        --    9340.1    --
   cts-2       clock tree  1041.6  +36.9     --        -114.5    --        --    --        --
   cts-3       clock tree  1041.6  +5.7      0         +12.9     --        --    --        --
   cts-4       clock tree  1041.6  +21.0     0         +12.9     --        --    9720.3    --
   route-1     global rte  1041.6  +26.9     0         +10.7     0         --    9761.9    --
   cts-5       clock tree  1041.6  +42.6     0         +12.9     --        --    9688.4    --
   cts-6       clock tree  1041.6  +21.0     0         +12.9     --        --    9719.3    cd192ac
   route-3     detail rte  1041.6  +26.5     0         +12.4     0         0     9763.2    cd192ac
   final-1     final       1041.6  +53.6     0         +1.3      0         0     9763.2    cd192ac
   full-1      sign-off    1041.6  +53.6     0         +5.9      0         0     9763.2    cd192ac
   full-2      sign-off    1041.6  +53.6     0         +5.9      0         0     9763.2    b3945b5
   place-3     placement   1041.6  -772.5    -67991    --        --        --    --        --
   final-2     final       1041.6  +43.1     0         +7.2      0         0     9836.3    9578bbc
   full-3      sign-off    1041.6  +43.1     0         +7.2      0         0     9836.3    9578bbc
   final-3     final       1041.6  +45.5     0         +1.1      0         0     9874.1    --
   full-4      sign-off    1041.6  +45.5     0         +1.1      0         0     9874.1    --
   trial-3     sign-off    1000    +3.9      0         +1.1      0         0     9874.1    --
   final-4     final       1041.6  +42.2     0         +7.3      0         0     9876.7    ef02005
   full-5      sign-off    1041.6  +46.1     0         +6.1      0         0     9876.7    ef02005
   trial-4     sign-off    1000    +4.5      0         +6.1      0         0     9876.7    ef02005
   final-5     repair      1041.6  --        --        --        --        --    --        --
   handoff-1   hand-off    1041.6  +46.1     0         +6.5      --        --    9876.7    218685c
   final-6     final       1041.6  +40.7     0         +7.2      0         0     9905.8    7af14e1
   full-6      sign-off    1041.6  +40.7     0         +7.2      0         0     9905.8    7af14e1
   repair-2    repair      1041.6  --        --        --        --        0     --        27267f4
   revb-0      ECO round   1000    +8.4      0         +7.2      --        --    9905.8    a5ae88b
   final-7     final       1041.6  +47.1     0         +7.6      0         0     9903.5    11fdf93
   full-7      sign-off    1041.6  +47.1     0         +7.6      0         0     9903.5    11fdf93
   revb-1      sign-off    1000    +5.5      0         +7.6      0         0     9903.5    11fdf93
   release-a   sign-off    1041.6  +47.1     0         +7.6      0         0     9903.5    11fdf93
   release-b   sign-off    1000    +5.5      0         +7.6      0         0     9903.5    11fdf93
   handoff-2   hand-off    1041.6  +47.1     0         +7.6      --        --    9903.5    b6f492e
   revc-0      survey      909.1   -85.4     -2585.0   +7.6      --        --    9903.5    385cb4d
   revc-1a     ECO round   909.1   +31.9     0         +7.2      0         0     9902.0    1cb62ef
   revc-1b     ECO round   909.1   +38.0     0         +6.5      0         0     9902.0    cf2819d
   final-8     final       1041.6  +47.1     0         +7.6      0         0     9903.5    385cb4d
   full-8      sign-off    1041.6  +47.1     0         +7.6      0         0     9903.5    385cb4d
   revb-2      sign-off    1000    +5.5      0         +7.6      0         0     9903.5    385cb4d
   revc-1      ECO round   909.1   +38.0     0         +6.5      0         0     9902.0    385cb4d
   revc-2      sign-off    909.1   +38.0     0         +6.5      0         0     9902.0    385cb4d
   release-a2  sign-off    1041.6  +47.1     0         +7.6      0         0     9903.5    385cb4d
   release-b2  sign-off    1000    +5.5      0         +7.6      0         0     9903.5    385cb4d
   release-c   sign-off    909.1   +38.0     0         +6.5      0         0     9902.0    385cb4d
   revb1-0     survey      1000    +5.5      0         +7.6      --        --    9903.5    6faf9a6
   revb1-1a    routing     1000    --        --        --        --        0     9903.5    6faf9a6
   revb1-1b    ECO patch   1000    +66.9     0         -23.4     --        213   10046.9   6faf9a6
   revb1-1c    ECO patch   1000    +66.9     0         -23.4     --        939   10046.9   6faf9a6
   revb1-1d    ECO patch   1000    +66.9     0         -23.4     --        --    10046.9   374326b
   revb1-1e    ECO patch   1000    +66.9     0         -23.4     --        --    10046.9   --
   revb1-1f    ECO patch   1000    +66.9     0         -23.4     --        1     10046.9   e229a1a
   revb1-2     ECO patch   1000    -47.1     -154.9    -16.4     --        0     10046.9   fbd015e
   revb1-3     ECO round   1000    +21.7     0         +5.3      --        1     10048.0   68136f5
   revb1-4     sign-off    1000    +37.7     0         +1.3      --        677   10048.0   11eac91
   revb1-5     ECO patch   1000    +66.9     0         -23.4     --        70    10048.4   86b732d
   final-9     final       1041.6  +47.1     0         +7.6      0         0     9903.5    fbd015e
   release-a3  sign-off    1041.6  +47.1     0         +7.6      0         0     9903.5    fbd015e
   release-c2  sign-off    909.1   +38.0     0         +6.5      0         0     9902.0    fbd015e
   release-b3  sign-off    1000    +5.5      0         +7.6      0         0     9903.5    fbd015e
   lanes4-1    lane check  --      --        --        --        --        --    --        acc84d0
   final-10    final       1041.6  +47.1     0         +7.6      0         0     9903.5    59328ea
   ==========  ==========  ======  ========  ========  ========  ========  ====  ========  ========================

Records:

* synth-1: first full synthesis and the lane count (synth-1.rst)
* place-1: first placement and the rev B timing gate (place-1.rst)
* place-2: delay-optimal technology mapping (place-2.rst)
* cts-1 to cts-6: SRAM clock pins on the register tree (cts.rst)
* route-1, route-3 and final-1: routing to GDS (route-1.rst)
* full-1 and full-2: first whole sign-off runs (full-1.rst)
* place-3, final-2 and full-3: port buffers, scan enable and grid (final-2.rst)
* final-3, full-4 and trial-3: ties, macro straps and port-register leaves
  (final-3.rst)
* final-4, full-5 and trial-4: ``make signoff`` from a clean checkout
  (final-4.rst)
* final-5: repair on extracted parasitics, stopped (final-5.rst)
* handoff-1: integration views of rev A (handoff-1.rst)
* final-6, full-6 and repair-2: scan enable timed and built as a tree, clock
  leaves sized, wide nets bounded, flow timing equal to the sign-off's
  (final-6.rst), and the repair stage past DRT-1231 (repair-2.rst)
* revb-0: rev B's round on the database of run final-6, no change (revb-1.rst)
* final-7, full-7, revb-1, release-a and release-b: ``make signoff`` of both
  revisions from a clean checkout and the release runs (final-7.rst, revb-1.rst)
* handoff-2: max and min timing models compared with STA on every port, and
  the IR report from the sign-off result (handoff-2.rst)
* revc-0: rev B's database at 909.1 ps, failing endpoints by class before
  rev C's round (revc-0.rst)
* revc-1a, revc-1b and revc-1: rev C's round, its two trials and the round
  of the release run (revc-1.rst)
* final-8, full-8, revb-2, revc-2, release-a2, release-b2 and release-c:
  ``make signoff`` of the three revisions from a clean checkout and the
  release runs of release 1.1 (final-8.rst)
* revb1-0: rev B1's changed and new registers and their cones against rev
  B's routed netlist (revb1-0.rst)
* revb1-1a to revb1-1f: rev B1's patch placed on rev B's database, and the
  routing of changed nets with every other wire held (revb1-1.rst)
* revb1-2: rev B1's patch routed clean in three sessions, and its
  extracted timing (revb1-2.rst)
* revb1-3: rev B1's round 1, repaired on global-route estimates, routed
  with 1 marker left (revb1-3.rst)
* revb1-4: rev B1's round 1 routed clean, round 2 on a scan hop, and the
  first whole sign-off of rev B1, which failed on the patch's logic and
  routing (revb1-4.rst)
* revb1-5: rev B1's patch again with structural reuse and the router's
  checker after each routing session, not converged (revb1-5.rst)
* final-9, release-a3, release-c2 and release-b3: ``make signoff`` with its
  steps side by side from a clean checkout, where rev A, rev B and rev C
  pass and rev B1's layout steps did not run, and the release runs of rev
  A, rev C and rev B in that build (final-9.rst)
* lanes4-1: the LANES = 4 strip boundary and sink stall mends, the lane
  check before and after them, and the LANES = 2 netlists unchanged
  (lanes4-1.rst)
* final-10: ``make signoff`` of the three revisions from a clean checkout
  with the sustained throughput figure, where every check passes but the
  throughput goals, and the hold between the domains in shift without the
  waivers (final-10.rst)
* the RTL freeze of rev A (freeze.rst)

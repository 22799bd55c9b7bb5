.. ==============================================================
.. index.rst : table of implementation runs
.. ==============================================================

======================
TAMWORTH-DDE Run Table
======================

Each run is named by its stage and number. Timing figures are setup WNS and
TNS at the slow corner and hold WNS at the fast corner, in ps, against the
period given. Area is standard-cell area in um2 without macros. A dash marks a
figure that the stage does not give. Records of the runs that decided
something follow the table, one file each.

.. table:: Runs

   ==========  ==========  ======  ========  ========  ========  ========  ====  ========  ========================
   Run         Stage       Period  WNS       TNS       Hold      Overflow  DRC   Area      Commit
   ==========  ==========  ======  ========  ========  ========  ========  ====  ========  ========================
   synth-1     synthesis   --      --        --        --        --        --    8279.6    33ea983
   place-1     placement   1000    -21.3     -54.8     -10.0     0         --    8279.6    33ea983
   place-2     placement   1000    +99.5     0         -20.3     --        --    8704.5    fb559e6
   ==========  ==========  ======  ========  ========  ========  ========  ====  ========  ========================

Records:

* synth-1: first full synthesis and the lane count (synth-1.rst)
* place-1: first placement and the rev B timing gate (place-1.rst)
* place-2: delay-optimal technology mapping (place-2.rst)

.. ==============================================================
.. place-2.rst : delay-optimal technology mapping
.. ==============================================================

=======================================
Run place-2: delay-optimal mapping
=======================================

Run place-1 met the rev B gate with 28.7 ps to spare, but its failing paths
were plain adders and compares that should have had more slack. Units timed
alone showed why. Yosys's default ABC script runs ``dc2``, which rebuilt the
Kogge-Stone carry trees as ripple chains, and its delay target of 1000 ps let
every path grow to the whole period, with no room for clock-to-output, setup,
uncertainty, OCV or wires. One radix-4 divide step of the coefficient unit
came out at 616 ps under that script and at 393 ps with plain ``&nf``.

The fix maps for minimum delay with ``&st; &dch; &nf -p`` and then buffers and
sizes with no delay target. Run place-2 is the same RTL and floorplan rules,
commit fb559e6.

.. table:: Runs place-1 and place-2 at the slow corner

   =========================  ==========  ==========
   Figure                     place-1     place-2
   =========================  ==========  ==========
   cells after synthesis      62,954      64,906
   cell area (um2)            8,279.6     8,704.5
   core (um)                  233.28 x    237.60 x
                              116.64      118.80
   setup WNS at 1000 ps       -21.3 ps    +99.5 ps
   setup TNS at 1000 ps       -54.8 ps    0
   setup WNS at 1041.6 ps     +20.3 ps    +122.4 ps
   hold WNS, ideal clock      -10.0 ps    -20.3 ps
   peak bin density           63%         64%
   coefficient column         46.8%       45.0%
   SLVT cells                 0           0
   =========================  ==========  ==========

The worst path at 1000 ps is now the input port s_axis_tvalid into the front
end's stream register, against its 45% input budget. The worst internal paths
are the curve builder's clip stage at +120.6 ps. The cost is 5% of cell area
and 3% more cells.

.. image:: place-2.png

.. ==============================================================
.. place-1.rst : first placement and the rev B timing gate
.. ==============================================================

=======================================
Run place-1: first placement
=======================================

Run place-1 is the first detailed placement of the full design, commit
33ea983, from run synth-1: floorplan at 52%, scan swap and stitching into 16
chains, timing-driven global placement, repair and detailed placement. Timing
uses the slow corner with estimated wires, scan flops, clock gates, 5% OCV and
30 ps setup uncertainty, with an ideal clock.

.. image:: place-1.png

.. table:: Timing of run place-1

   ===========  ===========  ==========  ===========
   Period       Setup WNS    Setup TNS   Hold WNS
   ===========  ===========  ==========  ===========
   1000 ps      -21.3 ps     -54.8 ps    -10.0 ps
   1041.6 ps    +20.3 ps     0           -10.0 ps
   ===========  ===========  ==========  ===========

The specification's gate for the RTL is a WNS of -50 ps or better at 1000 ps
(review finding R9), so the RTL passes it. Three endpoints fail at 1000 ps,
all in the tone unit::

     -21.3  u_tone.builder.scaled[1]_reg/QN                   u_tone.builder.product0[30]_reg/D
     -17.0  u_tone.lanes[0].histogram.count_stage3[1]_reg/QN  u_tone.lanes[0].histogram.counts.macro/wdata_in[63]
     -16.5  u_tone.lanes[0].histogram.count_stage3[1]_reg/QN  u_tone.lanes[0].histogram.counts.macro/wdata_in[31]

The divide and the square, which the plan named as critical, have more slack
than these. Repair at 1041.6 ps found nothing to fix, so the design has no
SLVT cell. Hold is left to the clock tree stage.

The core is 233.28 x 116.64 um at 52.4% utilization. The densest 10 um bin
holds 63% of its free row area and the coefficient column 46.8%, under the
60% that review finding R11 allows. A trial global route of this database
gave no overflow at 15.2% usage.

.. image:: place-1-density.png

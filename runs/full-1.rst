.. ==============================================================
.. full-1.rst : first whole sign-off run
.. ==============================================================

=======================================
Run full-1: first whole sign-off run
=======================================

Run full-1 is the whole ``signoff run signoff/tamworth_dde.toml`` on the
database, GDS and netlists of run final-1, commit cd192ac, in both modes at
every corner. Its verdict was::

   SIGNOFF FAIL tamworth_dde (not signed off): 26 passed; failed: ir, electrical, record

.. table:: Figures of run full-1

   ===========================  ==================  ===================================
   Figure                       Value               Note
   ===========================  ==================  ===================================
   setup slack                  +53.6 ps            at 1.0416 ns, every mode and corner
   hold slack                   +5.9 ps
   clock insertion              289 ps              mean, core_clk
   clock skew                   57.2 ps
   port register skew           28.0 ps             sign-off limit 30 ps at ASAP7
   clock-pin slew               51.0 ps             typical corner, limit 60 ps
   power                        177.1 mW            143.4 mW in the 22 macros
   static IR drop               6.07% VDD, 6.42%    limit 3%
                                VSS
   throughput, latency          1,920.1 Mpixel/s,   bench workload
                                42 cycles
   ===========================  ==================  ===================================

Passed: lock, design, bench, coverage, mutants, gatesim (all eleven runs on
the synthesized and final netlists from three random starts and all ones),
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, drc, lvs, corners, parasitics, slack, clocks, sdc, constrained,
exceptions and goals. Antenna, frozen, rebuilt, levels and faults had nothing
to judge.

Failed:

* ir: ``drop/VDD: 6.065 % (at most 3), 42.5 mV at u_boxsum1.history[5].ram.macro``
  and ``drop/VSS: 6.4203 %, 44.9 mV at u_boxsum1.history[0].ram.macro``. Each
  register file draws 5.2 mW of Liberty internal power at the workload's
  activity, and the command adds the locked 1.5 mW on top, so the macros
  draw 143 mW where the specification assumes 32 mW.
* electrical: ``slew/func/SS: 9198 pins over; worst
  u_boxsum1.leave_pixels[2]_reg/SE 438.1 ns``. The scan enable net is made
  by the stitching after placement repair and is never buffered. Also
  ``port_buffers: 77 ports meet logic with no buffer or pad between``.
* record: runs/signoff.csv did not exist yet.

The two real misses stand in signoff/pending with these figures. Run full-2
repeated the whole run on the same database with ``--record``, wrote the main
figures to runs/signoff.csv, and with the pending rows in place ended::

   SIGNOFF OPEN tamworth_dde (not signed off): 26 passed; open: ir, electrical

The fixes, buffering scan_en and the ports and settling the grid's share of
the drop, need a new placement and route.

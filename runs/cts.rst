.. ==============================================================
.. cts.rst : SRAM clock pins on the register tree
.. ==============================================================

=======================================
Runs cts-1 to cts-6: the clock tree
=======================================

The tree is built from run place-2 at the rev A period by the stock builder,
steered to clusters of at most 24 sinks within 40 um, with LVT buffers and
wire RC taken from M5 to M7. The 42 SRAM clock pins are taken off the net
before the tree is built, so that the builder does not put them on a separate
macro tree, and are joined to the register tree afterwards. The runs decided
how they are joined.

.. table:: Clock tree trials at 1041.6 ps (setup at SS, hold at FF)

   ======  =============================================  ========  =========  ===============
   Run     SRAM clock pins                                Setup     Hold       Result
   ======  =============================================  ========  =========  ===============
   cts-1   on the nearest register leaf net               -107.8    -353.1     stopped in hold
                                                                               repair
   cts-2   one buffer a macro, fed from the nearest       +36.9     -114.5     stopped
           leaf's input net
   cts-3   one BUFx12 a macro, fed from a spine at the    +5.7      +12.9      done
           root of the register tree
   cts-4   as cts-3, hold repair keeps 20 ps of setup     +21.0     +12.9      done
   cts-5   as cts-4, delay buffers bypassed by a first    +42.6     +12.9      rejected
           rule
   cts-6   bypass only where every subtree below runs     +21.0     +12.9      used
           late
   ======  =============================================  ========  =========  ===============

In cts-1 six SRAM pins hung on one leaf net up to 87 um away::

   692.6 source latency ...colsum[1]...ram.macro/rclk
   283.3 target latency (a register)

In cts-2 each buffer drove four pins of 25 fF with a slew of 337 ps, and the
SRAM pins came out at 441 ps against 335 ps for the registers. cts-3 gave each
macro its own BUFx12 beside its pins, fed from two BUFx12 at the root of the
ungated register tree, which closed hold. In cts-3 hold repair put an HB4xp67
driving 12.4 fF on an SRAM write path, so cts-4 keeps 20 ps of setup margin in
hold repair. cts-5 bypassed delay buffers of the builder where a subtree ran
late, but spread the port registers over 279.8 to 353.9 ps, 43.3 ps from the
mean, over the 30 ps that sign-off allows at ASAP7. cts-6 bypasses a buffer
only where every subtree below it runs more than 12 ps late, and keeps the
port registers within 25.0 ps and the SRAM pins within 25.5 ps of the mean at
placement.

Hold repair in cts-6 added about 3,700 buffers, from 63,353 to 67,020 cells.
SLVT stayed at 31 cells (0.05%).

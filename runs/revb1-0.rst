.. ==============================================================
.. revb1-0.rst : rev B1's cones against rev B, before the patch
.. ==============================================================

====================================================
Run revb1-0: registers and cones of the coring patch
====================================================

Rev B1 adds detail coring to rev B as a functional ECO on rev B's routed
database. Run revb1-0 is the step that precedes the patch (``make
rev_b1_cones``). The patched RTL (make rev_b1_source) was synthesized with rev
A's synthesis script into rev B1's reference netlist, and eco/revb1_cones.py
compared it with rev B's routed netlist (build of commit 6faf9a6, eight
threads).

1 Method
========

Every register, clock gate enable, macro input and output port of both
netlists is simulated on 8,192 random patterns. Register outputs, macro
outputs and input ports are the cut points, matched by name, with scan_en and
scan_mode held at 0. A register's next state is its data input, through the
scan multiplexer, gated by the enables of the clock gates on its clock path.
The endpoints whose signatures differ have changed, and those that only the
reference has are new.

A new state can show only on a rare input, such as a read of a new address,
which random patterns may miss. So every register whose reference cone
reaches a new register is compared again on 2^20 patterns. Of the 151 such
registers that the short comparison had passed, this found read data bits 1,
3 and 6 changed. The others are mostly bank registers whose write merge reads
the whole read multiplexer but never the new field, and they stay unchanged.

2 Registers
===========

Run revb1-0 found 49 registers whose next state changed and 123 new ones, of
12,386 endpoints in the reference and 12,263 in rev B. No copy register
(holding or shadow, bits 193:0) is among the changed ones.

.. table:: Changed and new registers, run revb1-0

   =========================================  =======  =====================================
   Registers                                  Count    Clock group
   =========================================  =======  =====================================
   u_regs.prdata[11:0] (changed)              12       apb_pclk
   u_regs.pslverr (changed)                   1        apb_pclk
   u_tone.lanes[0..1].detail.limited_stage5   36       u_tone.pipeline_gate
   (changed)
   u_regs.bank0/bank1.coring[11:0] (new)      24       apb_pclk
   u_regs.copy.holding[217:194] (new)         24       u_regs.copy.holding_gate
   u_regs.copy.shadow[217:194] (new)          24       u_regs.copy.shadow_gate
   u_tone coring and saturation thresholds    51       u_tone.pipeline_gate
   (new)
   =========================================  =======  =====================================

The thresholds hold 51 bits rather than 72, since synthesis drops their
constant bits (c is a multiple of 16) and merges bit 4 of each value with
that of its negation.

3 Cones
=======

The cone of each changed or new register is copied from the reference
netlist back to registers, ports and macro outputs. A reference net is
mapped onto an existing net of rev B where their signatures match and both
values occur in at least 64 of the 8,192 patterns. Rarer functions are
copied, since two decodes can agree on every pattern and still differ. 378
reference nets were mapped onto existing nets.

.. table:: Cells to copy by unit, run revb1-0

   ======  ==================  =============  ============  ==========
   Unit    Changed registers   New registers  Copied cells  Estimate
   ======  ==================  =============  ============  ==========
   u_regs  13                  72             306           378
   u_tone  36                  51             943           994
   total   49                  123            1,249         1,372
   ======  ==================  =============  ============  ==========

The estimate of 1,372 added instances comes before the cells that the
patch removes, which count against the same limit of 2,072 instances. The
limit stage carries most of it: per lane, four compares of the 21-bit gained
detail, two 18-bit adders and a five-way select, as the reference's
delay-oriented mapping builds them.

4 Limit stage before the patch
==============================

In rev B's routed database the limit stage (gained_stage4 to
limited_stage5, 36 registers) has 138.2 ps of setup slack at SS with
extracted parasitics at 1.000 ns, so the added select of rev B1 has room
while the thresholds are registered ahead of it.

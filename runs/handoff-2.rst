.. ==============================================================
.. handoff-2.rst : max and min models, their comparison, IR report
.. ==============================================================

=====================================================================
Run handoff-2: max and min timing models and the sign-off's IR drop
=====================================================================

Run handoff-2 is ``make -j2 handoff-rev-a THREADS=4`` and
``make -j2 handoff-rev-b THREADS=4`` on commit a45a13e with the changes
that this record describes, with HANDOFF_BUILD_A and HANDOFF_BUILD_B pointed
at folders that hold only links to the final views of runs final-7 and
revb-1, and with the sign-off results of runs full-7 and revb-1. Each
revision built its 26 views from nothing, two OpenROAD sessions at a time:
rev A in 3 min 30 s and rev B in 3 min 22 s.

The run mends two shortcomings of the views of runs handoff-1 and final-7.
The Liberty models held only the latest clock-to-output of each
output, so a chip's hold check behind an output read it too late, and the
comparison covered ten ports at SS in func. The IR report was the flow's own
analysis at the timer's default activity and the platform's resistances,
which read 12.40% and 12.43% in the hand-off of run final-7 against the 3%
limit and the sign-off's 2.30% and 2.26% of run full-7.

1 Views
=======

The views of each revision are given below. The GDS, database, abstract,
netlists, parasitics, SDCs and timing reports are made as in run handoff-1.
The timing reports read a setup WNS of +47.1 ps in func at the slow corner and
a hold WNS of +7.6 ps at the fast corner for rev A, and +5.5 ps and +7.6 ps
for rev B, the figures of sign-off runs full-7 and revb-1.

.. table:: Views of run handoff-2, rev A

   ====================================  ==========  ==============================================
   File                                  Size        Content
   ====================================  ==========  ==============================================
   tamworth_dde.gds                      109.7 MB    copy of the final GDS
   tamworth_dde.odb                      190.9 MB    copy of the final database
   tamworth_dde.lef                      53 kB       abstract, as in run handoff-1
   tamworth_dde.v                        9.1 MB      logic cells only
   tamworth_dde_pwr.v                    36.2 MB     every cell, with VDD and VSS
   tamworth_dde.spef                     95.3 MB     extracted with the kit's rule file
   tamworth_dde_func.sdc, _shift.sdc     165 kB      one per mode, no source line
   tamworth_dde_MODE_CODE_max.lib        185-219 kB  max view: setup, hold, latest arrivals
   tamworth_dde_MODE_CODE_min.lib        185-219 kB  min view: hold, earliest arrivals
   timing_MODE_CORNER.txt                78-86 kB    four reports
   ir.txt                                2 kB        the sign-off's power and IR drop
   compare.txt                           175 kB      every port's figures, models against STA
   ====================================  ==========  ==============================================

MODE is func or shift and CODE is ss, tt or ff, so there are twelve models.
The flow's own IR map (ir_VDD.csv and ir_VSS.csv) and the SS comparison
(compare_ss.txt) are no longer views. Any file in the hand-off folder that is
no view, such as one that an earlier rule set wrote, is removed at the end of
``make handoff-views``.

2 Max and min timing models
===========================

2.1 Why two views
-----------------

write_timing_model of OpenSTA 3.1.0 (OpenROAD 26Q2) takes only the latest
arrival of each output transition for its clocked output arcs and for its
input-to-output arcs. Its hold arcs already hold the worst hold requirement
of each input, and its setup arcs the worst setup. The command has no option
for the earliest arrival (its options are -scene, -library_name and
-cell_name), and a Liberty arc holds one delay table for each transition.
The earliest arrivals therefore go in a second library of the same cell,
which OpenSTA reads with ``read_liberty -min`` (or ``define_scene
-liberty_min``) beside the max view read with ``read_liberty -max``. The two
libraries are named tamworth_dde_MODE_CODE_max and _min, and each states in
its comment attribute which one it is. The max view is the writer's model:
past those two lines, each max view equals the model of its mode and corner
in the hand-off of run final-7, for both revisions.

2.2 How the min view is made
----------------------------

Each mode and corner is one session with that corner loaded alone, as
before. The session reads the mode without drivers, port delays and port
loads, writes the max view, and takes the derates off, so that the block
stands as the writer saw it. It then takes the earliest and the latest
arrival of each output transition from each clock edge, and from each input
port held at time 0, and moves every delay table of that clocked or
input-to-output arc by the earliest less the latest arrival. The setup and
hold arcs, the clock tree paths and the output slews stay as the writer gave
them.

The latest arrival must equal the max table at the output's own load, where
the writer anchored it, within 0.1 ps, or the session stops. Every arc met
it. The func models have 98 clocked output arcs; the shift models add 30
arcs from the reset ports to outputs, which pass through the bypassed reset
synchronizers. The largest moves are given below.

.. table:: Earliest less latest arrival, largest move of each model, rev A (ps)

   =====  ==========  ===========================================  =========
   Mode   Corner      Arc                                          Move
   =====  ==========  ===========================================  =========
   func   SS          apb_pclk to apb_prdata[5], fall              -241.1
   func   TT          apb_pclk to apb_prdata[5], fall              -162.7
   func   FF          apb_pclk to apb_prdata[5], rise              -123.2
   shift  SS          apb_presetn to apb_prdata[5], fall           -57.3
   shift  TT          apb_presetn to apb_prdata[5], fall           -36.8
   shift  FF          apb_presetn to apb_prdata[5], fall           -28.3
   =====  ==========  ===========================================  =========

The models of run handoff-1 were thus up to 241.1 ps late for a hold check
behind apb_prdata[5] at SS, more than the 83.7 ps that the ten ports of run
final-7 showed. At SS in func the moves of those ports are 77.6 ps for
m_axis_tvalid, 89.6 ps for s_axis_tready, 92.6 ps for apb_prdata[3],
18.5 ps for m_axis_tdata[3] and 10.1 ps for irq.

3 Comparison
============

Two sessions compare each of func and shift at SS and FF. One reads the max
and min views in a wrapper as a chip would, with ``read_liberty -max`` and
``-min``, and the other reads the block with the hand-off SPEF and its mode
constraints without drivers, port delays, port loads and derates. Both time
every port alike: 0 ps outside each port against the clock named, 10 fF on
each output, propagated clocks, 30 ps and 8 ps of uncertainty. Each side
writes, for every input and each clock, setup and hold against that clock's
registers; for every output and each clock, the latest and earliest
clock-to-output; and for every output, the latest and earliest path from any
input, timed against a virtual clock of its own. A path that set_max_delay
bounds is given apart, as its slack. flow/scripts/handoff_compare.py sets
the two sides against each other.

A difference over 2.0 ps, or a figure on one side only, fails ``make
handoff-views`` unless the report explains it. The report explains two cases,
each by a condition that the row must meet:

* reset bound: each reset port's path to its own reset synchronizer is
  bounded by set_max_delay -ignore_clock_latency in both modes, which no
  Liberty arc carries. The chip takes the bound from the hand-off SDC.
* reset arc: in func, where that bound is the reset port's only check,
  write_timing_model turns it into a setup arc counted from the clock port
  (-225.3 ps for core_rst_n and -131.1 ps for apb_presetn at SS), which no
  clocked check of the block matches.

Every other figure lies within the bound. The worst difference of each
interface is given below; rev B's are the same to 0.01 ps, since each figure
is counted from its own clock edge and rev B's database equals rev A's.
out_min and out_max are the earliest and latest clock-to-output, comb_min the
earliest path from an input.

.. table:: Worst difference by interface, model less block, run handoff-2

   ==============  =====  ======  ========  ================  ========
   Interface       Mode   Corner  Diff, ps  Port              Figure
   ==============  =====  ======  ========  ================  ========
   input stream    func   SS      -0.76     s_axis_tready     out_min
   input stream    func   FF      -0.78     s_axis_tready     out_min
   input stream    shift  SS      -0.76     s_axis_tready     comb_min
   input stream    shift  FF      -0.78     s_axis_tready     out_min
   output stream   func   SS      -1.09     m_axis_tdata[16]  out_min
   output stream   func   FF      -1.06     m_axis_tdata[16]  out_min
   output stream   shift  SS      -1.09     m_axis_tdata[16]  out_min
   output stream   shift  FF      -1.06     m_axis_tdata[16]  out_min
   APB, irq        func   SS      -1.07     apb_prdata[10]    out_min
   APB, irq        func   FF      -1.06     apb_prdata[10]    out_min
   APB, irq        shift  SS      -1.07     apb_prdata[10]    comb_min
   APB, irq        shift  FF      -1.06     apb_prdata[10]    out_min
   scan            func   SS      -1.16     scan_out[11]      out_max
   scan            func   FF      -1.17     scan_out[11]      out_min
   scan            shift  SS      -1.16     scan_out[11]      out_max
   scan            shift  FF      -1.17     scan_out[11]      out_min
   resets          func   SS      --        all explained     --
   resets          func   FF      --        all explained     --
   resets          shift  SS      +0.00     apb_presetn       hold
   resets          shift  FF      +0.00     apb_presetn       hold
   ==============  =====  ======  ========  ================  ========

Setup and hold of every input agree to 0.00 ps. Every output figure of the
models is 0.5 to 1.2 ps earlier than the block's, and the difference follows
the resistance of the wire from the port's output buffer to its pin, through
which the block sees its 10 fF and which the model's table leaves out:
215 to 225 ohm in the SPEF for m_axis_tdata[16], apb_prdata[10] and
scan_out[11] (1.1 to 1.2 ps), 130 to 156 ohm for m_axis_tvalid, s_axis_tready
and irq (0.5 to 0.8 ps). Over the four modes and corners, 1,856 figures lie
within the bound and 12 are explained. The ports with no path on either side
are the constant outputs, the unread inputs, and in func scan_en and
scan_mode under case analysis (46 ports in func, 45 in shift).

4 Checks seen to fail
=====================

The comparison's own test runs before every comparison. It copies the func SS
min view with the earliest arc of m_axis_tvalid from core_clk moved 5 ps
later, times it in the wrapper, and requires the comparison to fail on that
figure alone. In run handoff-2 it failed, for both revisions, with::

   handoff_compare: func ss m_axis_tvalid core_clk out_min: model 414.2, block 409.8, OVER
   handoff_compare: 1 figures fail the 2.0 ps bound

The IR report failed, and wrote no report, on each bad input given to it:
the rev B result for rev A's configuration (another configuration's
result), rev B's configuration at rev A's period (1000.0 ps signed off
against 1041.6 ps), rev A's result against 5_route.odb (another database,
by its sha256), and a folder without a result. Named through
HANDOFF_SIGNOFF_A, a folder without a result and rev B's result folder each
stopped ``make handoff-rev-a`` with the script's message. The anchor check of
the min view stopped its first trial, which read the arrivals in seconds
instead of ps (0.00 ps against 321.48 ps of the max table of apb_pslverr).

5 IR drop
=========

The hand-off IR report is the sign-off's. flow/scripts/handoff_ir.py reads
the result of the revision's own configuration (signoff/tamworth_dde.toml
for rev A, tamworth_dde_revb.toml for rev B, tamworth_dde_revc.toml for rev
C) and copies its figures, items and notes; it analyses nothing. It fails
when the result is missing, is another configuration's, names another
database than the hand-off's (by sha256) or another core_clk period, did not
pass its power and ir checks, or lacks a figure, an item or a note that the
report gives. Rev A and rev B share a database, so the period and the
configuration's name tell their results apart. The reports of run handoff-2
read as below.

.. table:: IR reports of run handoff-2

   ====================  ===============================  ===============================
   Item                  Rev A (result of run full-7)     Rev B (result of run revb-1)
   ====================  ===============================  ===============================
   Power, TT             145.3 mW, 111.4 mW of it in the  151.3 mW, 115.9 mW of it in the
                         macros                           macros
   Activity              test=workload, 6859.2 ns         test=workload +period_ns=1.0,
                                                          6589.2 ns
   Drop, VDD / VSS       2.3009% / 2.2617%, 16.1 / 15.8   2.3964% / 2.3557%, 16.8 / 16.5
                         mV                               mV
   Worst cell, VDD       clkbuf_sram_5 (33.372, 27.81)    clkbuf_sram_5 (33.372, 27.81)
   Feed points           86 VDD and 88 VSS on M9, at      the same
                         y = 0.80 and 122.32 um
   ====================  ===============================  ===============================

Each report also gives the limit of 3%, the power by group, the workload's
periods against the mode's, the result's verdict and sha256, and the
sign-off's notes: activity without glitches, and the macros' power from their
Liberty only, so that power and drop are estimates.

The flow's own analysis (analyze_power_grid) is no longer run. At the timer's
default activity and the platform's wire and via resistances it read four to
five times the sign-off's drop, and run handoff-1 traced only half of that,
to the vias, so it was no derivation of the block's figure.

6 Rev C
=======

``make handoff-rev-c`` builds rev C's views from build/tamworth_dde_revc at
909.1 ps, with the result of signoff/tamworth_dde_revc.toml in
build/signoff/tamworth_dde_revc, and ``make handoff`` builds all three
revisions. Run handoff-2 did not run it: rev C's database and sign-off result
did not exist yet, and the target stops on the first of them that is missing.

7 Not checked
=============

* The TT models are not compared with STA; they come from the same session
  script as SS and FF.
* The min view keeps the max view's output slews, taken from the latest
  path's driver input slew.
* No chip-level flow has read the views. The comparison's wrapper puts no
  wire between the model and its 10 fF, so it shows none of a chip's own
  port wiring.
* In func, the model's setup arc of a reset port is no substitute for the
  block's bound. At SS it lets the port arrive 266 ps earlier than the bound
  for core_rst_n, and 4.56 ns later than the bound for apb_presetn. The chip
  must time both ports with the hand-off SDC's set_max_delay.

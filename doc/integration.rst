.. ==============================================================
.. integration.rst : notes for chip integration of tamworth_dde
.. ==============================================================

================================
TAMWORTH-DDE Integration Notes
================================

1 Block
=======

``tamworth_dde`` is one flat hardened block of 241.92 x 123.12 um. It has two
clocks, two asynchronous resets, an APB4 slave, an interrupt, two 64-bit
AXI4-Stream ports and a scan interface of 16 chains. Its ports and registers
are given in the TAMWORTH-DDE Interface, and its function in the TAMWORTH-DDE
Specification.

Three revisions are delivered. Rev A runs core_clk at 960 MHz. Rev B is a
timing ECO on rev A's routed database that runs core_clk at 1.0 GHz, and rev C
is a timing ECO on rev B's routed database that runs core_clk at 1.1 GHz. Both
keep the outline, the pins, the supply grid, the clock tree and the function
of rev A (section 9). Rev B1, the B stepping with detail coring, is being
made as a functional ECO on rev B's routed database and has no views yet
(section 9).

The figures in these notes come from the hand-off views that ``make signoff``
built in run final-10, unless another run is named. The three databases pass
every sign-off check but the throughput goal, which the sustained rate of
section 4.3 misses, so none of them is signed off.

2 Views
=======

``make handoff-rev-a``, ``make handoff-rev-b`` and ``make handoff-rev-c``
build the views of one revision into the handoff/ folder of its build, and
``make handoff`` builds all three. Each reads the routed database of its
revision and the result of its sign-off run as they stand and never reruns
the flow. A target fails when any view is missing or empty, and removes any
other file from the folder. Each revision's settings are given below.

.. table:: Revision settings

   =================  ===========================  ================================  ================================
   Variable           Rev A                        Rev B                             Rev C
   =================  ===========================  ================================  ================================
   HANDOFF_BUILD_x    build/tamworth_dde           build/tamworth_dde_revb           build/tamworth_dde_revc
   HANDOFF_PERIOD_x   1041.6 ps                    1000 ps                           909.1 ps
   HANDOFF_CONFIG_x   signoff/tamworth_dde.toml    signoff/tamworth_dde_revb.toml    signoff/tamworth_dde_revc.toml
   HANDOFF_SIGNOFF_x  build/signoff/tamworth_dde   build/signoff/tamworth_dde_revb   build/signoff/tamworth_dde_revc
   =================  ===========================  ================================  ================================

The three revisions use one rule set, which reads HANDOFF_BUILD,
HANDOFF_PERIOD_PS, HANDOFF_CONFIG and HANDOFF_SIGNOFF. The views are listed
below.

.. table:: Hand-off views

   ==================  ==============================  ============================================
   View                File                            How it is made
   ==================  ==============================  ============================================
   GDS                 tamworth_dde.gds                copy of the final GDS
   Database            tamworth_dde.odb                copy of the final OpenROAD database
   Abstract            tamworth_dde.lef                write_abstract_lef, every layer obstructed
   Netlist             tamworth_dde.v                  write_verilog, without fillers and taps
   Netlist, supplies   tamworth_dde_pwr.v              write_verilog -include_pwr_gnd, every cell
   Parasitics          tamworth_dde.spef               extract_parasitics with the kit's rule file
   Constraints         tamworth_dde_MODE.sdc           write_sdc after the mode's own SDC
   Timing models, max  tamworth_dde_MODE_CODE_max.lib  write_timing_model, one session a corner
   Timing models, min  tamworth_dde_MODE_CODE_min.lib  earliest arrivals, same session (4.2)
   Timing reports      timing_MODE_CORNER.txt          report_checks on the hand-off SDC and SPEF
   IR drop             ir.txt                          the revision's sign-off result (7.2)
   Model check         compare.txt                     every port of the models against STA (4.2)
   ==================  ==============================  ============================================

MODE is func or shift, CODE is ss, tt or ff, and CORNER is slow or fast.

ASAP7 has one set of extraction rules, so one SPEF serves every corner, and
the timing models and reports read it at SS, TT and FF alike. The SRAMs have a
typical view only, which every corner reads, so the SRAM share of each model
and report is an estimate. The written SDCs stand alone, with every budget and
bound as a number, and source no file. The timing reports read them in place of
the flow's constraints, one session for each mode and corner.

3 Clocks and modes
==================

The two clocks are asynchronous, and every crossing inside the block is
synchronized. The periods of each mode are given below.

.. table:: Clock periods

   ==========  ===============  ===============  ===============  ==========
   Clock       func, rev A      func, rev B      func, rev C      shift
   ==========  ===============  ===============  ===============  ==========
   core_clk    1041.6 ps        1000 ps          909.1 ps         10 ns
   apb_pclk    10 ns            10 ns            10 ns            10 ns
   ==========  ===============  ===============  ===============  ==========

Uncertainty is 30 ps for setup and 8 ps for hold in both modes. In ``func``
scan_en and scan_mode are held at 0. In ``shift`` scan_mode is held at 1, so
each reset port drives its domain directly, and scan_en is timed as a core_clk
input with the shift budget, so that shift, capture at 100 MHz and the scan
enable net are all timed there. The functional paths are timed at speed by
``func``.

Each timing model gives the insertion delay from its clock port to the
earliest and the latest register as min_clock_tree_path and
max_clock_tree_path. The figures below are taken from the ``func`` models,
with no driver on the clock port.

.. table:: Insertion delay, earliest to latest register

   ==========  ================  ================  ================
   Clock       SS                TT                FF
   ==========  ================  ================  ================
   core_clk    198.6 to 299.7    149.6 to 229.8    121.1 to 192.7
   apb_pclk    124.3 to 166.0    93.2 to 122.9     75.7 to 99.7
   ==========  ================  ================  ================

Figures are in ps and cover rising and falling clock edges.

4 Port timing
=============

4.1 Budgets
-----------

The SDCs give each port a budget outside the block, which counts from the mean
clock arrival at the block's registers. The written SDCs name one register
near that mean as the reference pin of each clock
(u_frontend.strips_last[1]_reg/CLK for core_clk, u_regs.frame_count[3]_reg/CLK
for apb_pclk). The chip's tree
should therefore clock the registers beyond each port at about that mean,
which lies within the insertion delays of section 3. Every minimum delay is
0 ps, and each port is driven by a BUFx4_ASAP7_75t_R and loaded with 10 fF.
The budgets are given below.

.. table:: Port budgets outside the block

   ==========================================  ==========  ===========  ===========  ===========  ========
   Ports                                       Clock       func, rev A  func, rev B  func, rev C  shift
   ==========================================  ==========  ===========  ===========  ===========  ========
   ``s_axis_*`` inputs, s_axis_tready          core_clk    468.7 ps     450.0 ps     409.1 ps     4.5 ns
   ``m_axis_*`` outputs, m_axis_tready         core_clk    416.6 ps     400.0 ps     363.6 ps     4.5 ns
   ``apb_*``, irq                              apb_pclk    4.5 ns       4.5 ns       4.5 ns       4.5 ns
   scan_en, scan_mode, scan_in[0] to [14]      core_clk    468.7 ps     450.0 ps     409.1 ps     4.5 ns
   scan_out[0] to [14]                         core_clk    416.6 ps     400.0 ps     363.6 ps     4.5 ns
   scan_in[15]                                 apb_pclk    4.5 ns       4.5 ns       4.5 ns       4.5 ns
   scan_out[15]                                apb_pclk    4.0 ns       4.0 ns       4.0 ns       4.5 ns
   core_rst_n                                  core_clk    468.7 ps     450.0 ps     409.1 ps     4.5 ns
   apb_presetn                                 apb_pclk    4.5 ns       4.5 ns       4.5 ns       4.5 ns
   ==========================================  ==========  ===========  ===========  ===========  ========

Each reset port also has a maximum delay to its own reset synchronizer of its
budget plus one core period, taken as 1041.6 ps in shift for every revision,
and no hold check there.

4.2 Timing models
-----------------

Each mode and corner has two models of one cell, ``tamworth_dde``. The max
view (``_max.lib``) is write_timing_model's model: setup and hold at each
input, and the latest clock-to-output and input-to-output arrival of each
output. The min view (``_min.lib``) has the same setup and hold arcs, and its
clocked and input-to-output delay tables hold the block's earliest arrivals,
taken in the same session with that corner alone. The chip reads both, with
``read_liberty -max`` and ``read_liberty -min`` (or ``define_scene
-liberty_min``), so that its setup checks use the max view and its hold checks
behind every output the min view. Arcs count from the clock edge at the
block's port with the insertion delay included, and VDD and VSS are supply
pins at 0.63 V at SS, 0.70 V at TT and 0.77 V at FF.

The worst ``func`` figures of each interface at SS and FF are given below,
with clock-to-output at 11.52 fF, as read from the max models of run
handoff-1 on the rev A database of run final-4. The rebuilt block of run
final-8 moves them by the differences of its routing, and its own models are
in the hand-off.

.. table:: Port arcs of the func max models (ps)

   ==============================  ======  ============  ============
   Ports                           Arc     SS            FF
   ==============================  ======  ============  ============
   s_axis_tdata, tlast, tuser      setup   23.5          -5.8
   s_axis_tvalid                   setup   103.0         39.2
   m_axis_tready                   setup   215.9         89.7
   ``apb_*`` inputs                setup   588.0         337.7
   s_axis_tdata, tlast, tuser      hold    190.1         121.4
   s_axis_tvalid                   hold    171.0         108.5
   m_axis_tready                   hold    98.7          85.5
   ``apb_*`` inputs                hold    78.6          56.7
   m_axis_tdata, tlast, tuser      out     439.6         264.1
   m_axis_tvalid                   out     539.1         313.8
   s_axis_tready                   out     548.5         310.9
   apb_prdata, apb_pslverr, irq    out     496.6         282.7
   ==============================  ======  ============  ============

The earliest clock-to-output lies well before the latest on some outputs. At
SS in func the min view is 77.6 ps earlier for m_axis_tvalid, 89.6 ps for
s_axis_tready and up to 241.1 ps for apb_prdata[5] (run handoff-2). A hold
check behind an output that reads the max view alone is that much too
optimistic.

Every hand-off compares both views with the block's own STA on every port,
at SS and FF in both modes, with no delay, driver or derate outside the ports
and 10 fF on each output, and fails on a difference over 2 ps that it does
not explain (compare.txt). In run final-8 every figure lay within 1.2 ps for
rev A and rev B and within 1.3 ps for rev C, the models' outputs being
slightly early because the tables leave out the wire from each port's buffer
to its pin. The report
explains only the reset ports' figures (below).

Four properties of the models matter at the chip level.

* The clock must be propagated. With an ideal clock, OpenSTA takes the
  block's insertion delay back out of every arc.
* The models carry no derate. A chip that derates the model's arcs by its
  own 5% covers the standard cells, but not the 10% that the typical-only
  SRAMs inside take. The block's own timing reports cover those paths.
* Each reset port's bound to its own synchronizer (set_max_delay
  -ignore_clock_latency) has no Liberty arc. In func the writer turns it into
  a setup arc from the clock port (-225.3 ps for core_rst_n and -131.1 ps for
  apb_presetn at SS), which the chip must not take in place of the bound in
  the hand-off SDC.
* The min view keeps the output slews of the latest path.

4.3 Stream ports
----------------

The read DMA sits on the west edge and the write DMA on the east edge. Every
stream output is a register output.

Within a row the engine takes one input beat every two cycles at LANES = 2,
and raises s_axis_tready only when the next beat can enter the gearbox
(Specification, section 7). A read DMA that offers continuously therefore sees
tready toggle, and while a beat inside a row is late the engine keeps
s_axis_tready at 1. The read DMA must start each frame
with TUSER bit 0 and the stream in TUSER bit 1, and must send exactly the
geometry that the frame's bank holds. The engine keeps s_axis_tready at 0 while
it builds a curve after each frame, until the read DMA offers the next frame.

The write DMA should drop m_axis_tready only between rows, where it derives its
addresses. The engine keeps the AXI4-Stream rules for any pattern of ready.
The latency from input row y+6 to output row y is 42 core cycles when the
source keeps up and the sink is ready, and the Interface, section 5, gives it
under stalls. The engine moves 2 pixels a cycle only within a strip's rows. A
frame of S strips of W x H takes S (H + 6) W / 2 cycles, and the next frame's
first beat is accepted about 370 cycles later, so frames sent back to back run
below 2 pixels a cycle (1.89 for frames of two 256 x 128 strips, Interface,
section 5). The chip's throughput budget must use this sustained rate.

5 Resets
========

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain, and each domain leaves reset two edges of its
own clock after its port rises. Each reset must stay low for the minimum
length that the TAMWORTH-DDE Interface, section 3, gives, with both clocks
running. The two domains may be reset separately, and a reset of one leaves
the other running. After reset, software waits for STATUS.CORE_READY before it
starts the engine (section 8).

6 Scan
======

Chains 0 to 14 are clocked by core_clk and chain 15 by apb_pclk. The tester
must shift with both clocks in phase at 100 MHz and pulse only one of the two
clocks in each capture cycle, because the block's shift constraints check no
hold between the domains (Specification, section 13.2). Each chain starts at
scan_in and ends at scan_out. scan_mode bypasses the reset synchronizers, so the reset ports drive
the domains directly, and scan_en opens every clock gate. The scan flops pass
data inverted (SDFH cells give QN only), which the pattern generator must
know. The chains and their lengths are given in the TAMWORTH-DDE
Specification, section 13.2.

7 Physical
==========

7.1 Outline, pins and layers
----------------------------

Signals use M2 to M7 and clocks M4 to M7. M8 and M9 carry only power. The
block's wiring fills every layer from M1 to M9 across its outline, so the
abstract obstructs each of them over the whole block, and the chip routes no
wire across it. The pins lie on three edges, as given below.

.. table:: Signal pins

   =====  =====  ====  ===============================================
   Edge   Layer  Pins  Interfaces
   =====  =====  ====  ===============================================
   West   M4     69    input stream
   East   M4     69    output stream
   North  M5     127   APB, irq, clocks, resets, scan
   =====  =====  ====  ===============================================

The pin centres span y = 59.05 to 65.58 um on the west edge, y = 57.52 to
64.04 um on the east edge and x = 108.78 to 120.88 um on the north edge. The
south edge has no signal pin.

7.2 Supply pins and feeds
-------------------------

VDD and VSS are pins on the M9 straps, each 1.6 um wide and running the full
height of the block. Each net has a strap every 5.4 um, 43 of VDD from
x = 8.76 um to 235.56 um and 44 of VSS from x = 6.16 um to 238.36 um (strap
centres). The chip grid must feed every strap at both of its ends, on the north
and the south edge. The sign-off's IR analysis places its sources there, at
y = 0.80 um and y = 122.32 um, so a grid that feeds the block elsewhere is not
covered by it.

The specification's limit is a static drop of 3% on each rail at the block,
which is shared with the chip grid's own drop. The hand-off's ir.txt is the
sign-off's figure for the revision: its power on the simulated workload at
the revision's period and its static drop with these feeds. The sign-off
figures are given below.

.. table:: Power and static IR drop at the sign-off's feeds

   ========  =========  =======  ==========  ==========  ==========
   Revision  core_clk   Power    VDD drop    VSS drop    Run
   ========  =========  =======  ==========  ==========  ==========
   Rev A     960 MHz    148.5    2.33%       2.29%       final-10
   Rev B     1.0 GHz    154.6    2.42%       2.38%       final-10
   Rev C     1.1 GHz    169.6    2.66%       2.62%       final-10
   ========  =========  =======  ==========  ==========  ==========

Power is in mW, and about three quarters of it lies in the SRAMs at the
power of their typical-only views. The flow's own drop analysis, at the
timer's default activity and the platform's via resistances, read four to
five times these figures and is no longer part of the hand-off.

7.3 Clock tree
--------------

The core clock tree is balanced at the slow corner. Its SRAM branch scales
less between corners than the register tree, so at FF the histogram macros'
write clock arrives 60.7 ps after the registers that launch their write
data, against the same time at SS. Rev A's hold repair therefore put delay
cells into the write data, which rev C traded back to 10 ps of hold slack at
FF. The tree is frozen in every ECO revision. A later rebuild of the block
balances the SRAM branch at both corners. For integration, the block's own
hold checks cover these paths, and no port is clocked from that branch.

8 Software
==========

After reset, software waits for STATUS.CORE_READY, programs both banks, sets
IRQ_ENABLE and CTRL.ENABLE, and starts the DMAs. Settings written before a
frame starts apply to that frame, and settings written during a frame apply
from the next frame of that stream. FRAME_DONE is raised when a frame's last
output beat has left, and FRAME_COUNT counts those frames. STREAM_ERROR is
raised for every break of the frame format, and the engine then keeps its own
row count.

APB transfers never wait: apb_pready is 1 in every access phase. While the
APB domain is in reset, a transfer completes with PSLVERR.

9 Rev A, rev B and rev C
========================

Rev B runs core_clk at 1000 ps and rev C at 909.1 ps in place of 1041.6 ps.
Each is reached by ECO rounds on the routed database of the revision before
it, which only size, swap Vt, buffer and move cells, and change at most 3% of
the instances a round and 2,072 over all of a revision's rounds. Macros, pins,
the clock tree and the supply grid stay as rev A built them, so the outline,
the pin positions and the supply feeds of section 7 hold for all three. The
stream and scan port budgets follow the period (section 4.1).

Rev B's round changed no instance, because rev A's routed database already
meets 1.000 ns (run revb-2: setup +5.5 ps at SS, hold +7.6 ps at FF). Rev B's
netlist, parasitics, GDS and layout therefore equal rev A's, and only its
constraints, timing models and reports differ by the period.

Rev C's round changed 101 instances (run revc-1): 50 resized, 34 of them
hold cells, 45 swapped to SLVT and 6 buffers removed, and 8 of the resized
cells moved. Every signal net was routed again but the clock nets, which kept
their wires unless they reached a resized cell: 69,542 nets in run revc-1,
of which the sign-off's frozen check counts 50,112 with changed wiring
(nets_rerouted, release check of release 1.1). Rev C keeps that routing as
released. Rev B1 and later rounds route only the nets whose pins change. Rev C has its own netlist,
parasitics and GDS, with setup +38.0 ps at SS and hold +6.5 ps at FF (run
revc-2). Its views are built by ``make handoff-rev-c`` from the rev C
build.

Rev B1 adds the CORING register of each bank and reads ID 0x0DDE0101
(Interface, section 2). Its patch keeps rev B's ports, pins, outline, supply
grid and clock tree: new registers join existing leaf nets of their clock
groups, and no clock buffer or gate is added, moved or resized. Only the nets
whose pins change are routed again, with every other wire held. The patch
routes with 1,913 nets rerouted (1,809 with changed pins and 104 that
blocked them) and no other net changed (run revb1-2). Rev B1's first whole
chain failed its sign-off (run revb1-4) on the patch's logic and routing,
so rev B1 has no released views yet. ``make handoff-rev-b1`` builds them
from rev B1's build once it is signed off.

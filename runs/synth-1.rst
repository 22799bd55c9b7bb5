.. ==============================================================
.. synth-1.rst : first full synthesis and the lane count
.. ==============================================================

=======================================
Run synth-1: first full synthesis
=======================================

The first synthesis of the complete RTL at LANES = 2, commit 33ea983, with the
flow's Yosys script (LVT at SS, ABC with the default script and a delay
target of 1000 ps). It decided the lane count.

.. table:: Cell count of run synth-1

   ==========  ======  =========
   Class       Cells   Area um2
   ==========  ======  =========
   logic       43197   5026.1
   buffer      10538   567.7
   flop        9198    2682.5
   clock gate  11      2.9
   tie         10      0.4
   total       62954   8279.6
   ==========  ======  =========

The 22 macros add 5992.4 um2. The specification sets LANES to the supported
value whose count lies nearest 50,000 cells. LANES = 2 gives 62,954, and
LANES = 4 roughly doubles every datapath unit (the coefficient unit alone goes
from 14,851 to 28,289 cells in its own synthesis), so LANES stays at 2. The
planned figure of 50,000 was low by 26%, mostly in the two box sums and the
coefficient unit, whose 9,198 pipeline flops make up a third of the area.

An earlier synthesis of an intermediate RTL gave 63,633 cells. The locked
ceiling is 100,000 cells, and the sign-off size check allows 1.5 times that.

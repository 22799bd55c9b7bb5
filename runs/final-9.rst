.. ==============================================================
.. final-9.rst : make signoff in steps side by side, four revisions
.. ==============================================================

=================================================================
Run final-9: make signoff of a clean checkout, steps side by side
=================================================================

Run final-9 is ``make signoff THREADS=8 SIGNOFF_JOBS=3`` on a fresh clone of
commit fbd015e with an empty build folder, on the machine of 15 cores and
47 GB. It is the first run of make signoff with its steps side by side
(mk/signoff.mk) and with rev B1's steps. The development build's rev B1
sessions shared the machine throughout, so the times below are those of a
loaded machine.

Two things were done to the run by hand, because the two builds did not fit
in memory together. Rev C's round was stopped (SIGSTOP) from 20:58 to 22:14,
during its repair, while a rev B1 routing session of the development build
ran, after that session had been ended once by the out-of-memory killer. Rev
B1's patch was ended at its start (22:44), so that rev B1's round in the
development build kept the memory. Rev B1's steps therefore did not run here.
The run took from 19:29 to 23:20 and ended::

   SIGNOFF PASS tamworth_dde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tamworth_dde_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tamworth_dde_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make signoff: failed:
     signoff-b1 (not run: an input failed)
     timing-b1 (not run: an input failed)
     eco-b1 (not run: an input failed)
     scan-b1 (not run: an input failed)
     targets-b1 (not run: an input failed)
     handoff-b1 (not run: an input failed)

Every step of rev A, rev B and rev C passed, and so did rev B1's four-state
run and lane check on the patched RTL (steps xcheck-b1 and lanes-b1).

.. table:: Stage times of run final-9 (eight threads, machine shared)

   ======================  ========  ============
   Stage                   Time      Peak memory
   ======================  ========  ============
   synthesis               96 s      0.4 GB
   floorplan and grid      20 s      0.5 GB
   global placement, scan  681 s     1.2 GB
   placement and repair    53 s      0.9 GB
   clock tree and repair   280 s     1.6 GB
   routing                 3,078 s   25.7 GB
   repair on extraction    92 s      3.2 GB
   final views and GDS     70 s      1.4 GB
   rev C round             6,501 s   26.8 GB
   ======================  ========  ============

Rev C's round time holds the 76 minutes for which it was stopped, so it ran
for about 32 minutes. Rev A's sign-off took 30 minutes side by side with rev
B's, and rev C's 27 minutes.

1 Figures
=========

Rev A's final DEF is the same file, byte for byte, as that of the clean
build of commit 6faf9a6 and of the development build. The sign-off figures
equal those of release 1.1.

.. table:: Sign-off figures of run final-9

   ===================  ==============  ==============  ==============
   Figure               Rev A           Rev B           Rev C
   ===================  ==============  ==============  ==============
   period               1.0416 ns       1.000 ns        0.9091 ns
   setup WNS, SS        +47.1 ps        +5.5 ps         +38.0 ps
   hold WNS, FF         +7.6 ps         +7.6 ps         +6.5 ps
   power                145.3 mW        151.3 mW        165.9 mW
   IR drop, VDD         2.30%           2.40%           2.63%
   nets_rerouted        --              0               50,112
   checks passed        29              30              30
   ===================  ==============  ==============  ==============

Rev C's round reproduced run revc-1 (+38.0 ps at SS, +6.5 ps at FF, 101
instances: 50 resized, 45 Vt swapped, 8 moved, 6 removed), and its ECO check
counted 50,580 nets with changed wires. The hand-off of each revision passed
its model comparison (1,856 figures within 2.0 ps, 12 explained).

2 Release runs
==============

``signoff run --release`` ran in the same build on rev A's and rev C's
configurations (runs release-a3 and release-c2), side by side with four
threads each, and both passed::

   SIGNOFF PASS tamworth_dde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tamworth_dde_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Later, in the same build and with the same commit's configuration, it ran on
rev B's configuration with six threads (run release-b3) and passed, with
setup +5.5 ps at SS, hold +7.6 ps at FF and 151.3 mW, rev B's figures::

   SIGNOFF PASS tamworth_dde_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

3 Not done
==========

Rev B1's patch, round, final views, sign-off, ECO check, scan shift
simulation, target check and hand-off did not run in this build, and
``signoff run --release`` did not run on rev B1's configuration.

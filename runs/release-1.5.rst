Release run of 1.0 to 1.5
=========================

``release-1.5`` is ``make signoff THREADS=8`` on a clean clone of commit e21edee beside the
lock, with an empty build folder. It rebuilt release 1.0 from the RTL to GDS, ECO 1's sources
and layout, speed grade 1200, the compact outline, the spare-cell base, ECO 2's metal-only stage
and the power recovery from their synthesis to GDS, and then ran for each configuration in turn
the whole sign-off, the clock report and the project's own checks. It took 134.8 minutes (8,089
s), beside CI runs for its first hour. The six earlier configurations gave **SIGNOFF PASS** with
the release bars. The power recovery ran without them, since ``signoff/pending`` lists its power
goal, and gave **SIGNOFF OPEN** on that goal alone:

::

   SIGNOFF PASS gironde_smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OPEN  goals        4 of 5 items passed
           fail power_mw: 70.766 (at most 70.1) [open: ...]
   SIGNOFF OPEN gironde_smu_lp (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

``record`` found every figure of each configuration within its bounds of ``runs/signoff.csv``,
the power recovery's being those of ``lp-record-2``. Every own check passed on all seven
layouts (clock report, SLVT, gating, power ratios, isolation, scan, reset X, and the floorplan
check of the six layouts that have one) but one: the power recovery's full-load figure of
13.332 mW is over its limit of 12.72 mW, which ``signoff/pending`` lists, so the run reports it
as open and goes on. The power split's and the isolation check's own cases passed on release
1.3's rebuilt layout, and no final DEF changed between the start of the sign-off and the end of
the checks. Short excerpts are in ``runs/release-1.5.txt``.

Final DEFs
----------

=============  ====================  ============================================
release        final DEF sha256      as before
=============  ====================  ============================================
1.0            ``803576769aa9...``   byte for byte as in ``release-1.4``
1.1            ``4bb8abb8b0b0...``   byte for byte as in ``release-1.4``
1.2            ``5587aae92b08...``   byte for byte as in ``release-1.4``
1.3            ``75510a987a4d...``   byte for byte as in ``release-1.4``
1.4 base       ``ddec2093d06b...``   byte for byte as in ``release-1.4``
1.4 ECO 2      ``909473e20504...``   byte for byte as in ``release-1.4``
1.5            ``2ca0f830c162...``   byte for byte ``lp-record-2``'s layout
=============  ====================  ============================================

Figures
-------

=================================  ==============  ==============
figure                             1.3 (compact)   1.5
=================================  ==============  ==============
setup at SS, hold (worst)          +79.0, +7.7 ps  +74.2, +10.5 ps
power at sign-off (TT)             71.23 mW        70.77 mW
standard cells at full load        13.829 mW       13.332 mW
mean insertion at SS (report)      203.5 ps        201.8 ps
SLVT, gated flops                  0.00%, 95.98%   0.00%, 98.50%
idle, depth-only ratio             14.7%, 41.2%    7.2%, 35.6%
=================================  ==============  ==============

Releases 1.0 to 1.4 gave the figures of ``release-1.4`` (``runs/release-1.4.rst``) on the same
layouts.

Not run in this release run: the views and their read-back (hand-off targets, run on the same
layout as ``lp-readback-1``), the power split of the new layout (``runs/lp.rst``), the
equivalence checker's own runs, the mutant proofs, and CI, which ran as ``ci-12`` beside it
(``make ci THREADS=4`` on a clean clone of cc75fa6, empty home: 15 passed, 0 failed, 1,336 s).
An earlier release run on the first layout of the power recovery was stopped when the second
layout replaced it, and is not counted.

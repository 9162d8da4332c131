Release run of 1.0, 1.1 and 1.2
===============================

``release-1.2`` is ``make signoff THREADS=8`` on a clean clone of commit 3d1a7a5 beside the
lock, with an empty build folder. It rebuilt release 1.0 from the RTL to GDS, ECO 1's sources
and layout, and speed grade 1200 from its synthesis to GDS, and then ran for each
configuration in turn the whole sign-off with the release bars, the clock report and the
project's own checks. It took 54.7 minutes. All three configurations gave **SIGNOFF PASS**:

::

   SIGNOFF PASS gironde_smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` found every figure of each configuration within its bounds of
``runs/signoff.csv``, the grade's rows being those of ``g1200-record-1``. Every own check
passed on all three layouts, and no final DEF changed between the start of the sign-off and
the end of the checks. Short excerpts are in ``runs/release-1.2.txt``.

Final DEFs
----------

=============  ====================  ============================================
release        final DEF sha256      as before
=============  ====================  ============================================
1.0            ``803576769aa9...``   byte for byte release 1.0's and release 1.1's run's
1.1            ``4bb8abb8b0b0...``   byte for byte ``release-1.1``'s
1.2            ``5587aae92b08...``   byte for byte ``g1200-layout-4``'s and ``g1200-record-1``'s
=============  ====================  ============================================

Figures
-------

=================================  ================  ================  ================
figure                             1.0               1.1               1.2 (832 ps)
=================================  ================  ================  ================
setup at SS, hold (worst)          +75.3, +7.0 ps    +73.0, +8.4 ps    +29.2, +9.9 ps
IR drop on VDD                     2.67%             2.67%             1.40%
power at sign-off (TT)             70.85 mW          70.91 mW          80.68 mW
mean insertion at SS, TT, FF       207.8, 152.3,     208.0, 152.5,     213.2, 156.5,
                                   121.3 ps          121.4 ps          124.7 ps
SLVT, gated flops                  0.00%, 96.00%     0.00%, 95.98%     6.20%, 95.98%
idle, depth-only ratio             13.9%, 41.1%      13.9%, 41.4%      14.1%, 41.9%
mutants (all, control)             28 of 30, 19/20   28 of 30, 19/20   27 of 30, 19/20
=================================  ================  ================  ================

The mutant scores of 1.0 and 1.1 are one higher than in their earlier runs, since the draw
differs from run to run. The grade's survivors are 3, 14 and 30, and 96 in control (see
runs/g1200.rst).

Not run in this release run: the views and their read-back (hand-off targets, run in
``g1200-readback-1`` on the same layout), the mutant proofs, and CI, which ran as ``ci-6``.

Release run of 1.0 to 1.4
=========================

``release-1.4`` is ``make signoff THREADS=8`` on a clean clone of commit d0135f3 beside the
lock, with an empty build folder. It rebuilt release 1.0 from the RTL to GDS, ECO 1's sources
and layout, speed grade 1200, the compact outline and the spare-cell base from their synthesis
to GDS, and ECO 2's metal-only stage on the base, and then ran for each configuration in turn
the whole sign-off with the release bars, the clock report and the project's own checks. It
took 100.8 minutes (6,047 s). All six configurations gave **SIGNOFF PASS**:

::

   SIGNOFF PASS gironde_smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` found every figure of each configuration within its bounds of
``runs/signoff.csv``, the base's rows being those of ``spares-record-1`` and ECO 2's those of
``eco2-record-2``. Every own check passed on all six layouts (clock report, SLVT, gating, power
ratios, isolation, scan, reset X, and the floorplan check of the five layouts that have one),
and no final DEF changed between the start of the sign-off and the end of the checks. Short
excerpts are in ``runs/release-1.4.txt``.

Final DEFs
----------

=============  ====================  ============================================
release        final DEF sha256      as before
=============  ====================  ============================================
1.0            ``803576769aa9...``   byte for byte as in ``release-1.3``
1.1            ``4bb8abb8b0b0...``   byte for byte as in ``release-1.3``
1.2            ``5587aae92b08...``   byte for byte as in ``release-1.3``
1.3            ``75510a987a4d...``   byte for byte as in ``release-1.3``
1.4 base       ``ddec2093d06b...``   byte for byte ``spares-record-1``'s layout
1.4 ECO 2      ``909473e20504...``   byte for byte ``eco2-record-2``'s layout
=============  ====================  ============================================

The base (eight threads) and ECO 2's stage (four threads) thus repeat exactly from committed
files in a clean checkout.

Figures
-------

=================================  ==============  ==============  ==============
figure                             1.3 (compact)   1.4 base        1.4 ECO 2
=================================  ==============  ==============  ==============
setup at SS, hold (worst)          +79.0, +7.7 ps  +67.1, +9.5 ps  +60.8, +9.5 ps
power at sign-off (TT)             71.23 mW        71.31 mW        71.32 mW
mean insertion at SS (report)      203.5 ps        202.9 ps        202.9 ps
SLVT, gated flops                  0.00%, 95.98%   0.00%, 95.98%   0.00%, 95.96%
idle, depth-only ratio             14.7%, 41.2%    14.8%, 42.1%    14.8%, 42.1%
=================================  ==============  ==============  ==============

Releases 1.0 to 1.2 gave the figures of ``release-1.3`` (``runs/release-1.3.rst``) on the same
layouts.

Not run in this release run: the views and their read-back (hand-off targets, run on the same
layouts: ``spares-readback-1`` and ``eco2-readback-1``), the ECO trial, the equivalence
checker's own runs and the mutant proofs, and CI, which ran as ``ci-10`` beside it (``make ci
THREADS=4`` on a clean clone of d0135f3, empty home: 14 passed, 0 failed, 1,005 s).

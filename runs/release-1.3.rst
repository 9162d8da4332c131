Release run of 1.0, 1.1, 1.2 and 1.3
====================================

``release-1.3`` is ``make signoff THREADS=8`` on a clean clone of commit 6e31aa2 beside the
lock, with an empty build folder. It rebuilt release 1.0 from the RTL to GDS, ECO 1's sources
and layout, speed grade 1200 and the compact outline from their synthesis to GDS, and then
ran for each configuration in turn the whole sign-off with the release bars, the clock report
and the project's own checks. It took 68.9 minutes. All four configurations gave
**SIGNOFF PASS**:

::

   SIGNOFF PASS gironde_smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` found every figure of each configuration within its bounds of
``runs/signoff.csv``, the outline's rows being those of ``compact-record-1``. Every own check
passed on all four layouts, and no final DEF changed between the start of the sign-off and
the end of the checks. Short excerpts are in ``runs/release-1.3.txt``.

Final DEFs
----------

=============  ====================  ============================================
release        final DEF sha256      as before
=============  ====================  ============================================
1.0            ``803576769aa9...``   byte for byte as in ``release-1.2``
1.1            ``4bb8abb8b0b0...``   byte for byte as in ``release-1.2``
1.2            ``5587aae92b08...``   byte for byte as in ``release-1.2``
1.3            ``75510a987a4d...``   byte for byte ``compact-record-1``'s layout
=============  ====================  ============================================

Figures
-------

=================================  ==============  ==============  ==============  ==============
figure                             1.0             1.1             1.2 (832 ps)    1.3 (compact)
=================================  ==============  ==============  ==============  ==============
setup at SS, hold (worst)          +75.3, +7.0 ps  +73.0, +8.4 ps  +29.2, +9.9 ps  +79.0, +7.7 ps
IR drop on VDD                     2.67%           2.67%           1.40%           1.13%
power at sign-off (TT)             70.85 mW        70.91 mW        80.68 mW        71.23 mW
mean insertion at SS (report)      207.8 ps        208.0 ps        213.2 ps        203.5 ps
SLVT, gated flops                  0.00%, 96.00%   0.00%, 95.98%   6.20%, 95.98%   0.00%, 95.98%
idle, depth-only ratio             13.9%, 41.1%    13.9%, 41.4%    14.1%, 41.9%    14.7%, 41.2%
mutants (all, control)             28/30, 19/20    28/30, 19/20    27/30, 19/20    28/30, 19/20
=================================  ==============  ==============  ==============  ==============

Not run in this release run: the views and their read-back (hand-off targets, run on the same
layouts: ``compact-readback-1`` for the outline), the trial, the mutant proofs, and CI, which
ran as ``ci-8`` beside it (``make ci THREADS=4`` on a clean clone of 6e31aa2, empty home: 8
passed, 0 failed, 808 s).

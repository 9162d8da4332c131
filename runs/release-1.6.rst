Release run of 1.0 to 1.6
=========================

``release-1.6`` is ``make signoff THREADS=8`` on a clean clone of commit 1cb9cc0 beside the
lock, with an empty build folder. It rebuilt release 1.0 from the RTL to GDS, ECO 1's sources
and layout, speed grade 1200, the compact outline, the spare-cell base, ECO 2's metal-only stage,
the power recovery and the large-cache derivative from their synthesis to GDS, and then ran for
each configuration in turn the whole sign-off, the clock report and the project's own checks,
and for the derivative its floorplan check, the views' read-back and the locked bench on its
sources. It took 274.1 minutes (16,448 s), beside CI runs for about 1.5 hours. The seven earlier configurations gave
the verdicts of ``release-1.5``: six **SIGNOFF PASS** with the release bars, and the power
recovery, run without them since ``signoff/pending`` lists its power goal, **SIGNOFF OPEN** on
that goal alone. The large-cache derivative gave **SIGNOFF PASS** with the release bars, 30
checks:

::

   SIGNOFF PASS gironde_smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 70.766 (at most 70.1) [open: 70.766 mW against the goal of 70.1 (lp-record-2): the standard cells
   SIGNOFF OPEN gironde_smu_lp (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_cache128: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` found every figure of each configuration within its bounds of ``runs/signoff.csv``,
the derivative's being those of ``cache128-record-2``. Every own check passed on all eight
layouts (clock report, SLVT, gating, power ratios, isolation, scan, reset X, and the floorplan
check of the seven layouts that have one) but one: the power recovery's full-load figure of
13.332 mW is over its limit of 12.72 mW, which ``signoff/pending`` lists, so the run reports it
as open and goes on. The derivative's port registers stood 29.8, 17.9 and 11.2 ps from the mean
at SS, TT and FF (limit 30), its floorplan check passed, the views read back through the parent netlist with outputs up to 18.7 ps (SS) and 13.6 ps (FF) pessimistic (READBACK PASS), and the locked bench passed on its sources. No final DEF changed between the start of the
sign-off and the end of the checks. Short excerpts are in ``runs/release-1.6.txt``.

Final DEFs
----------

=============  ====================  ============================================
release        final DEF sha256      as before
=============  ====================  ============================================
1.0            ``803576769aa9...``   byte for byte as in ``release-1.5``
1.1            ``4bb8abb8b0b0...``   byte for byte as in ``release-1.5``
1.2            ``5587aae92b08...``   byte for byte as in ``release-1.5``
1.3            ``75510a987a4d...``   byte for byte as in ``release-1.5``
1.4 base       ``ddec2093d06b...``   byte for byte as in ``release-1.5``
1.4 ECO 2      ``909473e20504...``   byte for byte as in ``release-1.5``
1.5            ``2ca0f830c162...``   byte for byte as in ``release-1.5``
1.6            ``be0ca1335a62...``   byte for byte ``cache128-record-2``'s layout
=============  ====================  ============================================

Figures
-------

=================================  ==============  ==============
figure                             1.5 (lp)        1.6
=================================  ==============  ==============
setup at SS, hold at FF            +74.2, +10.5 ps  +84.5, +11.1 ps
power at sign-off (TT)             70.77 mW        95.14 mW
standard cells at full load        13.332 mW       14.508 mW
mean insertion at SS (report)      201.8 ps        227.0 ps
port registers from the mean, SS   20.3 ps         29.8 ps
SLVT, gated flops                  0.00%, 98.50%   0.00%, 98.61%
idle, depth-only ratio             7.2%, 35.6%     8.5%, 36.2%
=================================  ==============  ==============

Releases 1.0 to 1.4 gave the figures of ``release-1.4`` (``runs/release-1.4.rst``) on the same
layouts, and release 1.5 those of ``release-1.5``.

Not run in this release run: the power split of the new layout (``runs/cache128.rst``), the
equivalence checker's own runs, the mutant proofs (``cache128-mutant-proofs-1`` and ``-2``), and
CI, which ran as ``ci-14`` (``make ci THREADS=4``, 3,048 s) and ``ci-15`` (``.ci/run`` at eight
threads, 2,356 s) beside it on clean clones of 2a847e7, with an empty home: 16 passed, 0 failed
in each. A first release run on commit 03ed86d was stopped after 43 minutes, when a cache whose
valid bits survive a core reset was seen to pass the bench (``release-1.6-stopped``), and is not
counted.

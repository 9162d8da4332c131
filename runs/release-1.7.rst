Release run of 1.7
==================

``release-1.7`` is ``make signoff-eco3 THREADS=8`` on a clean clone of commit 0438c76 beside the
lock, with an empty build folder. It rebuilt releases 1.0 to 1.6 to their released final DEFs,
made ECO 3's edit on each, and ran for each configuration in turn the whole sign-off with the
release bars, the clock report, the own checks and the floorplan check, and for the derivative
its read-back and locked bench. It took 122.5 minutes (7,350 s).

::

   SIGNOFF PASS gironde_smu_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_eco1_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_1200_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_compact_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_spares_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   FAIL: the sign-off of ECO 3 on eco2
   SIGNOFF OPEN gironde_smu_lp_eco3 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   OPEN: check-power-full-load of gironde_smu_lp_eco3 fails, as signoff/pending lists
   SIGNOFF PASS gironde_smu_cache128_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

ECO 3 on ECO 2 stopped before its edit: ECO 2's metal-only layout builds no patched sources,
and ``eco3-eco2`` copied ``build/eco2/src`` before anything had made it. In the working tree the
copy existed from earlier targets. Commit 1adfabf makes each ECO 3 layout and synthesis target
depend on its configuration's source target. ``release-1.7-eco2`` is ``make eco3-eco2-signoff
THREADS=8`` on a clean clone of 1adfabf beside the lock: it rebuilt releases 1.0 and 1.1, the
spare-cell base and ECO 2 to their released DEFs, made the edit to the same final DEF as
``eco3-eco2-record-2`` and gave **SIGNOFF PASS** with the release bars, 30 checks, with every own
check and the floorplan check passing, in 18.8 minutes (1,127 s).

Every other configuration's ``record`` check found its figures within the bounds of its rows in
``runs/signoff.csv``. Every own check passed on the seven layouts (clock report, SLVT, gating,
power ratios, isolation, scan, reset X, floorplan check) but the power recovery's full-load
figure, which ``signoff/pending`` lists, and the derivative's read-back (READBACK PASS) and
locked bench (16 of 16) passed. No final DEF changed between the start of a sign-off and the end
of its checks. Short excerpts are in ``runs/release-1.7.txt``.

Final DEFs
----------

===============  ====================  ============================================
ECO 3 on         final DEF sha256      as before
===============  ====================  ============================================
1.0              ``37ec936a674a...``   byte for byte as in ``eco3-layout-5``
1.1              ``847a6ef1f098...``   byte for byte as in ``eco3-layout-5``
1.2              ``391e7fe4e749...``   byte for byte as in ``eco3-layout-5``
1.3              ``7a97c4b7be3a...``   byte for byte as in ``eco3-layout-5``
1.4 base         ``a6ba8c108c80...``   byte for byte as in ``eco3-layout-5``
1.4 ECO 2        ``52f55ee9550c...``   byte for byte as in ``eco3-layout-5``, in ``release-1.7-eco2``
1.5              ``ac51aea3e6b9...``   byte for byte as in ``eco3-layout-5``
1.6              ``74db3fdfd04f...``   byte for byte as in ``eco3-layout-5``
===============  ====================  ============================================

The start layouts of releases 1.0 to 1.6 came out byte for byte as released (``803576769aa9``,
``4bb8abb8b0b0``, ``5587aae92b08``, ``75510a987a4d``, ``ddec2093d06b``, ``909473e20504``,
``2ca0f830c162``, ``be0ca1335a62``).

Not run in this release run: the equivalence checker's own runs (``eco3-equivalence-1``), the
read-back of the seven configurations other than the derivative (``eco3-readback-1``), the
sign-off of releases 1.0 to 1.6 themselves, which ``make signoff`` runs before
``signoff-eco3``, and CI, which ran as ``ci-16`` on 9ec9c02 beside the record runs.

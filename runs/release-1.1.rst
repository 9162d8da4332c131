Release run of 1.0 and 1.1
==========================

``release-1.1`` is ``make signoff`` on a clean clone of commit 17722c5, with an empty build
folder, on eight cores. It rebuilt release 1.0 from the RTL to GDS, built ECO 1's patched
sources, their synthesis and the ECO layout on release 1.0's final database, and then ran for
each configuration in turn the whole sign-off with the release bars, the clock report and the
project's own checks. Both configurations gave **SIGNOFF PASS**:

::

   SIGNOFF PASS gironde_smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gironde_smu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` found every figure of each configuration within 2% of ``runs/signoff.csv``, the
ECO's rows being those of ``eco1-record-1``. Every own check passed on both layouts, and the
final DEFs did not change between the start of the sign-off and the end of the checks. Short
excerpts are in ``runs/release-1.1.txt``.

Release 1.0 rebuilt unchanged
-----------------------------

The final DEF of release 1.0 is byte for byte the one that a clean checkout of the release
commit gives (sha256 ``803576769aa9...``), now that its final stage reads committed inputs
only (run record "Final stage from committed inputs only"). Its figures equal ``release-1``'s: setup
+75.3 ps at SS, hold +25.3 ps at SS and +7.0 ps at FF, 70.85 mW at sign-off, IR drop 2.67% on
VDD and 2.42% on VSS, idle 13.9% and depth-only 41.1%.

The ECO layout
--------------

The ECO's final DEF is the one of ``eco1-record-1`` and of the ECO layout record's runs (sha256
``4bb8abb8b0b0...``), so the stage repeats exactly from committed files. Its figures are in
the ECO's run record (``runs/eco1.rst``) and the README's table: setup +73.0 ps at SS, hold
+27.6 ps at SS and +8.4 ps at FF, 142 cells added and none moved, idle 13.9%, depth-only
41.4%, IR drop 2.67% on VDD and 2.43% on VSS, scan shift through nine chains of 5,127 flops.

The run before
--------------

``release-1.1-a``, the same run on a clean clone of 172c5c0, passed both sign-off runs and
every own check but one. The ECO's four-state reset check got no RTL: the sign-off recipe
gave the ECO's checks the patched RTL as a list of the files found in the build folder's
copy, and make expands a recipe whole before it runs it, when that copy did not exist yet::

   tests/reset/reset_harness.sv:43: error: no module, interface, program or primitive is named gironde_smu
   make[1]: *** [mk/checks.mk:111: check-reset-x] Error 1

The list now follows the release's file names, which the patches do not change. The same
check passed on that clone's layout once the list was fixed, and in ``release-1.1``.

Not run: gate-level simulation with delays, and a proof for the four surviving mutants of
each configuration, which change power only.

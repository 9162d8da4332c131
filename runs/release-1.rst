Release run at the frozen outline
=================================

``release-1`` is ``make signoff`` on a clean clone of the release commit, with an empty
build folder and an empty home, on eight cores. It rebuilt the block from the RTL to GDS, ran
the whole sign-off with the release bars and compared its figures with ``runs/signoff.csv``,
then ran the clock report and the project's own checks. It gave **SIGNOFF PASS** with 29 checks passed and none open
(frozen, antenna, rebuilt, levels and faults not applicable), ``record`` found 22 of 22 figures
within 2% of ``runs/signoff.csv``, and every own check passed. The run took 29 minutes 39
seconds. The checkout was commit 0953e9d, and the final DEF is byte for byte the one of
``record-1``, a clean checkout of e1b5b9c.

What changed since signoff-whole-3
----------------------------------

The outline is now four numbers in the floorplan settings, exactly as the frozen netlist gave
them, and the floorplan check holds the utilization to 50 to 54%. The floorplan and placement
did not move: both DEFs are byte for byte the earlier ones, and the utilization is still 52.13%
at the floorplan and 52.73% placed. The routed layout did move, in the ECO round only. That
round had been timed without wires on a clean build and resized 593 cells against hold misses
that were not there. Timed with its SPEF read back, it now repairs to 65 ps of setup and 8 ps of
hold, which added 637 hold buffers and resized 48 cells (run record "ECO round timed with its
extraction read back"). The locked limits now cap the size at 40,000 cells and the die at
18,950 um2.

The testbench checks the lookup result fields between results and replays a case that misses
on every cache index with a second tag, so three more mutants are caught (run record "Tests for
the mutants that survived signoff-whole-3"). The clock report reads its extraction back and now
agrees with the sign-off on the port registers (run record "Clock report against the sign-off
clocks check"). The Murphi depth model follows the RTL's clear-flag timing.

Figures
-------

================================  ==================  ==================  ============
Figure                            signoff-whole-3     release-1           Limit
================================  ==================  ==================  ============
setup, func SS                    +64.1 ps            +75.3 ps             0
setup, shift SS                   +534.1 ps           +540.5 ps             0
hold, SS                          +15.7 ps            +25.3 ps            0
hold, FF                          +6.0 ps             +7.0 ps            0
port registers from the mean      15.2 ps (26.5 own)  15.2 ps (15.0 own)              30 ps
clock skew at SS                  27.8 ps             28.0 ps
IR drop, VDD                      2.67%               2.67%                3%
power on the workload             70.8 mW             70.8 mW
idle / depth-only ratio           13.9% / 41.1%       13.9% / 41.1%            15% / 50%
placed cells                      22,887              23,692
cell area                         3,830 um2           3,896 um2
die box                           18,943 um2          18,943 um2          18,950 um2
synthesized cells                 19,470              19,470              40,000
mutants, all and control          27/30, 16/20        27/30, 19/20           85%, 70%
lines and branches covered        100%, 100%          100%, 100%          90%
worst hit                         10 cycles           10 cycles               10 cycles
================================  ==================  ==================  ============

Every margin that the closure had to keep is at least as good as before. Setup at SS gained
11.2 ps and hold at FF 1.0 ps, the two power ratios are unchanged to the tenth of a point, and
the worst hit is still exactly 10 cycles. The cell area grew 1.7% with the hold buffers.

From the sign-off report
------------------------

The summary lines of the sign-off command, from its log (the whole summary is in
``runs/release-1.txt``)::

   PASS  slack        36 of 36 items passed, 170 s
   PASS  clocks       16 of 16 items passed, 797 s
   PASS  ir           2 of 2 items passed, 1128 s
   PASS  gatesim      24 of 24 items passed, 1163 s
   PASS  drc          3 of 3 items passed, 1192 s
   PASS  mutants      2 of 2 items passed, 1264 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gironde_smu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The mutant draw differed from ``record-1`` in one place. Mutant 29, which keeps the depth
unit's busy flag set, survived here, while in ``record-1`` and ``function-mutants-1`` the
command set it aside by its own rule and drew mutant 33, which was caught. So the score was 27
of 30 here and 28 of 30 there, with 19 of 20 in control logic in both.

Not run here
------------

``make model`` is outside ``make signoff`` and ran separately (3,205,460 states, no error).
``make readback`` ran on the same layout in ``handoff-readback-2``, not in this run. The three
surviving mutants have no proof of equivalence.

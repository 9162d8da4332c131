Proofs for the surviving mutants
================================

The sign-off's mutant draw leaves the same changes alive in both configurations: mutants 3,
14 and 96 of release 1.0's draw and 3, 14, 28 and 96 of ECO 1's (release 1.0's 29 is ECO 1's
28; the command proved that one equivalent by itself in some release 1.0 runs and not in
others). ``runs/mutant-tests.rst`` explains why no port shows them and reports 8 million
cycles of differential simulation without a difference, but no proof had been run. This
record adds one. The sign-off's mutant scores stand as the command gives them; the proofs
only show that no test can catch these mutants.

=======================  ============  ============  =================================================
Case                     1.0 draw      1.1 draw      Change
=======================  ============  ============  =================================================
``mutant-3``             3             3             lane 1's busy flag set in every cycle outside
                                                     reset, so its unit clock never stops
``mutant-14``            14            14            the depth unit's clock-gate enable tied to 1
``mutant-28``            29            28            ``d3_close_q[1]`` taken as 1 in
                                                     ``pipeline_active``, which holds the depth
                                                     unit's busy flag
``mutant-96``            96            96            tile bank 0's read enable tied to 1
=======================  ============  ============  =================================================

How
---

``make mutant-proofs`` (release 1.0's RTL) and ``make eco1-mutant-proofs`` (the patched RTL)
run ``scripts/prove_mutants.py`` over the cases in ``tests/cases/mutant_proofs.json``. Each case
makes its mutant by text edits on a copy of one unit's files, exactly the change the draw
describes, and proves the unit and its mutant equal at the unit's ports in every cycle:

- The units are the depth backend (``smu_depth``: input stage, depth test, resolve, the four
  tile banks) and the sampler (``smu_sampler`` at LANES = 3: lookup input, issue, tags, fill,
  three lanes, the four cache banks). A unit's own ports take any value in any cycle, so the
  proof covers every input sequence, protocol or not; only ``scan_en`` is held at 0, as in the
  sign-off's own equivalence check.
- Both start with every register at 0, and the reset is a free input like the others, so a
  reset may come in any cycle, traffic included.
- Each clock-gate cell becomes an enable on the registers behind it, on the ungated clock.
  The cell's latch holds ``ENA | SE`` from the low phase before a rising edge, and both come
  from registers on the same clock or from ports, so this is the cell's function at the edge.
  The script stops on any other use of a gated clock.
- Each memory macro keeps its registered read port, but its array is cut: the word read is a
  free input shared by design and mutant, and the read address, write enable, write address
  and write data are compared like outputs in every cycle (``formal/mutant_stubs.sv``). While
  the two write alike their arrays hold the same words, so a shared free word covers every
  value the real macro can return.
- Yosys builds the miter and ABC's ``dprove`` decides it (bounded check, induction over
  register correspondences, interpolation, then property-directed reachability with a
  15-minute limit). Only ABC's verdict line counts. An undecided proof, a time-out, a crash,
  an edit that matches other than once or a log without a verdict fails the case.

Two cases compare a unit with itself. Three controls must come out different: the depth unit's
gate open only in reset, the resolve's bank reads dropped, and lane 1's busy flag held at 0.
The two gate controls show that the proof keeps the gating: with the gates ignored, a gate
that never opens would change nothing.

Results
-------

Run ``eco1-mutant-proofs-1`` is ``make eco1-mutant-proofs`` on the patched RTL (six jobs),
and run ``mutant-proofs-1`` is ``make mutant-proofs`` on release 1.0's RTL (six jobs). All 11
cases came out as expected in both. From ``eco1-mutant-proofs-1``::

   pass mutant-14                  equivalent (expected equivalent); 4549 registers, ... 180 s
   pass mutant-14-scan-free        equivalent (expected equivalent); 4549 registers, ... 168 s
   pass mutant-28                  equivalent (expected equivalent); 4550 registers, ... 180 s
   pass mutant-96                  equivalent (expected equivalent); 4550 registers, ... 52 s
   pass mutant-96-scan-toggled     different (expected different), outputs differ in frame 9
   pass mutant-3                   equivalent (expected equivalent); 6046 registers, ... 446 s
   pass control-depth-gate-shut    different (expected different), outputs differ in frame 3
   pass control-resolve-read       different (expected different), outputs differ in frame 11
   pass control-lane-gate-shut     different (expected different), outputs differ in frame 20
   11 of 11 cases as expected

Mutants 14 and 28 are equal to the design with ``scan_en`` free as well. Mutant 96 is not:
with ``scan_en`` raised in the middle of traffic, the tile wrapper masks a bank read that the
depth test counts on, the test takes the word the bank last read, and the mutant's last read
is a newer one. In scan shift the chains replace the function, so this is not a functional
difference, and the case is kept as a finding that must stay different.

The case file's check was seen to fail on bad input. A scratch copy (not committed) that
expected ``control-depth-gate-shut`` to be equivalent, and had an edit that matches nothing,
gave::

   FAIL bad-expectation            different (expected equivalent), outputs differ in frame 3; ...
   FAIL bad-edit                   could not run: edit of smu_depth.sv matches 0 times: '.enable  (busy_q),'
   0 of 2 cases as expected

and exit status 1.

What the proofs do not cover
----------------------------

- They are proofs on the RTL, unit by unit, not on the sign-off's mutated netlist; the edits
  are our reading of the draw's description.
- Registers start at 0. Registers without a reset could hold other values after power-up;
  the differential simulation also started from all ones and from random values.
- Scan mode is out: ``scan_en`` is held at 0 (free only in the two scan cases above).
- A read of a word written at the same edge is a free word, the same in both designs.
- The clock gate's replacement by an enable rests on the argument above and was not proved
  against the cell's latch.
- The flow's own equivalence checker was tried first on mutants 14 and 96 of the whole design.
  It compares macros at their pins, so mutant 96 differs there by construction, and on mutant
  14 it found no relation between the registers within its search time (see
  ``tools/README.rst``). The proofs therefore use Yosys and ABC.

Tests for the mutants that survived signoff-whole-3
===================================================

The mutant draw of signoff-whole-3 (default seed) left seven survivors, with 27 of 30 caught
over all modules and 16 of 20 in control logic. Mutants run as a flat netlist without
assertions, and the testbench may not look inside the design, so only the ports can catch
them. We looked at what each survivor changes at the ports. Three of them change a result and
now have a test. The other four change only when a unit clock runs or a bank is read, and no
port shows that.

Result fields between results (91, 107)
---------------------------------------

Mutants 91 and 107 load a lane's result registers (``result_tag`` of lane 2 and
``result_visibility`` of lane 1) in every cycle instead of only with a weighted result. They
then take the sum of the S5 weight registers, which already holds the last result, so normal
traffic shows nothing. A core reset does. At its first edge the weights of the lookup in S4
load into S5 without a valid, and a cycle later the mutant shows that lookup's values, while
the RTL keeps the result that was leaving S5 at that edge. The interface specification did not
say what ``tex_rsp_vis`` and ``tex_rsp_tag`` show without ``tex_rsp_valid``, so the testbench
looked at them only with a result.

The interface specification now has a table under "Results and fill beats". Between results
the fields hold the last result. From a core reset's first edge they hold either that or the
values of the oldest lookup still waiting for its result, and before a lane's first result
they are not defined. The reference model has the rule as ``ResultPort`` with unit tests of
its own. The testbench checks it in every cycle of every run, from the lane's first result on.
The ``core_reset`` run also resets twice in a stream of paired hits on every lane, in which
each lookup's visibility differs from the one before it in its lane, so a lane that shows the
second-oldest lookup differs in both fields.

On the sign-off's mutated netlist the ``core_reset`` run fails at the first of those resets::

   mutant 91:  BENCH ERROR at 1814.750 ns, core edge 1815: lane 2: tex_rsp_vis 03a00 tag 9d
               without a result, the last result was vis 03a00 tag 9c
   mutant 107: BENCH ERROR at 1814.750 ns, core edge 1815: lane 1: tex_rsp_vis 00048 tag 5a
               without a result, the last result was vis 04f00 tag 5a

The check of a reset's first edge was seen to fail on a scratch copy of the testbench that
expected the second-oldest lookup instead of the oldest::

   BENCH ERROR at 1813.750 ns, core edge 1814: lane 0: at a core reset tex_rsp_vis 0f300 tag 1f,
   expected the last result (vis 00000 tag 1d) or the oldest waiting lookup's (vis 00618 tag 20)

A tag written into another entry (95)
-------------------------------------

Mutant 95 inverts the tag write condition of cache entry 8. That entry's tag is then written
from the fill's block registers in every cycle except at its own fill, so it takes the tag of
the latest miss while its data stay those of its own block. A later lookup of another block on
index 8 with that tag hits and reads the old block. The case files used tag 0 for most blocks,
and the testbench's own aliasing lookups used indexes 9 and 10 only.

The new case ``sampler_tags`` fills all 64 indexes with blocks of tag 0x41 through sixteen
footprints over four blocks each, and hits them again. Then a block of tag 2 comes on every
index in turn, each one after a tag-2 fill on another index, and a block of tag 3 comes on
index 0 after a tag-3 fill on index 1. Each of these must miss. Their fractions are 0, so only
tap t0 counts, and the reference passes exactly one of the two texels that the new block and
the block held on that index have at that place. The model's tests replay the case through a
cache in which one entry's tag follows every fill of another index, once for each of the 64
entries, and every replay gives a wrong result. On the mutated netlist the ``sampler_cases``
run fails on index 8::

   BENCH ERROR at 4777.750 ns, core edge 4778: lane 0: result vis 10000 tag 28, expected vis
   00000 tag 28 (accepted at edge 4679)

Unit clocks and a read enable (3, 14, 29, 96)
---------------------------------------------

Mutant 3 holds lane 1's busy flag at 1, so the lane's unit clock never stops. Mutant 14 holds
the depth unit's clock gate enable at 1, and mutant 29 does the same through
``pipeline_active``, which feeds the depth unit's busy flag. Mutant 96 reads tile bank 0 in
every cycle. In the RTL every register behind those gates keeps its value when clocked while
its unit's busy flag is clear, because the flag is set a cycle before anything can load them.
The depth test and the resolve take a bank's read data only in the cycle after their own read
of it. So these mutants change power alone.

A differential run confirmed it. A scratch testbench in the build folder (not committed) drove
the RTL and the sign-off's mutated netlist with the same stimulus and compared every output in
every cycle of its clock, valid or not. The stimulus kept to the link protocols and changed its
rates every 4,000 cycles, idle and full rate included: tiles of a few quads and of hundreds
under random resolve backpressure, lookups over twelve blocks that share indexes and tags and
paired streams, fills with random gaps and stray beats, writes and reads of every register,
and core and configuration resets at random times. Each mutant ran 1,000,000 core cycles for
each of four seeds, from an all-zero and from an all-one start, 8,000,000 cycles in all. A
million cycles held about 90,000 quads, 370,000 lookups, 29,000 fills, 380,000 resolve beats
and 190 core resets. No output differed. Probes inside both designs showed each mutant at
work, over the first 100,000 cycles of seed 1:

=======  ================================  ===========  ==============
Mutant   Count                             RTL          Mutant
=======  ================================  ===========  ==============
3        rising edges of lane 1's clock    59,321       99,980
14       rising edges of the depth clock   69,811       100,000
29       rising edges of the depth clock   69,811       99,980
96       cycles with bank 0 read           18,265       100,000
=======  ================================  ===========  ==============

The same stimulus with mutants 91, 107 and 95 differed at cycles 3,002, 171,114 and 12,676
of seed 1. No formal proof was run, and scan mode was not part of the stimulus. (A later
record, runs/mutant-proofs.rst, proves these mutants equal to the design in functional mode.)

A testbench that sees only the ports cannot catch these mutants. The specification's gating
share and idle power ratio would see them, but those are measured on the synthesized and
placed design, not on a mutant.

Before and after
----------------

Run ``function-mutants-1`` is ``signoff run signoff/gironde_smu.toml --only
lock,design,bench,coverage,mutants -j 4`` with its output in ``build/h-bench/so-func``. All
five checks passed. Coverage stayed at 100% of lines (618 of 618) and of branches (342 of 342),
and the twelve runs took 1.70 s of simulation together (``rtl_simulation_s``). The
``sampler_cases`` run grew from 16,790 to 19,422 core cycles and ``core_reset`` from 3,709 to
4,245. The new check also passed on gates, in ``signoff run signoff/gironde_smu.toml --only
gatesim -j 4`` (24 of 24 items, every run on the synthesized and the final netlist from three
random starts and from all ones).

==================  ================  ================  ==========================
Run                 All modules       Control logic     Survivors
==================  ================  ================  ==========================
signoff-whole-3     27 of 30          16 of 20          3, 14, 29, 91, 95, 96, 107
function-mutants-1  28 of 30          19 of 20          3, 14, 96
==================  ================  ================  ==========================

In ``function-mutants-1`` the command set mutant 29 aside by its own rule, without a proof,
and drew mutant 33 in its place, which was caught::

   note all: set aside by rule, without proof, and redrawn: 16, 17, 29. Each changes only a
   RAM's idle pins, unused reads or order of words, or scan mode

Mutants 3, 14 and 96 still survive, for the reason above: they change when clocks run or bank
0 is read, and no port differs.

Large-cache derivative: layout and sign-off
===========================================

``make cache128`` builds release 1.5's function with the cache patch (``cache128/rtl.patch`` on
top of ECO 1's patches and the power patch) from synthesis to GDS in ``build/cache128``. It runs
the release's stages with the power recovery's scripts (the compact outline's floorplan, pins,
grid and tree stage, the power recovery's placement, clusters and downsizing) and its own laid
over them (``cache128/flow``): the derived L, twelve macros in six facing pairs and the trial's
report. The released scripts are only read. The layout runs on eight threads, pinned in
``mk/cache128.mk``, with release 1.5's placement seed (4) and density (0.64).

The signed-off layout is ``cache128-layout-2``, final DEF sha256 ``be0ca1335a62...``. Its record
run ``cache128-record-2`` gave SIGNOFF PASS (29 checks), and every own check passes on it. The
release run ``release-1.6`` rebuilt it to the same final DEF and gave SIGNOFF PASS with the
release bars (30 checks, ``runs/release-1.6.rst``).
``cache128-layout-1`` (final DEF ``0c8b17b8da05...``) also passed the sign-off
(``cache128-record-1``), but its own clock report put a port register 45.7 ps from the mean at
SS, so its tree was rebuilt (``runs/cache128-trial.rst``).

Before and after
----------------

==========================================  =====================  =====================
Figure                                      release 1.5            release 1.6
==========================================  =====================  =====================
Compare cache                               64 blocks, 4 macros    128 blocks, 8 macros
Cells after synthesis (standard cells)      20,157                 22,634
Standard cells in the final layout          25,182                 28,308
Die                                         15,370 um2             27,211 um2
Utilization at the floorplan                64.85%                 51.90%
Setup at SS, hold at FF (sign-off)          +74.2, +10.5 ps        +84.5, +11.1 ps
Mean insertion at SS, TT, FF                201.8, 146.4, 115.4    227.0, 167.0, 133.1
Furthest port register at SS (own, limit)   20.8 ps                29.8 ps (30)
Standard cells at full load (own, TT)       13.332 mW              14.508 mW
Idle, depth-only                            7.2%, 35.6%            8.5%, 36.2%
Sign-off power figure                       70.766 mW              95.139 mW
Static drop, VDD and VSS                    1.13%, 0.98%           1.13%, 1.05%
Flops behind clock gates                    98.50%                 98.61%
Scan flops, chains                          5,127, 9               5,835, 9
Hold buffers into scan-in pins              1,587                  2,000
SLVT share                                  0%                     0%
==========================================  =====================  =====================

Release 1.5's figures are from ``lp-record-2`` and its own checks. Release 1.6's are from
``cache128-record-2``, the own checks on the same layout (``make cache128-checks``,
``cache128-clock-report``, ``cache128-check-floorplan``) and ``make power-split
POWER_SPLIT_LAYOUT=build/cache128 POWER_SPLIT_NAME=release-1.6``. The final cell counts leave
taps and fill out.

Excerpts
--------

The sign-off's slack check on ``cache128-record-2``::

    setup/func/SS   0.084461 ns, u_sampler.g_lane[0].u_lane.bank_fraction_v[3] to u_filter.tap_weight[50]
    hold/func/FF    0.011122 ns, u_depth.u_resolve.rsv_data_q[25] to rsv_data_q[15]/SI
    port_skew/func/SS/core_clk  0.029072 ns (at most 0.05), u_depth.u_input.entry_depth_q[169], mean 0.2258
    drop/VDD 1.1283 % (at most 3), drop/VSS 1.0499 %
    frozen: ports 0 changes, pin_order 0 changes

The own clock report (``build/cache128/clocks/report.txt``)::

    SS  core_clk  5718  227.0  215.4  256.7  41.3  5718  29.8  u_depth.u_input.entry_last_q[0]
    TT  core_clk  5718  167.0  158.6  184.9  26.3  5718  17.9  u_depth.u_input.entry_depth_q[41]
    FF  core_clk  5718  133.1  126.2  144.4  18.1  5718  11.2  u_depth.u_input.entry_depth_q[204]

The power check (``build/cache128/checks/power``)::

    run idle: 1.2305 mW is 8.5% of run workload (14.5081 mW), within the specification's 15%
    run depth_only: 5.2495 mW is 36.2% of run workload (14.5081 mW), within the specification's 50%

Layout
------

The floorplan is the plan's (doc/plan.rst, "Large-cache derivative"): three cache pairs along
the south edge, one in the arm, the tile pairs in the west column. Each pair is one bank's two
halves facing across one channel, so the half select's 64 multiplexers and the bank's write
data sit between them. The picture is ``runs/layout-cache128.png``.

The tree keeps the power recovery's 40 um clusters, and leaves out the compact outline's step
that sets the root tree's oversized leaves back to BUFx6f: on this die it made the tree's ends
come late (trial). The depth input's entry registers by the rasterizer pins are the latest flops
and stand 29.8 ps from the mean at SS, 0.2 ps inside the job's 30 ps. The sign-off reads 29.1 ps
for the same registers against its own 50 ps.

The 2,000 hold buffers into scan-in pins are 413 more than release 1.5's. The chains are
stitched by placement as in the release, over 708 more flops on a die 77% larger, and the tree's
spread at SS is 41.3 ps against 35.7. They draw 0.32 mW at full load and 3 uW in idle.

Bench cases of the derivative
-----------------------------

``cache128/bench.patch`` adds the derivative's cases to two of the locked bench's runs, since the
sign-off allows no more runs (the design review's L4): the sampler cases run sweeps 16 x 8
blocks twice and prints ``FIGURE sweep_refills``, looks up blocks 8 apart, three blocks on one
index, footprints across the halves and paired hits in the upper half, and makes an invalidate
or a new map base land in mid-fill, with the request offered and with five beats owed; the core
reset run resets in mid-fill on an upper-half block, and with a block of each half valid and
``smap_base`` at its reset value, each with lookups in the first cycle after.
Run ``cache128-function-2`` (``make cache128-function`` on commit 1cb9cc0, the released bench
patch) gave bench 16 of 16, coverage 100% of 624 lines and 100% of 346 branches, mutants 27 of
30 (one proved equivalent, one set aside by the command's rule) and 19 of 20 (two proved
equivalent), the same as ``cache128-function`` before the case of blocks valid at a core reset.
``make cache128-bench-release15`` runs the same bench on release 1.5's sources
(``cache128-bench-release15-2``, on 1cb9cc0): the sweep's second pass fills 128 blocks there
(``FIGURE sweep_refills 128``), as the plan predicts, and the sampler cases run fails on the
sweep and on blocks 8 apart; the other eleven runs pass.

Each new case was run once on an input known to be bad. The bad inputs were made in a scratch
folder from the derivative's sources, one fault each, run with ``signoff run --only
design,bench`` on the one run that holds the case, and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Case
     - Bad input
     - Failure seen
   * - Sweep, second pass
     - Release 1.5's RTL (64 blocks)
     - ``sweep: 128 fill requests in the second pass, expected none``
   * - Blocks 8 apart
     - Release 1.5's RTL
     - ``blocks 8 apart: 90 fill requests for blocks already filled, expected none``
   * - Three blocks on one index
     - Tag bit bx[4] left out of the fill's tag and the compare
     - Lane 1 on block (16, 0) reads block (0, 0)'s words: ``lane 1: result vis 00000 tag 16,
       expected vis 10000 tag 16``; 9 fill requests for the first group
   * - Footprints across the halves
     - Every bank reads the half of the even column's block
     - The locked ``sampler_basic`` case fails first (1,083 ns). With the bench's error limit
       raised in the scratch copy, 33 of the run's 44 errors fall inside this case, the first
       ``lane 2: result vis 07700 tag 61, expected vis 00000 tag 61``
   * - Paired hits in the upper half
     - No lane pairs on a block with bx[3] = 1
     - ``paired lookups in block (9, 6): 128 taken in 128 cycles, expected 3 per cycle`` and
       ``paired hits in block (9, 6) took 10 to 10 cycles, expected 6 or 7``
   * - Invalidate in mid-fill (four cases)
     - The eighth beat marks the block valid although the fill is stale
     - ``cache_control invalidate with the request offered, block (41, 9): 1 fill requests,
       expected the stale one and a new one``, the same for the next two cases, and wrong
       visibilities from the stale rows; the run stopped at the error limit before the fourth
   * - Blocks valid at a core reset
     - The tags' valid bits cleared by an invalidate only, not by a core reset
     - ``lane 0: result vis 05500 tag 14, expected vis 00000 tag 14`` and two more lanes, then
       ``core reset with blocks (33, 5) and (42, 5) valid: 0 fill requests after it, expected
       both filled anew``
   * - Core reset in mid-fill
     - See below
     - ``core reset in mid-fill of block (25, 3): 2 fill requests after it, expected blocks
       (25, 3) and (17, 3) filled anew``, on a scratch bench that asks for three

The case of blocks valid at a core reset was added after that fault passed every run of the
bench: the interface clears every valid bit at a core reset, and software need not write
``smap_base`` after one when its reset value is the map's base. No fault of the design was found
that the core reset case in mid-fill alone catches. A fill's waiting flag
kept through a core reset stops the run at the watchdog in the locked bench's mid-fill resets
(5,351 ns), and a request kept offered through it fails the locked check of the outputs during a
reset. The case's own count was therefore seen failing only on a bad expectation, a scratch copy
of the bench that asks for three fill requests where the good design makes two.

The draw's survivors are mutants 4 (lane 1's busy flag set), 16 (the depth unit's clock-gate
enable tied to 1), 95 (tile bank 0's read enable tied to 1) and 26 (one isolation AND's valid
tied to 1). The first three are the changes of mutants 3, 14 and 96 in the earlier releases'
draws, which only change when a clock runs or a bank reads (``runs/mutant-tests.rst``); the last
is release 1.5's (``runs/lp.rst``).

``make cache128-mutant-proofs`` runs the earlier releases' proofs on the derivative's RTL
(``cache128-mutant-proofs-1``, four jobs): the depth unit's clock-gate enable (mutant 16 here),
the tile read enable (95) and the depth unit's busy term proved equivalent, the three controls
proved different, and lane 1's busy flag (mutant 4) was undecided after the 900 s limit of the
last step. Alone with 5,400 s (``cache128-mutant-proofs-2``) it was still undecided after
5,758 s: its miter has 7,970 registers, against 6,046 in release 1.1's proof of the same change
(446 s, ``runs/mutant-proofs.rst``), about 1,400 of them the doubled tags' in both copies.
So mutant 4 has no proof on this RTL; the target fails on it as it stands.

What was not run or is weak
---------------------------

* The margin of the clock window is 0.2 ps at SS. The layout is deterministic on eight threads,
  but any change to the placement or tree must check it again.
* The scan-in hold buffers rose by 26%; the stitch by clock branch that would lower them was
  not tried.
* Flat timing at a parent was not run; the read-back through the parent netlist stands in for
  the views (READBACK PASS).
* The SRAM figures are typical-only estimates, as in every release.
* The core reset case in mid-fill was seen failing only on a bad expectation (above).
* Mutants 4 and 26 have no proof: the proof of lane 1's busy flag stays undecided after
  5,758 s, and the isolation ANDs sit at the top, outside the proofs' units.

Large-cache derivative: trial at placement and global route
===========================================================

The trial takes the cache patch through synthesis, the derived L, placement, the clock tree and
global route, and judges the floorplan there before any detailed route (``make cache128-trial``,
``build/<trial>/analysis``). It reports the endpoints' setup slack at SS, the paths from the S2
compare register through the tag compare, out of the cache macros and into them
(``cache128/flow/cache_paths.tcl``), the port registers' clock arrival, overflow and the
congestion map, the region table and a picture of the placement. Trials ran on eight threads
unless the table says four, and every figure below names its trial folder.

Synthesis counted 22,634 standard cells (``build/cache128/synth/unit_cells.txt``), so the RTL
needed no change for size. Timing needed none either: the compare register's worst path, through the
128-entry read, the compare and the four-tap AND into ``miss_valid`` or a lane's ``miss_held``,
had +106.0 ps at placement and +57.0 ps at global route with scan flops, clock gates, OCV and
uncertainty (release 1.1 had +126 ps at its sign-off), and the read data out of the macros
through the half select kept +377 ps. The cache patch was frozen after this trial, and the outline
was derived from its netlist (the plan's "Large-cache derivative").

Floorplan
---------

================================  ==========  ==========  ==========
Figure                            trial 1     a (taken)   b
================================  ==========  ==========  ==========
Lower tile pair at y (um)         15.12       19.44       19.44
Placement density                 0.64        0.64        0.56
Worst setup at placement (ps)     +78.2       +57.6       +84.3
Worst setup at global route (ps)  +73.6       +57.0       +66.1
Compare register's path, GR (ps)  (not run)   +57.0       +74.6
Macro read data, GR (ps)          +394.9      +377.1      +396.5
Overflowing tracks                1           0           1
Die above 100% routing demand     0.5%        0.8%        0.2%
Hold buffers after the tree       1,676       963         1,373
Resolve band, planned             94.2%       69.2%       69.2%
================================  ==========  ==========  ==========

Trial 1 (``build/cache128`` before the move) put the lower tile pair where release 1.5 has it,
and the region table then planned the resolve band at 94.2% of its rows, so both tile pairs
moved up by 4.32 um. The congestion map of trial 1 showed the only hot area (M2 at 1.15 of
capacity, 4 x 4 gcells) in the band between the arm's pair and the west south pair, where the
lanes gather the four banks' words. Trial b spread the cells at a density of 0.56: setup came
out 9 ps better at global route, but the tree was 40 ps later and took 410 more hold buffers, so
the layout keeps release 1.5's 0.64.

Clock tree
----------

Every flop counts as a port register here, since ``core_rst_n`` and ``scan_en`` reach them all,
so the whole tree must stay within 30 ps of its mean. Trial a's tree had its strobe gates'
registers at the arm's end 38.8 ps after the mean at SS. The trials below changed only the tree
stage (four threads, on one placement), and read the tree at global route.

========================================  ======================  ============
Tree stage (four threads unless noted)    SS mean, min, max (ps)  Hold buffers
========================================  ======================  ============
Layout 1: late gates retapped, 8 threads  244.9, 211.1, 290.6     not kept
v3: as the outline's stage                256.2, 237.2, 296.7     1,708
v1: the builder's own clusters, retapped  267.4, 249.5, 303.8     1,323
v5, v6: every late leaf gate retapped     means 379.1, 390.3      5,313, 4,834
v7: builder's clusters, no leaf resize    258.3, 248.7, 312.6     1,304
v8: 40 um clusters, no leaf resize        234.4, 222.9, 267.4     1,330
v9, v10: v8, one round of retapping       234.4, 222.9, 271.5     1,362
========================================  ======================  ============

Layout 1 fed late gates one buffer earlier once the tree stood (four in the first round, among
them two lane gates), and its routed tree (the clock report on its final layout) missed the
window by 15.7 ps at SS, with the lanes' filter groups early and the input stages' groups late. Feeding every late register-group gate
earlier loaded the upper nets and broke the tree (v5, v6). What moved the tree was the compact
outline's step that sets the root tree's oversized leaves back to BUFx6f: on this die the long
leaves then came late. Without it (v8) the spread at global route fell from 59.5 to 44.5 ps, and
retapping on top of it made it worse (v9, v10). The layout therefore keeps the power recovery's
clusters and drops the resize, with no retapping.

What was not run
----------------

The trial's short detailed route over the pin channels (the compact trial's) was not run, since
the full route came next. IR was not estimated at the trial; the sign-off's grid check judges
it on the routed layout.

Compact outline: trial
======================

``make compact-trial`` (build/compact-trial, eight threads) takes release 1.1's sources
(release 1.0's RTL with ECO 1's patch) through the release's synthesis at 1.0 ns with the
release's constraints, then the outline's floorplan, grid and pins, placement with scan
flops, clock gates, derates and uncertainty in, the clock tree and global route, all with the
outline's scripts (``compact/flow`` laid over a copy of the release's). The same target then
ranks the endpoints against release 1.1's final layout, reports the tightest port paths and
the resolve's port registers against the port skew window, the overflow by layer, the region
table, the IR estimate at the floorplan and at placement, and runs three iterations of detailed
routing on the global routes, with the violations counted in the pin channels, at the notch
and in the corner (``scripts/count_drc.py``). It draws the placement and a congestion map from
the route guides (``scripts/congestion_map.py``).

Synthesis gives 19,584 cells, 3,507.1 um2 with every flop as its scan twin, and the floorplan
is 64.85% full (``doc/plan.rst``, "Compact outline").

Runs
----

Three trials were run, each after a change that the one before called for.

``compact-trial-1`` placed the macros as the plan's regions ask, with the first tile pair at
y = 25.92 um so that the resolve band under it grew. It met every figure below (placed WNS
+71.0 ps, global route +66.5 ps, no overflow, the short route clean but for the notch), but
the floorplan check refused it: the first tile pair reached 59.52 um, above the notch's line
at 54.0 um, so it was no longer in the south-west. ``compact-trial-2`` lowered that pair to
19.44 um (top at 53.04 um). Its clock tree came out with 278 buffers and 239.8 ps of mean
latency at SS, against 193 and 202.4 ps in the first trial, and four placement seeds on the
layout gave trees from 176 to 305 buffers. ``compact-trial-3`` has the seed with the smallest
tree, the east macros of each pair put on the site grid (the first script had put them 10 nm
off it), and placement blockages over the outer half of each pin-side halo, since the placer
had filled the rows between 1 and 2 um from the macros' pins. The figures below are
``compact-trial-3``'s. The layout later resized the root tree's leaves after the tree
(``runs/compact.rst``), which ``make compact-trial`` now runs too, so a new trial reads
slightly different figures after global route.

Timing
------

Release 1.1's final layout (extracted, SS, func) has 303 endpoints under 100 ps of slack, in
7 groups (``scripts/rank_endpoints.py``). Every one is found in the trial's placement (ideal
clocks, estimated wires) and none fails; the placement has +78.5 ps WNS and no TNS, and
+68.2 ps after the tree and global route.

==========  ============  =====  ================================================================
trial ps    release ps    ends   endpoint group
==========  ============  =====  ================================================================
+78.5       70.7          5      ``u_sampler.g_lane[*].u_lane.u_filter.result_visibility[*]/D``
+90.0       70.1          23     ``u_sampler.g_lane[*].u_lane.u_filter.tap_weight[*]/D``
+128.8      62.8          222    ``u_depth.u_test.d3_data_q[*]/D``
+137.0      64.2          49     ``u_depth.u_test.clockgate/ENA``
+141.6      99.8          1      ``u_depth.u_test.g_convert[*].u_convert.base_q[*]/D``
+160.1      93.2          1      ``u_depth.u_test.d3_write_q[*]/D``
+187.8      76.1          2      ``u_sampler.g_lane[*].u_input.clockgate/ENA``
==========  ============  =====  ================================================================

No other endpoint has less than 40 ps. The tightest port paths after global route, from each
input to its worst register:

================  ==========  ============================================
Port              Slack ps    Endpoint
================  ==========  ============================================
``rsv_ready``     +94.2       ``u_depth.u_resolve.buffer_count_q[*]``
``fill_req_ready`` +225.4     ``u_sampler.u_fill.waiting``
``scan_en``       +82.9       a lane's clock gate (``u_lane_gate.u_icg``)
``core_rst_n``    +127.6      a lane's clock gate
================  ==========  ============================================

The 163 registers on the resolve link's ports sit within 6.4 ps of the mean clock arrival at
SS (4.7 ps at TT, 4.1 ps at FF) after the tree, against the sign-off's port skew window of
5% of the period, 50 ps. The mean register latency is 210.5 ps at SS, 153.6 at TT and 122.2
at FF.

Routing
-------

Global route ends with no overflow on any layer. The router's first routes overflowed 7,026
tracks, and its extra iterations took that to none.

=====  ========  ============  ==========
Layer  Usage     Release 1.1   Overflow
=====  ========  ============  ==========
M2     24.48%    16.89%        0 (2 in 1.1)
M3     30.10%    22.41%        0
M4     31.83%    23.74%        0 (1 in 1.1)
M5     16.21%    12.16%        0
M6     26.87%    22.34%        0
M7     14.56%    11.97%        0
All    23.45%    18.02%        0 (3 in 1.1)
=====  ========  ============  ==========

The router names (124.3, 6.8) to (126.5, 9.1) um, at the pins of the cache pair below the
notch, as its tightest place (120% of what detailed routing can fill, 1.0% of the die above
100%). The congestion map (``runs/compact-trial-congestion.png``, demand from the guides
against the tracks of each gcell, worst layer M2 to M7; 1.42% of gcells over 100%) shows the
same places, and none closed: the first tile pair's pin channel and the resolve band under
it, the corridor between cache bank 3 and the notch's west-facing pin edge (x about 90 um,
y 51 to 58 um, 112% in the worst 4 x 4 window, on M3), and rows over the macros on M6.

The short detailed route (``trial_route.tcl``, three iterations) answers finding C5:

==============================  ============  ============  ============  ==========
Window                          Iteration 1   Iteration 2   Iteration 3   At the end
==============================  ============  ============  ============  ==========
Tile pair pin channels          62            12            4             0
Cache pair pin channels         52            13            2             0
Corner between the cache pairs  122           31            13            0
Notch pin edges                 2             2             1             648
Elsewhere                       281           89            54            0
All                             519           147           74            648
==============================  ============  ============  ============  ==========

The 648 left at the end are the router's own view of the 324 pins on the notch's two edges,
one end-of-line and one short each against the area outside the L, as in every layout of
this block since release 1.0 (``runs/route-sram-pin-access.rst``). No wire mends them and the
sign-off's routing and DRC checks pass them. Release 1.0's first layout had stalled at 675
violations at the tile banks' pins; here the pin channels are clean after three iterations.

Regions, IR drop and the picture
--------------------------------

The region table is in the plan (``doc/plan.rst``, "Rows and regions"). At the floorplan the
planned load is 72.7% of the rows in the tile-bank region and in the resolve band, 69.7% in
the corner, 60.1% in the north-west and 30.2% in the fill band. At placement the same regions
are 61.2%, 59.6%, 61.7%, 57.7% and 43.7% full, 59.3% over all rows. The plan's limits of 70%,
and 60% in the resolve band and the corner, cannot all be met in this outline, since they
would need 154 um2 more rows than the outline has.

The IR estimate loads the grid with release 1.1's 70.9 mW sign-off load, as 13.5 mW of cells
spread by area and 7.2 mW on each SRAM. Speed grade 1200's grid in the new outline drops 1.28%
on VDD and 1.36% on VSS at the floorplan and the same at placement. Release 1.1's own grid and
placement drop 2.94% and 2.82% at that load.

``runs/compact-trial-place.png`` is the trial's placement.

Decision
--------

The outline is taken with these macro places, halos of 2 um on the pin side and 1 um
elsewhere with the pin-side blockages, placement density 0.64 and speed grade 1200's grid.
Every endpoint that was critical in release 1.1 keeps more slack here, the four port paths
keep over 80 ps, global route has no overflow, the pin channels route clean in three
iterations, and the IR estimate leaves more than half of the 3% limit. The regions that the
plan wanted at 60% are 60% to 62% full at placement and no region is above 62%.

The trial's own scripts were each seen to fail on a bad input: the region table on a region
file without the fill band (85.4 um2 of placed cells outside every region, exit 1, also with
``--report-only``), the violation counter on a report with a garbled line (exit 1 with the
line), the clock report limited to a file naming no register (exit 1 at every corner), and the
congestion map on a garbled guide, a truncated guide, a garbled DEF and a guide of another
layout (exit 1 each).

What was not run
----------------

The trial's power ratios were not measured: a placed netlist says little about the idle ratio
(finding C4), which is judged on the routed layout (``runs/compact.rst``). The trials ran on
eight threads only. The release's own macro script was not used in the new box; run there by
hand, it stops with ODB-0359 when it steps the west cache pair down a row.

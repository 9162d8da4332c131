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
run ``cache128-record-2`` gave SIGNOFF PASS (29 checks), and every own check passes on it.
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

What was not run or is weak
---------------------------

* The margin of the clock window is 0.2 ps at SS. The layout is deterministic on eight threads,
  but any change to the placement or tree must check it again.
* The scan-in hold buffers rose by 26%; the stitch by clock branch that would lower them was
  not tried.
* Flat timing at a parent was not run; the read-back through the parent netlist stands in for
  the views (READBACK PASS).
* The SRAM figures are typical-only estimates, as in every release.

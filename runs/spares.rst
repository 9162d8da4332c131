Spare-cell base: layout and sign-off
====================================

``make spares`` builds release 1.1's sources (release 1.0's RTL with ECO 1's patch) from
synthesis to GDS in ``build/spares``, with the release's stages and constraints, the base's
synthesis script (``tools/synth_spares.tcl``) and the base's own scripts (``spares/flow``:
settings, placement with the hooks and the pool, a clock tree stage that runs the release's,
the path report and the ECO 2 stages) laid over a copy of the release's. The release's files
are only read. The layout runs on eight threads, pinned in ``mk/spares.mk``. The plan and the
pool's derivation are in ``doc/plan.rst`` ("Spare-cell base and ECO 2").

The signed-off layout has final DEF sha256 ``ddec2093d06b...``. Three changes came from
reading the first builds.

The first pool covered every row within 10 um of a cluster and gave 81 clusters, but put no
cluster every 15 um along the tile pairs' channels and the strips beside the cache banks.
Samples in channels and strips narrower than 12 um (28% of them) are now covered within 7.5 um,
which gives 99 clusters, 1,802 cells and 204.7 um2. The first netlist also gave each hook's
output net the hook's own name, which the sign-off's netlist reader refused, and the hook
and pool procedures were not among the placement stage's inputs, so the fix did not rebuild the
layout until they were.

With the larger pool the tree builder, at the release's skew limit of 25 ps, kept 39 ps back
for legalization and routing and built a tree two levels deeper: 275 to 290 buffers and 16 to
25 ps more mean insertion than release 1.1 over placement seeds 1 to 5. At 30 ps it builds 139
buffers, five to seven deep, with 17 ps of skew by its own estimate. That tree left sampler
lane 1's branch behind its unit clock gate 32.4 ps after the mean at SS, and its small groups
up to 40 ps, so the first routed clock report failed the port register window (32.5 ps over
30). Feeding each unit gate whose registers come more than 25 ps late one buffer earlier
(``spares/flow/cts.tcl``) moves that one gate to ``clknet_0_core_clk``. Feeding every late
group gate instead moved 29 gates onto one net and made it worse (58.3 ps), and
``repair_clock_tree`` changed nothing that the window needed.

Pool and hooks
--------------

::

   hook eco_hook_pass0 on u_depth.u_test.pass[0]: 4 readers
   hook eco_hook_pass1 on u_depth.u_test.pass[1]: 5 readers
   hook eco_hook_pass2 on u_depth.u_test.pass[2]: 3 readers
   hook eco_hook_pass3 on u_depth.u_test.pass[3]: 8 readers
   channels and strips: 8424 of 29615 row points, covered within 7.5 um
   pool: 99 clusters (2 register, 2 depth, 11 without flops in narrow strips), 1802 cells, 204.7 um2
   farthest logic cell from a spare cluster: _0694_ (INVx1_ASAP7_75t_L) at (47.115, 2.295) um,
       9.358 um from c14 (limit 11 um)

``runs/layout-spares-pool.png`` marks the clusters (green) and the hooks (yellow) on the
placement. The floorplan check (``make spares-check-floorplan``) passes with the pool: every
cluster has its kind's mix, and it warns that 99 clusters lie outside the plan's 70 to 80.

Worst setup slack at SS on the sign-off's parasitics of ``spares-record-1``
(``make spares-paths``):

==============================  ========  ===============================================
Paths                           Slack     Worst path
==============================  ========  ===============================================
Pass bits and hooks, lane 0     +66.2 ps  tile bank 0 read data to the D3 gate enable
Lane 1                          +78.6 ps  ``d3_word_q[1]`` to the D3 gate enable
Lane 2                          +84.5 ps  ``d3_word_q[1]`` to the D3 gate enable
Lane 3                          +90.9 ps  tile bank 3 read data to the D3 gate enable
Register read-back              +523.6 ps ``held_addr[1]`` to ``read_hold[14]``
Register load, control bits     +635.9 ps ``held_addr[5]`` to ``cfg_depth_leq``
Register load, all              +512.8 ps ``held_addr[1]`` to ``cfg_smap_base[22]``
==============================  ========  ===============================================

Hold at FF on the same groups is +90.6 ps or more at the pass bits and +33.5 ps and +34.6 ps at
the read-back and the control bits.

Sign-off
--------

``spares-record-1`` (``make spares-record``) is the base's first full sign-off run, with its
figures written into ``runs/signoff.csv`` as the configuration's record:

::

   SIGNOFF PASS gironde_smu_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its excerpt is in ``runs/spares-record-1.txt``. The ``[frozen]`` table keeps release 1.1's
ports, pins, pin order and outline (4 of 4 items). ``make spares-equivalence``: EQUIVALENT.

Own checks on the same layout: clock report (mean insertion 202.9, 147.4 and 116.6 ps at SS,
TT and FF, the furthest register 21.7 ps from the mean at SS), SLVT 0%, gating 95.98%, idle
14.8%, depth-only 42.1%, isolation, scan shift of all nine chains (5,127 flops), reset X at RTL
and netlist, and the floorplan check with the pool all passed. Each walks the pool's list and
counts its 176 flops or 1,802 cells apart.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (``eco1-record-1``)
     - Base (``spares-record-1``)
   * - setup slack at SS
     - +73.0 ps
     - +67.1 ps
   * - hold slack at FF
     - +8.4 ps
     - +9.5 ps
   * - static IR drop on VDD, VSS
     - 2.67%, 2.43%
     - 2.67%, 2.42%
   * - power in the workload (TT)
     - 70.9 mW
     - 71.3 mW
   * - cell area
     - 3,911.9 um2
     - 4,268.4 um2 (204.7 of it spares)
   * - mean core clock insertion at SS, TT, FF
     - 208.0, 152.5, 121.4 ps
     - 202.9, 147.4, 116.6 ps
   * - core clock buffers from the tree builder
     - 178
     - 139
   * - idle and depth-only power ratios
     - 13.9%, 41.4%
     - 14.8%, 42.1%
   * - gated flops
     - 95.98%
     - 95.98%

Open
----

* The idle ratio is 14.8%, 0.2 points under the specification's 15%. Combinational logic
  draws 0.83 mW in the idle run against 0.63 mW in release 1.1's; the cause was not traced.
* The pool has 99 clusters against the plan's 70 to 80, for the channel rule.
* Hold at FF is 9.5 ps on a scan path; flat timing of the base at a parent was not run.
* The clock tree rests on a skew limit of 30 ps and one unit gate fed one buffer earlier; a
  change of placement can move it, as the seeds showed.

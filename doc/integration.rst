==============================
Gironde-SMU integration notes
==============================

Gironde-SMU is delivered as one routed, flat hard block (``gironde_smu``) in ASAP7, placed four
times in the GPU, once per shader cluster. Every instance is the same block, with LANES fixed
at 3 in its netlist (the ``id`` register reports it). Its behaviour at the ports is specified in
Gironde-SMU interface, and its floorplan and budgets are derived in Gironde-SMU plan. This note
gives what the chip needs to place, power, clock, test and time the block.

The figures come from the release run ``release-1``, a ``make signoff`` on a clean checkout of
release 1.0, unless another run or release is named. The sections on releases 1.7 to 1.1 say
what each changes. The views were read back in ``handoff-readback-2``
on the same layout.


Release 1.7 (ECO 3 on every configuration)
==========================================

Release 1.7 is ECO 3 on each of the eight layouts of releases 1.0 to 1.6, each signed off as its
own configuration (``gironde_smu_eco3`` on release 1.0, ``gironde_smu_CONFIG_eco3`` on the
others). A tile now takes ``resolve_base`` when its ``rast_last`` beat is accepted, also when the
beat waits in the input buffer for a slot or behind the resolve's share, so software may write
the next map's base as soon as the last tile's last beat has been accepted. Each ECO layout
drops into the chip where its release does.

What changes:

* 56 registers, four clock gates and 101 to 106 other cells are added near the rasterizer input
  stage, and no cell is moved, removed or resized; the repair added 0 to 109 buffers more.
* The clock tree gains the four gates, copies of the tile registers' gates on the same clock
  leaf, and their 56 sinks. The mean ``core_clk`` insertion moves by +0.2 to +0.6 ps at SS, and
  every port register stays within 30 ps of the mean (29.5 ps at SS on the derivative, 28.1 ps
  on the compact outline, as released).
* Each of the eight core scan chains holds seven more flops (633 or 634; the cfg chain keeps
  117), so the chip's test patterns need the new chain lengths.
* The sign-off's power figure rises by 0.02 to 0.07 mW, and the timing views are written again
  from the ECO layouts (``make eco3-CONFIG-views`` in ``BUILD_OF_CONFIG/eco3/views``).

What does not change: the ports, pin shapes, layers and order, the outline, the macros, the
grid, the constraints and the registers software sees. The sign-off's frozen check holds
ports, pins, pin order, outline, placement and clock tree against each release's final DEF.

The views of seven configurations read back through the parent netlist (READBACK PASS). On the
power recovery the read-back fails: at ``tex_rsp_vis[0]`` the Liberty view is 33.1 ps more
pessimistic than the block at SS in setup and 32.8 ps in hold, over the 25 ps allowed. The block's path there takes 32.8 ps
of clock reconvergence credit, because the port budget's reference register, the one nearest the
mean insertion, is now a register of the same lane's filter (``result_visibility[5]``); the view
cannot carry that credit. The view errs on the safe side, and the chip should time that output
from the block's netlist and parasitics if it needs the margin. The miss is listed in
``signoff/pending``, so this configuration is not signed off on its views.


Release 1.6 (large-cache derivative)
====================================

Release 1.6 (``gironde_smu_cache128``) is release 1.5's function with a compare cache of 128
blocks in eight ``fakeram_256x64`` macros, twelve macros in all, in an L of its own. Nothing at
the ports or in the registers changes: the 903 signal pins, their edges, layers, shapes and
order along each edge are release 1.5's, the behaviour at every port is release 1.5's, resets
included, and software sees the same registers and ``id``. A lookup's result never depends on
the cache, and the worst hit still takes at most 10 cycles. Only the refills change: a sweep
over 16 x 8 blocks now fills nothing on its second pass. The figures come from the record run
``cache128-record-2`` and the own checks and views of the same layout.

* Outline: a 208.656 x 130.410 um box (27,211 um2, under the chip's 27,900) with the notch's
  inner corner at (125.280, 71.820) um, the same L as before, scaled. Pins sit on the same
  edges, respread over the new lengths in their order: the west edge 232 pins on M4 over
  114.2 um, the notch's west-facing edge 246 on M4 over 53.6 um (one every 0.22 um), the
  notch's south-facing edge 78 on M5 over 77.6 um, the south edge 347 on M5 over 195.6 um with
  ``core_clk`` below the L's centroid. The LEF (905 pins with the supplies) gives every
  position. The supply pins are on M9 at a 10.8 um pitch as before.
* Power per instance, at TT from the locked workload: 95.14 mW at full load, of which
  14.51 mW is standard cells, 36 mW the 3 mW a macro that the specification sets for the IR
  analysis, and the rest (about 44.6 mW) the SRAM views. The standard cells draw 1.23 mW in
  the idle run (8.5% of full load) and 5.25 mW in the depth-only run (36.2%).
* The block's own static drop is 1.13% on VDD and 1.05% on VSS at 95.14 mW, 12 macros at
  3 mW each included.
* The mean ``core_clk`` insertion delay is 227.0, 167.0 and 133.1 ps at SS, TT and FF, 25.2,
  20.6 and 17.7 ps more than release 1.5's, from the larger die. Every register lies within
  29.8, 17.9 and 11.2 ps of that mean, so a parent balances the block's clock to the new means.
* Setup at SS is +84.5 ps and hold at FF +11.1 ps inside the block. Output paths read up to
  18.7 ps worse through the views than in the block at SS, and 13.6 ps at FF.
* 98.61% of the flops are behind clock gates. The scan chains keep nine chains, now of 5,835
  flops (714 or 715 a core chain, 117 on ``cfg_clk``).

The views come from ``make cache128-views`` in ``build/cache128/views/`` under the release's file
names, and ``make cache128-readback`` reads them back through the parent netlist.

Release 1.5 (power recovery on the compact outline)
===================================================

Release 1.5 (``gironde_smu_lp``) is release 1.3's function in release 1.3's compact outline,
laid out again for less power. It drops in for release 1.3: the outline (156.816 x 98.010 um,
the same L), the 905 pins with their shapes, layers, edges and order, the grid and its M9
supply pins are release 1.3's, held by the sign-off's frozen check against release 1.3's final
DEF and by the floorplan check, and the LEF's pins equal release 1.3's. The behaviour at every
port is release 1.3's, resets included. ECO 2's ``control[2]`` and ``id`` version 2 are not in
this release. The figures come from the record run ``lp-record-2`` and the own checks on the
same layout, which the release run ``release-1.5`` rebuilt to the same final DEF.

The block is **not signed off** on its power goal: the standard cells draw 13.33 mW at full load
against the job's 12.72 mW, and the sign-off's power figure is 70.77 mW against 70.1 mW. Every
other check of the sign-off and every other own check passes. Both open items are listed in
``signoff/pending``.

* Power per instance, at TT from the locked workload: 70.77 mW at full load, of which 13.33 mW
  is standard cells, 33.33 mW the SRAM views and 24 mW the 3 mW a macro that the specification
  sets. In the idle run the standard cells draw 0.95 mW (7.2% of full load) and in the
  depth-only run 4.75 mW (35.6%); the SRAM views charge clock power whatever the enable
  (33.31 mW in idle). Release 1.3's standard cells drew 13.83, 2.04 and 5.70 mW.
* The block's own static drop is 1.13% on VDD and 0.98% on VSS at 70.77 mW.
* The mean ``core_clk`` insertion delay is 201.8, 146.4 and 115.4 ps at SS, TT and FF, 1.7, 2.1
  and 2.2 ps less than release 1.3's, and the furthest port register lies 20.3 ps from the mean
  at SS by the sign-off (limit 50 ps).
* Each data input now passes an AND with its link's valid right behind the pin, so payload
  that the chip drives on an idle link no longer toggles inside the block. The valid inputs
  drive those ANDs (155 on ``rast_valid``, 80 on each ``tex_req_valid`` bit, 128 on
  ``fill_rsp_valid``, 39 on ``reg_req``), and their worst setup slack through the block at SS
  fell by 53 to 115 ps, to +178.5 ps (``rast_valid``), +134.0 to +239.1 ps
  (``tex_req_valid``), +124.3 ps (``fill_rsp_valid``) and +2,221.7 ps (``reg_req``). The data
  inputs keep their slack (``rast_depth`` +363.0 ps, ``fill_rsp_data`` +219.9 ps), and their
  hold at FF is 18.7 to 29.2 ps. The pins' capacitance is unchanged, since each pin still
  drives one port buffer.
* Setup at SS is +74.2 ps and hold at FF +10.5 ps inside the block (release 1.3: +79.0 and
  +7.7 ps). Output paths read up to 15.0 ps worse through the views than in the block at SS,
  and 9.7 ps at FF.
* 98.50% of the flops are behind clock gates; the 97 configuration bits and the 32 read-hold
  bits now are too. The scan chains keep nine chains and 5,127 flops.

The views come from ``make lp-views`` in ``build/lp/views/`` under the release's file names,
and ``make lp-readback`` reads them back through the parent netlist.

Release 1.4 (spare-cell base and ECO 2)
=======================================

Release 1.4 has two layouts of the block at 1.0 GHz in release 1.1's outline and pins. The
spare-cell base (``gironde_smu_spares``) is release 1.1's function laid out anew with a pool of
spare cells and an ECO hook on each lane's pass bit, so that a later change of function can be
made in the metal masks alone. ECO 2 (``gironde_smu_eco2``) is such a change on the base: the
ALWAYS depth function and ``id`` version 2, made with spares and wires only. The figures come
from ``spares-record-1`` and ``eco2-record-2``, the runs that recorded the two
configurations, from the own checks on the same layouts and from the read-back of the base's
views.

The base drops in for release 1.1:

* The outline, the pins (905, every shape and place equal to release 1.1's by the sign-off's
  frozen check and the floorplan check), the grid and its M9 supply pins are release 1.1's.
* The mean ``core_clk`` insertion delay is 202.9, 147.4 and 116.6 ps at SS, TT and FF, 5.1,
  5.1 and 4.8 ps less than release 1.1's, and the furthest register lies 22.8 ps from the mean
  at SS by the sign-off (limit 50 ps).
* The block's own static drop is 2.67% on VDD and 2.42% on VSS at 71.3 mW, as release 1.1's.
* The port paths through the block at SS: ``rsv_ready`` +95.8 ps, ``scan_en`` +98.2 ps,
  ``core_rst_n`` +206.9 ps and ``fill_req_ready`` +238.0 ps. Output paths read up to 13.4 ps
  worse through the views than in the block at SS, and 9.9 ps at FF.
* Hold at FF inside the block is 9.5 ps (release 1.1: 8.4 ps).
* The pool adds 1,802 cells (204.7 um2) that draw leakage only. The idle ratio is 14.8%
  (release 1.1: 13.9%).

ECO 2 changes the register file and the depth test:

* ``control[2]`` is a read-write bit, reset 0 by ``core_rst_n``; codes 4 to 7 of
  ``control[2:0]`` are ALWAYS, and bits 1 and 0 keep their value and read back. The read-back
  mask of ``control`` is 0xF77 (0xF73 in release 1.1).
* ``id`` reads 0x534D5523 at LANES = 3; ``id[7:4]`` = 2 tells release 1.4 from 1.1.
* The ECO changes no cell, fill included. Its masks are M1 to M7 and V1 to V6. M6, M7 and V6
  change little (38 shapes on M6, 3 on M7, 2 vias), where nets that gained a pin were
  extended on their own upper wiring.
  M8, M9 and V7 to V9 are the base's. 56 nets are rerouted, and every other net's wiring is
  held.
* One sink joins the clock tree: the spare flop that holds the new bit, on ``cfg_depth_leq``'s
  leaf net. Insertion, port timing and IR are the base's within a picosecond.
* Scan chain 1 is one flop longer (627), with the new flop right after ``cfg_depth_leq``; the
  block has 5,128 scan flops.

The pool's map for later ECOs is in Spare pool of release 1.4 (``doc/spare_pool.rst``,
generated from the layouts): 99 clusters, each with its place, kind and free cells. Register
clusters c75 and c79 sit beside the register file and carry AO32, OA211, AND2 and OR2; depth
clusters c41 and c50 sit in the tile pairs' channels; each lane's pass bit has an AO21x2 hook
(``eco_hook_pass0`` to ``eco_hook_pass3``) whose A inputs now carry ECO 2's term. The views
come from ``make spares-views`` and ``make eco2-views`` in ``build/spares/views/`` and
``build/eco2/views/`` under the release's file names.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Base
     - ECO 2
   * - setup slack at SS, ``func``
     - +73.0 ps
     - +67.1 ps
     - +60.8 ps
   * - hold slack at FF
     - +8.4 ps
     - +9.5 ps
     - +9.5 ps
   * - mean core clock insertion at SS, TT, FF
     - 208.0, 152.5, 121.4 ps
     - 202.9, 147.4, 116.6 ps
     - 202.9, 147.4, 116.6 ps
   * - static IR drop on VDD, VSS
     - 2.67%, 2.43%
     - 2.67%, 2.42%
     - 2.67%, 2.42%
   * - power in the workload (TT)
     - 70.9 mW
     - 71.3 mW
     - 71.3 mW
   * - idle and depth-only power ratios
     - 13.9%, 41.4%
     - 14.8%, 42.1%
     - 14.8%, 42.1%


Release 1.3 (compact outline)
=============================

Release 1.3 is release 1.1's function at 1.0 GHz in a smaller L, for the chip floorplan that
gives each of the four instances less room. It is a new layout of release 1.1's netlist, and
it keeps release 1.1's ports, their edges and their order along each edge, so the chip's
netlist and bus order do not change. Its figures come from ``compact-record-1``, the sign-off
run that recorded the outline's configuration, from its own checks and clock report on the
same layout, and from the read-back of its views.

What changes:

* The outline is a 156.816 x 98.010 um box (15,370 um2, against 18,943 um2) with the
  texture pipe's notch over its north-east corner from (94.176, 54.000) um, so the notch takes
  39.9% of the width and 44.9% of the height. The LEF's size is the box, and the notch is left
  free of obstructions as before.
* Every signal pin moves, on its own edge and in its own order: each edge is release 1.1's
  scaled to the new length and each pin put on the nearest free track of its layer. The
  layers and shapes are release 1.1's (M4 on the west and notch west-facing edges, M5 on the
  south and notch south-facing edges). The notch's west-facing edge holds 246 pins at 0.164 um
  on M4, where release 1.1 had 0.182 um. The LEF and the GDS of the views give every pin's
  place.
* ``core_clk`` enters the south edge at x = 67.404 um, below the new L's centroid, beside the
  reset and scan pins in the same order as before.
* The supply pins are the M9 straps at the grid's 10.8 um pitch, 14 for each rail (16 in
  release 1.1), 1.6 um wide, VDD from 6.12 um and VSS from 3.52 um.
* The grid has M7 straps every 10.8 um, as speed grade 1200's. The block's own static drop is
  1.13% on VDD (7.9 mV) and 0.98% on VSS at 71.2 mW, so it leaves the chip's grid 1.87% and
  2.02% of the 3%.
* The mean ``core_clk`` insertion delay is 203.5, 148.5 and 117.6 ps at SS, TT and FF, 4.5,
  4.0 and 3.8 ps less than release 1.1's, and the furthest register lies 28.1 ps from the mean
  at SS by the sign-off (15.1 ps in release 1.1, limit 50 ps).
* The port paths through the block at SS: ``rsv_ready`` +96.8 ps, ``fill_req_ready``
  +209.9 ps, ``scan_en`` +125.0 ps and ``core_rst_n`` +150.4 ps (release 1.1: +111.7, +219.5,
  +136.5, +142.4). Output paths read up to 9.8 ps worse through the views than in the block
  at SS, and 10.3 ps at FF.
* Hold at FF inside the block is 7.7 ps, on a scan path, against release 1.1's 8.4 ps. Flat
  timing at a parent has read hold 4 to 6 ps worse than the block alone, so the chip should
  time the block flat once.

What does not change: the function, registers and ports (release 1.1's), the clocks, the port
budgets and the constraints, the resets, the nine scan chains (5,127 flops), all cells LVT,
the eight macros and the integration rules of this note. The views come from ``make
compact-views`` in ``build/compact/views/`` under the release's file names.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (``eco1-record-1``)
     - Release 1.3 (``compact-record-1``)
   * - die, box
     - 174.096 x 108.810 um, 18,943 um2
     - 156.816 x 98.010 um, 15,370 um2
   * - setup slack at SS, ``func``
     - +73.0 ps
     - +79.0 ps
   * - hold slack at FF
     - +8.4 ps
     - +7.7 ps
   * - mean core clock insertion at SS, TT, FF
     - 208.0, 152.5, 121.4 ps
     - 203.5, 148.5, 117.6 ps
   * - static IR drop on VDD, VSS
     - 2.67%, 2.43%
     - 1.13%, 0.98%
   * - power in the workload (TT, macros included)
     - 70.9 mW
     - 71.2 mW
   * - idle and depth-only power ratios
     - 13.9%, 41.4%
     - 14.7%, 41.2%


Release 1.2 (speed grade 1200)
==============================

Release 1.2 is release 1.1's function for the chip's faster part, whose core clock runs at
1.2 GHz (832 ps) at the same SS corner. It is a new implementation in release 1.1's outline,
and it drops into the chip in release 1.1's place: the LEF's 905 pins, signal and supply,
are release 1.1's to the byte, and the mean ``core_clk`` insertion delay lies within 10 ps of
release 1.1's at every corner. Its figures come from ``g1200-record-1``, the sign-off run that
recorded the grade's configuration, from its own checks and clock report on the same layout,
and from ``g1200-readback-1``, the read-back of its views.

What changes:

* ``core_clk`` runs at 832 ps in ``func``. ``cfg_clk`` stays at 4 ns, and scan shift at
  100 MHz. Crossings between the two clocks are bounded to 832 ps. The Liberty views carry
  no exception, and at 832 and 4,000 ps the clock edges no longer fall together as at 1.0 ns,
  so the chip must bound the crossings from its own core and cfg clocks to 832 ps as well.
  Without that, the parent reads ``scan_en`` into the ``cfg_clk`` flops against a 32 ps
  window and fails by about 730 ps.
* The GDS, netlist, Liberty, SPEF and SDC views are new, from ``make g1200-views`` in
  ``build/g1200/views/`` under release 1.1's file names.
* 6.20% of the logic cells (1,574 of 25,378) are SLVT. The GDS merge and the chip's
  libraries need the kit's SLVT cells (``asap7sc7p5t_28_SL``) beside the LVT ones.
* The block's own static drop is 1.40% on VDD (9.8 mV) and 1.30% on VSS at the workload's
  80.7 mW, on a grid whose M7 straps repeat every 10.8 um. It leaves the chip's grid 1.60%
  and 1.70% of the 3%, more than release 1.1 left.
* The port paths keep their budgets in picoseconds, so their slack is the period's 168 ps
  smaller. Through the block at SS: ``rsv_ready`` +43.9 ps, ``scan_en`` +50.8 ps,
  ``core_rst_n`` +67.7 ps, ``rsv_valid`` +89.5 ps.

What does not change: the function and registers (release 1.1's), the outline, the signal
pins with their layers, shapes and order, the M9 supply pins, the port budgets, the resets,
the nine scan chains (5,127 flops), and the integration rules of this note.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (``eco1-record-1``)
     - Release 1.2 (``g1200-record-1``)
   * - core clock period
     - 1.0 ns
     - 0.832 ns
   * - setup slack at SS, ``func``
     - +73.0 ps
     - +29.2 ps
   * - hold slack at FF
     - +8.4 ps
     - +9.9 ps
   * - mean core clock insertion at SS, TT, FF (clock report)
     - 208.0, 152.5, 121.4 ps
     - 213.2, 156.5, 124.7 ps
   * - furthest port register from the mean at SS (sign-off)
     - 15.1 ps (limit 50)
     - 22.3 ps (limit 41.6)
   * - static IR drop on VDD, VSS
     - 2.67%, 2.43%
     - 1.40%, 1.30%
   * - power in the workload (TT, macros included)
     - 70.9 mW
     - 80.7 mW
   * - SLVT share of logic cells
     - 0.00%
     - 6.20%

The read-back of the release 1.2 views through the parent netlist passed: input paths agree
with the block, and output paths read up to 29.0 ps worse at SS and 15.6 ps at FF. The 29 ps
is chain 0's ``scan_out[0]``, whose last flop shares its clock path down to the leaf with the
budgets' reference register, a reconvergence credit that a timing model cannot take.


Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, which adds the GREATER and GEQUAL depth functions. For
the chip it is a drop-in replacement. The ECO was made on the release 1.0 layout with every
cell locked, so the block's outline, pins, pin order, placement, power grid and clock tree are
those of release 1.0, and the sign-off's frozen check holds them to it. The figures of this
section come from ``eco1-record-1``, the sign-off run that recorded the ECO configuration, and
from ``eco1-readback-1``, the read-back of its views.

What changes:

* ``control[1:0]`` selects the depth function, and codes 2 (GREATER) and 3 (GEQUAL) are new
  (Gironde-SMU interface, "Depth functions"). The reset value of ``control`` (0x830) and the
  ``id`` register are unchanged, so software finds release 1.1 by writing ``control[1]`` and
  reading it back.
* The views are built by ``make eco1-views`` into ``build/eco1/views/``, under the same file
  names as release 1.0's. The GDS, netlist, SPEF and Liberty files are new. The LEF's pins are
  the same as release 1.0's to the byte, and only its obstructions inside the block differ,
  where 325 nets were routed again. Each mode's SDC names a different flop as the reference
  of the port budgets, because the mean clock arrival moved by 0.2 ps. The budgets themselves
  are unchanged.
* 142 cells were added (15 for the function, 127 buffers of the repair round), and none was
  removed, resized or moved.

What does not change: the pins and their layers, orientations, the M9 supply pins and mesh,
the clocks and their entry point, resets, the nine scan chains (chain 1 gains the new flop and
holds 627 flops), the port budgets and the integration rules of this note. The figures that do
move, move little:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (``release-1``)
     - Release 1.1 (``eco1-record-1``)
   * - setup slack at SS, ``func``
     - +75.3 ps
     - +73.0 ps
   * - hold slack at FF
     - +7.0 ps
     - +8.4 ps
   * - core clock insertion at SS, skew
     - 207.1 ps, 28.0 ps
     - 207.3 ps, 27.6 ps
   * - furthest port register from the mean at SS
     - 15.2 ps
     - 15.1 ps
   * - static IR drop on VDD
     - 2.67% (18.7 mV)
     - 2.67% (18.7 mV)
   * - placed cells
     - 23,692
     - 23,834

The read-back of the release 1.1 views through the parent netlist passed in the same way as
release 1.0's: input paths agree with the block, and output paths read up to 19.9 ps worse at
SS and 8.3 ps at FF.


Hand-off views
==============

``make views`` builds every view from a clean checkout into ``build/views/``. No view is
committed to the repository. Each Liberty and SPEF file is written in a session of its own
with only that corner's libraries loaded, and each mode's constraints in another.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - File
     - Content
   * - GDS
     - ``gironde_smu.gds``
     - Routed layout with the standard cells' layouts merged in. The eight SRAMs are the
       kit's ``fakeregfile_128x64`` and ``fakeram_256x64``, which have no layout, so their
       cells are empty.
   * - LEF
     - ``gironde_smu.lef``
     - Abstract with the signal pins on their edges, the supply pins on M9 and obstructions
       on every layer over the L. The notch carries none.
   * - Liberty
     - ``gironde_smu_SS.lib``, ``gironde_smu_TT.lib``, ``gironde_smu_FF.lib``
     - Timing model of the routed block with its parasitics, one for each corner that the
       flow times (SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C).
   * - Netlist
     - ``gironde_smu.v``
     - Routed netlist with the clock tree, the scan chains, taps and fill.
   * - SPEF
     - ``gironde_smu_SS.spef``, ``gironde_smu_TT.spef``, ``gironde_smu_FF.spef``
     - Parasitics of the routed block, one file for each corner.
   * - SDC
     - ``gironde_smu_func.sdc``, ``gironde_smu_shift.sdc``
     - Constraints of each mode, with the flop that the port budgets count from written
       out by name.

The same folder also holds the log of each session: ``log_abstract.txt``, ``log_func.txt``,
``log_shift.txt``, ``log_SS.txt``, ``log_TT.txt`` and ``log_FF.txt``.

The layout tool extracts the SPEF with the kit's rules, which have one RC corner, so the three
files hold one extraction and differ only in rounding. The sign-off runs its own extraction,
which read 31.2 pF of wire capacitance against 33.3 pF in these files. The SRAM arcs in the
Liberty views come from the macros' typical-only views with a 10% derate, so they are
estimates. In each SPEF, 22 drivers have no parasitics. They are unused full-adder carry
outputs, whose nets carry neither a load nor a wire.

``make readback`` reads the views back as the chip would and compares the model with the
block's own timing. The run record "Hand-off views read back" gives the method and the figures.


Placement
=========

Outline and pins
----------------

The die is an L drawn as a polygon in a 174.096 x 108.810 um box. The texture pipe's notch
takes the north-east corner, with its inner corner at (104.544, 59.940) um. LEF cannot describe
an L, so the abstract's ``SIZE`` is the box and the notch is left without obstructions on every
layer. A tool that takes a macro as its box must be told that the notch is free before the
texture pipe is placed in it. The GDS and the routed DEF hold the true outline.

Every signal pin is 0.2 um long, lies against its edge inside the die, and sits on a track of
its layer. The counts come from the abstract, as ``make readback`` lists them.

.. list-table::
   :header-rows: 1
   :widths: 30 26 8 8 28

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
   * - Rasterizer link
     - west
     - M4
     - 157
     - y 4.5 to 52.1
   * - Register port, ``cfg_clk``, ``cfg_rst_n``
     - west
     - M4
     - 75
     - y 65.5 to 99.9
   * - Lookup requests
     - notch, facing west (x = 104.544)
     - M4
     - 246
     - y 62.0 to 106.7
   * - Lookup results
     - notch, facing south (y = 59.940)
     - M5
     - 78
     - x 107.0 to 171.7
   * - Resolve
     - south
     - M5
     - 163
     - x 5.4 to 85.1, on both sides of the clock group
   * - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5
     - 21
     - x 69.9 to 79.9, ``core_clk`` at 74.84
   * - Cache fill
     - south
     - M5
     - 163
     - x 89.1 to 168.6

That is 232 pins on M4 along the west edge, 347 on M5 along the south edge, and 246 on M4 and 78
on M5 along the notch's two inner edges, 903 in all. The north and east edges carry no pins.

Orientation
-----------

The block may be placed in R0, MY, MX or R180, and never turned by 90 degrees. Pins on the
vertical edges are on M4, which runs east and west, and pins on the horizontal edges are on
M5, which runs north and south, so every wire leaves its pin along the layer's own direction.
A quarter turn would put each pin on a layer that runs along its edge. It would also turn the
cells' gates and the M9 straps across the chip's own directions. The notch turns with the block,
so the orientation follows the corner in which the texture pipe sits.

.. list-table::
   :header-rows: 1
   :widths: 14 22 32 32

   * - Orientation
     - Notch
     - Fabric, clock and scan pins
     - Origin on the 0.048 um grid, x and y
   * - R0
     - north-east
     - south edge
     - 0 and 0
   * - MY
     - north-west
     - south edge
     - 0.024 and 0
   * - MX
     - south-east
     - north edge
     - 0 and 0.030
   * - R180
     - south-west
     - north edge
     - 0.024 and 0.030

The block's M4 and M5 tracks start 0.012 um from its origin at a 0.048 um pitch. The last column
gives the origin's offset, modulo 0.048 um, that keeps the mirrored pins on a chip track grid of
the same start and pitch.


Power
=====

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's mesh. Each rail has 16
straps, 1.6 um wide at a 10.8 um pitch, running north and south. ``VDD`` straps are centred at
x = 6.92 + 10.8k um and ``VSS`` straps at x = 4.32 + 10.8k um (k = 0 to 15). West of the notch
they run from y = 2.15 to 106.66 um, and under it they stop at 58.94 um. Signals never use
M8 or M9.

Below the pins the mesh steps down to the cell rails.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 50

   * - Layer
     - Direction
     - Width, pitch (um)
     - Note
   * - M9
     - north-south
     - 1.6, 10.8
     - the supply pins, 16 a rail
   * - M8
     - east-west
     - 1.6, 10.8
     - 10 a rail
   * - M7
     - north-south
     - 0.544, 21.6
     - 
   * - M6
     - east-west
     - 0.288, 5.4
     - 
   * - M5
     - north-south
     - 0.12, 5.4
     - 0.12 at 2.16 over each SRAM, to reach its M4 supply pins
   * - M1, M2
     - east-west
     - 0.018
     - rails along the cell rows

The specification allows 3% of static drop on each rail, from the chip's supply to the
farthest cell, and the block and chip drops add. In ``release-1`` the block's own drop was
2.67% (18.7 mV of 0.7 V) on ``VDD`` and 2.42% (17.0 mV) on ``VSS``, with every M9 strap held at
the supply over its whole length. The chip's grid, from its supply to these straps, may
therefore drop at most 0.33% (2.3 mV) on ``VDD`` and 0.58% (4.1 mV) on ``VSS``. It must reach
each strap along its length, as sign-off assumed, and not only at its ends. Both block figures
are estimates, because the SRAMs have typical-only views. Sign-off counted each SRAM at its
view's power on the workload with the specification's 3 mW added, 8.6 mW for a tile bank and
5.8 mW for a cache bank.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - ``func``
     - ``shift``
     - Pin and domain
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - South edge at x = 74.84 um, below the L's centroid. Both datapaths, the registers,
       the core end of the register handshake and all eight SRAMs.
   * - ``cfg_clk``
     - 250 MHz
     - 100 MHz
     - West edge at y = 65.53 um, beside the register port. The configuration end of the
       register handshake only.

The two clocks are asynchronous, and the block has no divided clock. The register handshake is
the only functional crossing, and it lies inside the block. Uncertainty is 30 ps for setup and
8 ps for hold.

The table gives the rising arrival at the block's flops from its clock pins, midway between the
early and late arrival with the 5% derates. It comes from the project's clock report in
``release-1`` (``make clock-report``, described in the run record "Clock report against the
sign-off clocks check"). Skew is the spread from the earliest to the latest
flop.

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 24 14 18

   * - Clock
     - Corner
     - Mean arrival (ps)
     - Earliest to latest (ps)
     - Skew (ps)
     - Flops
   * - ``core_clk``
     - SS
     - 207.8
     - 195.1 to 222.8
     - 27.7
     - 5,009
   * - ``core_clk``
     - TT
     - 152.3
     - 141.2 to 164.8
     - 23.6
     - 5,009
   * - ``core_clk``
     - FF
     - 121.3
     - 111.0 to 134.2
     - 23.3
     - 5,009
   * - ``cfg_clk``
     - SS
     - 76.6
     - 74.4 to 80.8
     - 6.4
     - 117
   * - ``cfg_clk``
     - TT
     - 55.7
     - 54.0 to 58.5
     - 4.5
     - 117
   * - ``cfg_clk``
     - FF
     - 43.8
     - 41.8 to 45.9
     - 4.1
     - 117

The twelve SRAM clock pins are clocked 46.5 to 68.0 ps ahead of the mean at SS on purpose. The
sign-off's own mean arrival on the same layout was 207.1, 152.0 and 121.1 ps for ``core_clk``.


Port budgets and timing
=======================

Every port is registered at the block's boundary. A budget is the delay outside the block,
counted from the mean clock arrival at the block's flops. The neighbour's launching and
capturing flops are therefore clocked as late as the block's own, and the chip's tree sees the
block's clock pin as a sink with the mean arrival above as its insertion delay.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Interface
     - Budget in ``func``
     - Clock
   * - Rasterizer link
     - 400 ps
     - ``core_clk``
   * - Lookup requests and results
     - 350 ps
     - ``core_clk``
   * - Resolve and cache fill
     - 550 ps
     - ``core_clk``
   * - Register port
     - 1.6 ns
     - ``cfg_clk``
   * - ``core_rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 400 ps
     - ``core_clk``
   * - ``cfg_rst_n``, ``scan_in[8]``, ``scan_out[8]``
     - 400 ps
     - ``cfg_clk``

In ``shift`` every port's budget is 4 ns of the 10 ns period. The minimum delay is 0 on every
port, so an input must hold until the mean arrival, and every output holds until then. Outputs are taken at 5 fF, and the
resolve and fill request outputs at 10 fF. ``rsv_ready`` and ``fill_req_ready`` go to the load
enables of their links' output registers in the same cycle, so the fabric must meet their 550 ps
budget without exception. They are the tightest inputs, with 117.3 ps of setup slack through
the SS model for ``rsv_ready`` (run ``handoff-readback-2``).

The chip times the block through its Liberty model as follows.

* Use the SS model for setup and the SS and FF models for hold. Clocks must be propagated, since
  the model's arcs count from its clock pins and hold the block's own tree.
* Derate the model as every other cell. Its clock-to-output arcs carry no derate, while its
  setup and hold arcs already hold the block's 5%.
* The model leaves out the clock path that a launching flop shares with the budget's reference
  flop inside the block, so its output paths read up to 19.9 ps worse at SS and 11.3 ps worse at
  FF than the block's own timing. Input paths agree to 0.1 ps (run ``handoff-readback-2``).
* The block's crossing exceptions are not in the model. Paths from a ``core_clk`` port to a
  ``cfg_clk`` flop, such as ``scan_en`` to the register port's clock gates, appear in it as
  ordinary paths between the two clocks.

The views were written without a driving cell at the inputs, so the chip's own drivers and
wires count once.


Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous to their own clocks, and the
block has no reset synchronizer. The chip must assert and release each one in step with its
clock, within the 400 ps budget above. Each reset is held for at least 4 edges of its own
clock. At power-up both are asserted together, with both clocks running, for at least 8
``cfg_clk`` cycles. Either domain may later be reset alone, and neither reset alone disturbs the
other domain's traffic.

A core reset empties both pipelines, drops a tile being resolved and an outstanding fill,
clears the cache and returns every register to its reset value. From its second edge on, the
block's ready and valid outputs on ``core_clk`` are 0. No transfer takes place at an edge at
which ``core_rst_n`` is low, and the first edge at which it is high may already carry one. The
block's neighbours on ``core_clk`` are reset with ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Neighbour
     - On a core reset
   * - Rasterizer
     - Drops a partly sent tile and starts again at a tile's first quad. The next tile opens
       in slot 0.
   * - Texture pipe
     - Releases every result slot it reserved. A lookup accepted before the reset gets no
       result.
   * - Resolve receiver
     - Drops a partly received tile.
   * - Fabric's fill end
     - Drops any fill it owes and sends no beat for a request accepted before the reset,
       because the fill link carries no request number and a late beat would be taken as the
       answer to the next request.
   * - Host on the register port
     - Reprograms the registers once the reset has ended. An access in progress is neither
       withdrawn nor repeated, and a request raised during the reset is performed after it.

``cfg_rst_n`` resets only the configuration end of the register handshake. An access cut by it
gets no acknowledge, and whether the core performed it is free, so the host repeats it if it
matters. A request raised in the first cycle after the reset is performed exactly once. The
registers and the core traffic are not affected.


Scan
====

The block has nine scan chains, each on one clock, so none needs a lockup latch inside the
block. Chaining them at the chip needs a lockup latch wherever the clock changes. ``scan_en`` is
1 for the whole shift and 0 in functional operation. It has its own buffer tree and also drives
the test enable of every clock gate, so the gated flops shift, and it holds the SRAMs' enables
off. Both clocks shift at 100 MHz. The state after shifting is not defined, so both resets are
applied before functional traffic.

The kit's scan flop has only an inverting output, so each flop inverts the bit that it passes
on. A chain of odd length gives its input back inverted.

.. list-table::
   :header-rows: 1
   :widths: 14 22 16 16 32

   * - Chain
     - Ports
     - Clock
     - Flops
     - ``scan_out`` against ``scan_in``
   * - 0 to 6
     - ``scan_in[0:6]``, ``scan_out[0:6]``
     - ``core_clk``
     - 626 each
     - not inverted
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``core_clk``
     - 627
     - inverted
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 117
     - inverted

A load takes 627 shift cycles, 6.27 us at 100 MHz. The lengths come from the placement, and the shift
of all nine chains through the routed netlist passed ``make checks`` in ``release-1``.


Power figures
=============

The standard-cell power ratios were measured by ``make checks`` in ``release-1``, at TT
with the testbench's activity and the routed block's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run of the testbench
     - Standard-cell power
     - Share of full load (limit)
   * - Sustained workload (full load)
     - 13.47 mW
     - 
   * - Depth pass at full rate, sampler idle
     - 5.53 mW
     - 41.1% (50%)
   * - Clocks running, no valid input
     - 1.87 mW
     - 13.9% (15%)

The ratios count the standard cells only, so they do not rest on the SRAM views. Every figure
that includes the SRAMs does, and is an estimate. These are the SRAMs' power (57.5 of the
70.8 mW that sign-off gave for the workload in ``release-1``, the specification's 3 mW a
macro included), the static drop under Power, and the SRAM arcs in the Liberty views.

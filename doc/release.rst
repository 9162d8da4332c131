====================
Gironde-SMU releases
====================

Release 1.7
===========

Release 1.7 is ECO 3 on each of the eight layouts of releases 1.0 to 1.6, each signed off as a
configuration of its own. A tile takes ``resolve_base`` into its input buffer entry when its
``rast_last`` beat is accepted. Releases 1.0 to 1.6 take it when the beat leaves the buffer to be
tested, so a write raised while the beat waits for a slot or behind the resolve's share moved the
tile into the new map; with ``rsv_ready`` low the wait has no bound. Nothing else changes: the
ports, pins, outline, placement and registers are each release's, and releases 1.0 to 1.6 stay
buildable and signed off as released. The figures come from each configuration's record run
and the own checks on the same layout. The release run ``release-1.7``, a ``make signoff-eco3``
on a clean checkout of commit 0438c76, rebuilt releases 1.0 to 1.6 to their released final DEFs
and every ECO 3 layout to that of its record run, and signed off six with the release bars
(SIGNOFF PASS, 30 checks) and ECO 3 on the power recovery as SIGNOFF OPEN on its listed power
goal, in 122.5 minutes. ECO 3 on ECO 2 stopped there before its edit on a missing source
target, fixed in commit 1adfabf, and ``release-1.7-eco2`` (``make eco3-eco2-signoff`` on a clean
checkout of 1adfabf) signed it off with the release bars (``runs/release-1.7.rst``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Content
   * - Sources
     - Each configuration's own sources with ``eco/eco3/rtl.patch`` and ``eco/eco3/bench.patch``,
       applied to a copy in its build folder by ``make eco3-CONFIG-source``. The bench patch
       holds the depth model to the specification's rule and adds two cases to the ``resolve``
       run, which fail on releases 1.0 to 1.6.
   * - Layout
     - ``make eco3-CONFIG``: 56 registers, a copy of each of the four tile register clock gates,
       hold cells into the registers and into and out of each chain share, and a selector per bit
       whose output every resolve pin that read ``cfg_resolve_base`` now reads; placed beside
       their connections with every start cell locked, routed and repaired by ECO 1's stage
       script (``runs/eco3.rst``).
   * - Sign-off
     - ``signoff/gironde_smu_eco3.toml`` (release 1.0) and ``signoff/gironde_smu_CONFIG_eco3.toml``,
       each with its release's locked limits, a frozen table against its release's final DEF and
       goals of no start cell moved and at most 300 cells changed; ``make signoff-eco3`` runs all
       eight with their own checks.
   * - Views
     - ``make eco3-CONFIG-views`` in the configuration's ``eco3/views`` under the release's names;
       ``make eco3-CONFIG-readback`` reads them back through the parent netlist.

.. list-table::
   :header-rows: 1
   :widths: 26 20 18 12 12 12

   * - Configuration
     - Sign-off (record run)
     - Setup SS, hold
     - Cells added
     - Power
     - Idle, depth-only
   * - ECO 3 on release 1.0
     - PASS, 29 (``eco3-base-record-2``)
     - +73.7, +5.9 ps
     - 163
     - 70.87 mW
     - 13.9%, 41.2%
   * - ECO 3 on release 1.1
     - PASS, 29 (``eco3-eco1-record-1``)
     - +72.1, +6.4 ps
     - 163
     - 70.93 mW
     - 13.9%, 41.4%
   * - ECO 3 on release 1.2
     - PASS, 29 (``eco3-g1200-record-1``)
     - +18.0, +9.9 ps
     - 181
     - 80.71 mW
     - 14.2%, 41.9%
   * - ECO 3 on release 1.3
     - PASS, 29 (``eco3-compact-record-1``)
     - +82.4, +7.7 ps
     - 271
     - 71.30 mW
     - 14.7%, 41.3%
   * - ECO 3 on release 1.4 base
     - PASS, 29 (``eco3-spares-record-1``)
     - +67.0, +9.5 ps
     - 162
     - 71.34 mW
     - 14.8%, 42.2%
   * - ECO 3 on release 1.4 ECO 2
     - PASS, 29 (``eco3-eco2-record-2``)
     - +59.4, +9.5 ps
     - 201
     - 71.36 mW
     - 14.8%, 42.2%
   * - ECO 3 on release 1.5
     - OPEN, 28 (``eco3-lp-record-1``)
     - +62.3, +9.1 ps
     - 162
     - 70.79 mW
     - 7.2%, 35.7%
   * - ECO 3 on release 1.6
     - PASS, 29 (``eco3-cache128-record-1``)
     - +70.7, +9.8 ps
     - 161
     - 95.16 mW
     - 8.5%, 36.3%

Every configuration moves no start cell, keeps its frozen ports, pins, pin order, outline,
placement and clock tree (four gates and 56 sinks added, listed), passes its floorplan check and
the equivalence check of its final netlist against its patched RTL, and has 100% coverage.

Known limits of release 1.7, beyond those of the earlier releases below:

* ECO 3 on the power recovery is **not signed off** on the power goal and full-load limit that
  release 1.5 misses: 70.79 mW against 70.1 mW and 13.36 mW against 12.72 mW, both listed in
  ``signoff/pending``. Its views fail the read-back at ``tex_rsp_vis[0]``, where the Liberty view
  is 33.1 ps (setup) and 32.8 ps (hold) more pessimistic than the block at SS (limit 25 ps)
  because the port budget's reference register now shares the lane's clock branch
  (``runs/eco3.rst``). That miss stands in ``signoff/pending`` too, and the configuration's
  sign-off runs the read-back.
* Speed grade 1200 keeps +18.0 ps of setup at SS, 11 ps less than as released, and release 1.0
  +5.9 ps of hold.
* The scan chains hold seven flops more each, so the chip's test patterns change.
* The edit reuses ECO 1's stage script, whose log lines read ``eco1:``. No mutant proof was run
  on the patched RTL.
* The whole ``make signoff`` of all sixteen configurations was not run; release 1.7's release
  runs are ``make signoff-eco3`` and, for ECO 2, ``make eco3-eco2-signoff``.


Release 1.6
===========

Release 1.6 is the large-cache derivative (``gironde_smu_cache128``): release 1.5's function
with a compare cache of 128 blocks (16 KiB), each of the four parity banks in two
``fakeram_256x64`` halves chosen by block column bit bx[3], twelve macros in all, laid out in a
new L sized from its own netlist at 52%. A sweep over 16 x 8 blocks now fills nothing on its
second pass, where release 1.5 refills all 128 blocks. The ports, their edges and their order,
the clocks, the constraints, the registers and the behaviour at every port are release 1.5's;
a lookup's result never depends on the cache. Releases 1.0 to 1.5 are unchanged. The figures
come from ``cache128-record-2``, the run that recorded the configuration, from the own checks
on the same layout, and from ``cache128-function-2`` for the bench, coverage and mutants.
The release run ``release-1.6``, a ``make signoff`` on a clean checkout of commit 1cb9cc0,
rebuilt all eight configurations, releases 1.0 to 1.5 to the same final DEFs as before and
release 1.6 to that of its record run, signed off the seven others as in ``release-1.5`` (six
SIGNOFF PASS, release 1.5 SIGNOFF OPEN on its listed power goal) and release 1.6 with the
release bars (SIGNOFF PASS, 30 checks), in 274.1 minutes. Every own check passed on all eight
layouts but release 1.5's listed full-load figure, and release 1.6's floorplan check,
read-back and locked bench passed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Content
   * - Sources
     - Release 1.5's sources (release 1.0's RTL, ECO 1's patches, the power patch) with the
       cache patch ``cache128/rtl.patch`` and the bench patch ``cache128/bench.patch``,
       applied to a copy by ``make cache128-source``. The locked bench, cases and power harness
       pass on the patched RTL unchanged (``make cache128-locked-bench``).
   * - Layout
     - ``make cache128``: an L of 208.656 x 130.410 um with the notch's inner corner at
       (125.280, 71.820) um (27,211 um2, 483 rows, 51.90% at the floorplan), three cache pairs
       along the south edge and one in the arm, each a bank's two halves facing across one
       channel, the tile pairs in the west column raised 4.32 um for the resolve band, release
       1.5's pins respread over the new edges in their order, a grid for twelve macros at
       3 mW, release 1.5's placement seed and density, the power recovery's tree clusters
       without the root leaves' resize, and the release's routing and ECO round
       (``runs/cache128-trial.rst``, ``runs/cache128.rst``).
   * - Views
     - ``make cache128-views`` writes the views into ``build/cache128/views/`` under the
       release's names; ``make cache128-readback`` reads them back through the parent netlist.
   * - Documents
     - The interface's "Large cache (release 1.6)" part, the plan's "Large-cache derivative"
       section with the outline and region arithmetic, the integration notes' release 1.6
       section, the design review's findings L1 to L4, and the run records ``cache128-trial``
       and ``cache128``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Release 1.5 (``lp-record-2``)
     - Release 1.6 (``cache128-record-2``)
     - Limit
   * - Refills in the sweep's second pass
     - 128 (``cache128-bench-release15-2``)
     - 0
     - 0
   * - Setup at SS, hold at FF
     - +74.2 ps, +10.5 ps
     - +84.5 ps, +11.1 ps
     - met
   * - Port registers from the mean insertion, SS, TT, FF
     - 20.8 ps at SS
     - 29.8, 17.9, 11.2 ps
     - at most 30 ps
   * - Mean insertion at SS, TT, FF
     - 201.8, 146.4, 115.4 ps
     - 227.0, 167.0, 133.1 ps
     - reported
   * - Die, utilization at the floorplan
     - 15,370 um2, 64.85%
     - 27,211 um2, 51.90%
     - at most 27,900 um2; 50% to 54%
   * - Standard cells at full load; idle and depth-only
     - 13.332 mW; 7.2% and 35.6%
     - 14.508 mW; 8.5% and 36.2%
     - at most 15% and 50%
   * - Sign-off power figure
     - 70.77 mW
     - 95.14 mW
     - reported
   * - Static IR drop
     - 1.13% and 0.98%
     - 1.13% and 1.05% at 95.1 mW
     - at most 3% per rail
   * - Flops behind clock gates, SLVT share
     - 98.50%, 0%
     - 98.61%, 0%
     - at least 90%, at most 25%
   * - Scan flops, hold buffers into scan-in pins
     - 5,127, 1,587
     - 5,835, 2,000
     - reported
   * - Coverage, mutants
     - 100% and 100%; 27 of 30 and 19 of 20
     - 100% and 100%; 27 of 30 and 19 of 20 (``cache128-function-2``)
     - 90%; 85% and 70%

Known limits of release 1.6, beyond those of the earlier releases below:

* The port registers' clock has 0.2 ps of margin at SS (29.8 of 30 ps). The layout rebuilds to
  the same final DEF on eight threads, but any change to placement or tree must check it again.
* The scan-in hold buffers rose from 1,587 to 2,000 with 708 more flops on a die 77% larger;
  the stitch by clock branch that might lower them was not tried.
* The core reset case in mid-fill was seen failing only on a bad expectation, since no design
  fault was found that it alone catches (``runs/cache128.rst``).
* Four mutants survive the bench, all of them changes no port can show (a clock that keeps
  running, a bank read enabled). Mutants 16 and 95 are proved equivalent on this RTL; the proof
  of mutant 4 (lane 1's busy flag) stayed undecided after 5,758 s, and mutant 26 (an isolation
  AND's valid) has none (``runs/cache128.rst``).
* Flat timing at a parent was not run; the read-back through the parent netlist stands in. The
  SRAM figures are typical-only, as in every release.


Release 1.5
===========

Release 1.5 is the power recovery on the compact outline (``gironde_smu_lp``): release 1.3's
function, clocks, constraints, outline and pins, laid out again for less standard-cell power.
Each data input passes an AND with its link's valid behind the pin, and the 97 configuration
bits and the 32 read-hold bits sit behind clock gates on the write and read strobes; no port
behaves differently. Releases 1.0 to 1.4 are unchanged and still rebuild bit for bit. The
figures come from ``lp-record-2``, the run that recorded the configuration, and from its own
checks. The release run ``release-1.5``, a ``make signoff`` on a clean checkout of commit
e21edee, rebuilt all seven configurations, releases 1.0 to 1.4 to the same final DEFs as before
and release 1.5 to that of its record run, signed off the six earlier ones with the release bars
and gave SIGNOFF OPEN for release 1.5 on its power goal alone, in 134.8 minutes. Every own check
passed on all seven layouts but release 1.5's full-load power figure.

Release 1.5 is **not signed off**: its standard cells draw 13.33 mW at full load, 3.6% under
release 1.3's, against the 8% (12.72 mW) the job asked, and the sign-off's power figure is
70.77 mW against the locked goal of 70.1 mW. Both stand in ``signoff/pending`` with their
cause, and the hand-off goes on from this layout. Every other check passes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Content
   * - Sources
     - Release 1.1's RTL (release 1.0's with ECO 1's patches) and the power patch
       (``lp/rtl.patch``), applied to a copy by ``make lp-source``. The bench, cases and power
       harness are the locked ones.
   * - Layout
     - ``make lp``: release 1.3's floorplan, macros, pins, grid and placement seed, the tree's
       clusters set to bring the insertion back to release 1.3's, and a downsizing step after
       the release's ECO round (``runs/lp.rst``).
   * - Views
     - ``make lp-views`` writes the views into ``build/lp/views/`` under the release's names;
       ``make lp-readback`` reads them back.
   * - Documents
     - The plan's "Power recovery on the compact outline" section, the integration notes'
       release 1.5 section, the design review's findings P1 to P5, and the run records
       ``power-split`` and ``lp``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Release 1.3 (``compact-record-1``)
     - Release 1.5 (``lp-record-2``)
     - Limit
   * - Standard cells at full load
     - 13.829 mW
     - 13.332 mW
     - at most 12.72 mW (not met)
   * - Sign-off power figure
     - 71.23 mW
     - 70.77 mW
     - at most 70.1 mW (not met)
   * - Idle and depth-only power
     - 14.7% and 41.2%
     - 7.2% and 35.6%
     - at most 13.0% and 50%
   * - Setup at SS, hold at FF
     - +79.0 ps, +7.7 ps
     - +74.2 ps, +10.5 ps
     - met
   * - Mean insertion at SS, TT, FF
     - 203.5, 148.5, 117.6 ps
     - 201.8, 146.4, 115.4 ps
     - within 10 ps of release 1.3's
   * - Static IR drop
     - 1.13% and 0.98% at 71.2 mW
     - 1.13% and 0.98% at 70.8 mW
     - at most 3% per rail
   * - Flops behind clock gates
     - 95.98%
     - 98.50%
     - at least 90%
   * - Coverage, mutants
     - 100% and 100%; 28 of 30 and 19 of 20
     - 100% and 100%; 27 of 30 and 19 of 20
     - 90%; 85% and 70%

Known limits of release 1.5, beyond those of the earlier releases below:

* Full-load power misses its target by 0.61 mW. The flops' clocks and the logic, most of full
  load, switch with the work, and merging register-group gates made the clock tree later or
  wider in every trial.
* The isolation ANDs draw 0.18 mW at full load.
* The register port's input flops hold 0 while ``reg_req`` is low, where release 1.1 holds the
  payload, so the equivalence checker leaves 39 points open against release 1.1; the locked
  bench's register, reset and random runs stand in.
* A new surviving mutant (an isolation AND's valid stuck at 1) is invisible at the ports by
  design.


Release 1.4
===========

Release 1.4 has two configurations. The spare-cell base is release 1.1's function at 1.0 GHz,
laid out anew in release 1.1's outline and pins with 99 clusters of spare cells and an ECO hook
on each lane's pass bit. ECO 2 adds the ALWAYS depth function (``control[2]``) and ``id``
version 2 on the base in metal only: no cell is added, removed, moved or resized, fill
included. Releases 1.0 to 1.3 are unchanged and still rebuild bit for bit. The two are signed
off as ``signoff/gironde_smu_spares.toml`` and ``signoff/gironde_smu_eco2.toml``, each under
the locked limits of the block at 1.0 GHz. The figures here come from ``spares-record-1`` and
``eco2-record-2``, the runs that recorded the two configurations, and from their own checks.
The release run ``release-1.4``, a ``make signoff`` on a clean checkout of commit d0135f3,
rebuilt all six configurations, releases 1.0 to 1.3 to the same final DEFs as before and the
base and ECO 2 to those of their record runs, and signed off all six with the release bars (30
checks for each of the new two), with every own check passing on all six layouts, in 100.8
minutes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Content
   * - Sources
     - The base: release 1.1's RTL, synthesized with each lane's pass bit and the register read
       value kept as nets (``tools/synth_spares.tcl``). ECO 2: the same with the patches of
       ``eco/eco2/`` (RTL, bench, model, cases) applied after ECO 1's.
   * - Layout
     - ``make spares``: release 1.1's outline, pins and grid, the hooks before placement, the
       pool after the scan stitch, a clock tree at 30 ps of skew with one late unit gate fed
       earlier, and the release's routing and ECO round (``runs/spares.rst``). ``make eco2``:
       the edit from 19 spares found by query, routed with every other net held
       (``runs/eco2-trial.rst``, ``runs/eco2.rst``).
   * - Views
     - ``make spares-views`` and ``make eco2-views`` write the views into
       ``build/spares/views/`` and ``build/eco2/views/`` under the release's names;
       ``make spares-readback`` and ``make eco2-readback`` read them back.
   * - Documents
     - The interface's release 1.4 part, the plan's "Spare-cell base and ECO 2" section, the
       integration notes' release 1.4 section, the spare pool's map, the design review's
       findings S1 to S5, and the run records ``spares``, ``eco2-trial`` and ``eco2``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Base (``spares-record-1``)
     - ECO 2 (``eco2-record-2``)
     - Specification
   * - Setup at SS, ``func``
     - +67.1 ps
     - +60.8 ps
     - met, every mode
   * - Hold at FF
     - +9.5 ps
     - +9.5 ps
     - met
   * - Fragments per cycle, lookups per cycle
     - 4.000, 3.000
     - 4.000, 3.000
     - 4, 1 per lane
   * - Worst hit, accepted to result
     - 10 cycles
     - 10 cycles
     - at most 10
   * - SLVT share, flops behind clock gates
     - 0.00%, 95.98%
     - 0.00%, 95.96%
     - at most 25%, at least 90%
   * - Idle and depth-only power
     - 14.8% and 42.1%
     - 14.8% and 42.1%
     - at most 15% and 50%
   * - Static IR drop (estimate)
     - 2.67% on VDD, 2.42% on VSS at 71.3 mW
     - 2.67% and 2.42% at 71.3 mW
     - at most 3% per rail
   * - Cells changed by the ECO
     - 
     - 0 added, removed, moved or resized; 55 nets rerouted
     - none; at most 60 nets
   * - Coverage, mutants
     - 100% and 100%; 28 of 30 and 19 of 20
     - 100% and 100%; 28 of 30 and 19 of 20
     - 90%; 85% and 70%

Known limits of release 1.4, beyond those of the earlier releases below:

* The idle power ratio has 0.2 points of margin (14.8%) on both layouts; the base's
  combinational logic draws 0.2 mW more in the idle run than release 1.1's. Traced after the
  release (``runs/power-split.rst``): 422 more hold buffers behind the data inputs, from ECO
  rounds that repeated for a setup margin and padded narrow hold endpoints.
* The pool has 99 clusters where the plan estimated 70 to 80, since channels and strips take
  one every 15 um.
* ECO 2 changes M6, M7 and V6 a little (38 shapes and 2 vias), where the plan aimed to keep
  them; M8, M9 and V7 to V9 are the base's.
* The equivalence checker gave no answer on ECO 2's netlist (the spare flop of control bit 2 finds no
  partner); the sign-off's equivalence and RTL checks pass. Decided after the release with the
  spare flop mapped in the run's hints: EQUIVALENT (``eco2-equivalence-3``, ``runs/eco2.rst``).
* The base's clock tree rests on a skew limit of 30 ps and one unit gate fed a buffer earlier.


Release 1.3
===========

Release 1.3 is the compact outline: release 1.1's function at 1.0 GHz, laid out anew in an L
of 156.816 x 98.010 um (15,370 um2, 81% of release 1.1's) at 65% utilization, for the chip
floorplan that gives each instance less room. Its ports keep release 1.1's edges and their
order along each edge, so the chip's netlist and bus order do not change, while the pins move
with the shorter edges. Releases 1.0, 1.1 and 1.2 are unchanged and still rebuild bit for
bit. The outline is signed off as its own configuration, ``signoff/gironde_smu_compact.toml``,
under the locked limits of the block at 1.0 GHz with the die held to 15,400 um2. The figures
here come from ``compact-record-1``, the run that recorded the outline's configuration, and
from its own checks on the same layout. The release run ``release-1.3``, a ``make signoff``
on a clean checkout of commit 6e31aa2, rebuilt all four releases, releases 1.0, 1.1 and 1.2
to the same final DEFs as before, and signed off all four with the release bars (30 checks
for the outline), with every own check passing on all four layouts, in 68.9 minutes.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Content
   * - Sources
     - Release 1.1's RTL (release 1.0's with ECO 1's patch), synthesized by the release's
       script with the release's constraints. No RTL or constraint changed.
   * - Layout
     - ``make compact``: the outline derived in the plan (363 rows, 64.85% at the floorplan),
       macro places planned region by region, halos of 2 um on the pin side and 1 um
       elsewhere, pins respread from release 1.1's final DEF in their order, speed grade
       1200's grid, placement density 0.64, the release's clock tree with its root leaves set
       back to BUFx6f, and the release's routing and ECO round (``runs/compact-trial.rst``,
       ``runs/compact.rst``).
   * - Views
     - ``make compact-views`` writes the views into ``build/compact/views/`` under the
       release's names. ``make compact-readback`` reads them back.
   * - Documents
     - The plan's "Compact outline" section, the integration notes' release 1.3 section, the
       design review's findings C1 to C5, and the run records ``compact-trial`` and
       ``compact``.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Target
     - Measured in ``compact-record-1``
     - Specification
   * - Setup at SS, ``func`` and ``shift``
     - +79.0 ps, +499.4 ps
     - met, every mode
   * - Hold at SS and FF, every mode
     - +25.8 ps, +7.7 ps
     - met
   * - Fragments per cycle, lookups per cycle
     - 4.000, 3.000 (LANES = 3)
     - 4, 1 per lane
   * - Worst hit, accepted to result
     - 10 cycles
     - at most 10
   * - SLVT share, flops behind clock gates
     - 0.00%, 95.98%
     - at most 25%, at least 90%
   * - Idle and depth-only power
     - 14.7% and 41.2% of full load (13.83 mW)
     - at most 15% and 50%
   * - Static IR drop (estimate)
     - 1.13% on VDD, 0.98% on VSS at 71.2 mW
     - at most 3% per rail
   * - Die area, utilization at the floorplan
     - 15,370 um2, 64.85%
     - at most 15,400 um2, 63% to 67%
   * - Cells
     - 19,599 synthesized, 24,204 placed
     - at most 40,000 synthesized
   * - Coverage, mutants
     - 100% and 100%; 28 of 30 and 19 of 20
     - 90%; 85% and 70%

Known limits of release 1.3, beyond those of releases 1.1 and 1.0 below:

* The idle power ratio has 0.3 points of margin (14.7% against 15%), after the root clock
  tree's leaves were set back to BUFx6f, and hold at FF 7.7 ps.
* The plan's region limits are not all met (70% to 73% planned in three regions, 65% to 71%
  of their rows at the end).
* Every pin has moved, so the chip's routing to the block is new, though the ports, edges and
  order are release 1.1's.


Release 1.2
===========

Release 1.2 is speed grade 1200: release 1.1's function for the chip's faster part, with
the core clock at 832 ps (1.2 GHz) at the same corner. It is a second implementation in
release 1.1's outline, with release 1.1's pins, pin order and M9 supply pins, and its mean
clock insertion delay within 10 ps of release 1.1's at every corner, so it drops into the
chip in release 1.1's place. Releases 1.0 and 1.1 are unchanged and still rebuild bit for
bit. The grade is signed off as its own configuration, ``signoff/gironde_smu_1200.toml``,
under the block's limits at 832 ps. The figures here come from ``g1200-record-1``, the run
that recorded the grade's configuration, and from its own checks on the same layout. The
release run ``release-1.2``, a ``make signoff`` on a clean checkout of commit 3d1a7a5, rebuilt
all three releases to the same final DEFs and signed off all three with the release bars
(30 checks for the grade).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Content
   * - Sources
     - Release 1.1's RTL (release 1.0's with ECO 1's patch). No timing patch was needed: no
       endpoint group failed in the trial at 832 ps (``runs/g1200-trial.rst``).
   * - Constraints
     - ``grades/1200/constraints``: the release's constraints with the grade's clocks
       (``core_clk`` at 832 ps, crossings bounded to 832 ps). Every port budget stays in
       picoseconds.
   * - Layout
     - ``make g1200``: synthesis aimed at 93% of the period, pins copied from release 1.1's
       layout, M7 straps every 10.8 um, the resolve's output registers in rows at their
       pins, LVT repairs with SLVT only for what they leave, clock gates kept LVT, a root
       buffer that brings the tree to release 1.1's insertion, and an ECO round on the
       routed database (``runs/g1200-layout.rst``).
   * - Views
     - ``make g1200-views`` writes the views into ``build/g1200/views/`` under release 1.1's
       names. ``make g1200-readback`` reads them back.
   * - Documents
     - The integration notes' release 1.2 section, the design review's findings G1 to G5,
       and the run records ``g1200-trial``, ``g1200-layout`` and ``g1200``.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Target
     - Measured in ``g1200-record-1``
     - Specification
   * - Setup at SS, ``func`` at 832 ps and ``shift``
     - +29.2 ps, +331.4 ps
     - met, every mode
   * - Hold at SS and FF, every mode
     - +9.9 ps (worst of both)
     - met
   * - Fragments per cycle, lookups per cycle
     - 4.000, 3.000 (LANES = 3)
     - 4, 1 per lane
   * - Worst hit, accepted to result
     - 10 cycles
     - at most 10
   * - SLVT share, flops behind clock gates
     - 6.20%, 95.98%
     - at most 25%, at least 90%
   * - Idle and depth-only power
     - 14.1% and 41.9% of full load (16.78 mW)
     - at most 15% and 50%
   * - Static IR drop (estimate)
     - 1.40% on VDD, 1.30% on VSS at 80.7 mW
     - at most 3% per rail
   * - Cells
     - 20,635 synthesized, 25,378 placed
     - at most 40,000 synthesized
   * - Mean ``core_clk`` insertion against release 1.1
     - +5.2, +4.0, +3.3 ps at SS, TT, FF
     - within 10 ps
   * - Coverage, mutants
     - 100% and 100%; 27 of 30 and 19 of 20
     - 90%; 85% and 70%

Known limits of release 1.2, beyond those of releases 1.1 and 1.0 below:

* The idle power ratio has 0.9 points of margin (14.1% against 15%), and hold at FF 9.9 ps.
* The Liberty views carry no crossing exception, and at 832 ps the core and cfg clock edges
  no longer fall together, so the chip must bound the crossings itself (integration notes).
* The model reads ``scan_out[0]`` up to 29 ps worse than the block at SS, a reconvergence
  credit that the model cannot take.


Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, which adds the GREATER and GEQUAL depth functions that a
reversed depth buffer needs. ``control[1:0]`` selects the depth function (0 LESS, 1 LEQUAL, 2
GREATER, 3 GEQUAL), and the reset value of ``control`` keeps its meaning. Nothing else at the
ports or registers changes (Gironde-SMU interface, "Depth functions").

The change was made as an ECO on release 1.0's final layout. Release 1.0's RTL and scripts are
unchanged, so its layout still rebuilds bit for bit. The RTL, bench, model and case changes
are patches in ``eco/eco1/`` that make applies to a copy of the sources, ``make eco1`` edits
the released database by a local netlist change of 15 cells found by query, and the ECO has
its own sign-off configuration, ``signoff/gironde_smu_eco1.toml``, with the block's limits, a
frozen table and its own goals. The figures here come from run ``release-1.1``, a ``make
signoff`` on a clean checkout of commit 17722c5 that signed off both configurations. Later
commits change only records, documents and the name of the equivalence target.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Content
   * - Patches
     - ``eco/eco1/``: the RTL patch (a new ``control[1]`` register bit, ``leq XOR greater`` as
       the compare select, each lane's pass bit inverted by the new bit), the bench patch (all
       four functions, ties, same-word quads at distances 1 to 4, function changes in flight,
       the widened read-back mask, a core reset under GREATER), and the model and case patches.
   * - ECO layout
     - ``make eco1``: 15 cells for the function and 127 repair buffers added to the released
       layout, no cell removed, resized or moved, 325 nets routed again. Ports, pins, outline,
       placement and the clock tree are release 1.0's.
   * - Views
     - ``make eco1-views`` writes the release's views of the ECO layout into
       ``build/eco1/views/`` under the same names. ``make eco1-readback`` reads them back.
   * - Documents
     - The interface specification marks what release 1.1 adds. The plan, the design review
       (findings E1 to E5), the integration notes and the run records cover the ECO.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Target
     - Measured in ``release-1.1``
     - Specification
   * - Setup at SS, ``func`` and ``shift``
     - +73.0 ps, +540.5 ps
     - met, every mode
   * - Hold at SS and FF, every mode
     - +27.6 ps, +8.4 ps
     - met
   * - Fragments per cycle, lookups per cycle
     - 4.000, 3.000 (LANES = 3)
     - 4, 1 per lane
   * - Worst hit, accepted to result
     - 10 cycles
     - at most 10
   * - SLVT share, flops behind clock gates
     - 0.00%, 95.98%
     - at most 25%, at least 90%
   * - Idle and depth-only power
     - 13.9% and 41.4% of full load (13.52 mW)
     - at most 15% and 50%
   * - Static IR drop (estimate)
     - 2.67% on VDD, 2.43% on VSS
     - at most 3% per rail
   * - Cells
     - 19,599 synthesized, 23,834 placed
     - at most 40,000 synthesized
   * - ECO change
     - 142 added, 0 removed, 0 resized, 0 moved
     - at most 250, none moved
   * - Coverage, mutants (patched RTL)
     - 100% and 100%; 27 of 30 and 19 of 20
     - 90%; 85% and 70%

Every check of the sign-off command passed with the release bars on both configurations, and
so did the project's own checks on both layouts.

Known limits of release 1.1, beyond those of release 1.0 below:

* A tie is invisible at the ports, since a lane that passes on an equal depth writes the
  value that its texel holds. GEQUAL and GREATER give the same tiles and resolve beats, as
  LEQUAL and LESS do. Only the equivalence proofs and the model's unit tests tell them apart.
* The per-lane inversion sits on the late path into the D3 registers. Setup at SS is 2.3 ps
  lower than in release 1.0, and the depth-only power ratio 0.3 points higher.
* The ``id`` register is unchanged, so software finds release 1.1 by writing ``control[1]``
  and reading it back.


Release 1.0
===========
Release 1.0 hands the Gironde-SMU block to chip integration as a routed hard block in ASAP7,
signed off at 1.0 GHz. It is one flat level, ``gironde_smu``, with three sampler lanes
(LANES = 3), eight SRAM macros and an L-shaped outline of 174.096 x 108.810 um with the
texture pipe's notch at the north-east. The GPU places four instances, one per shader cluster.

The figures here come from run ``release-1``, a ``make signoff`` on a clean checkout of commit
0953e9d. The build reads nothing that changed after commit b3be866, so the release commit
builds the same layout.


Delivered
---------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Content
   * - RTL and testbench
     - SystemVerilog, one module per file, frozen since the RTL freeze, with the
       self-checking testbench, its twelve runs and the cases from the reference model.
   * - Constraints
     - SDC by clock and interface for the ``func`` and ``shift`` modes.
   * - Flow
     - Synthesis, scan, floorplan, power grid, placement, clock tree, routing, fill and ECO
       scripts under make. ``make signoff`` rebuilds the block from a clean checkout.
   * - Hand-off views
     - ``make views``: GDS, LEF, Liberty and SPEF at SS, TT and FF, the routed netlist and the
       SDC of each mode. ``make readback`` reads them back through a parent netlist.
   * - Documents
     - The plan, the interface specification, the design review table, the protocol models
       and the integration notes.
   * - Records
     - The table of runs and a record of each run that decided something.


Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Target
     - Measured in ``release-1``
     - Specification
   * - Setup at SS, ``func`` and ``shift``
     - +75.3 ps, +540.5 ps
     - met, every mode
   * - Hold at SS and FF, every mode
     - +25.3 ps, +7.0 ps
     - met
   * - Fragments per cycle
     - 4.000
     - 4
   * - Lookups per cycle
     - 3.000 (LANES = 3)
     - 1 per lane
   * - Worst hit, accepted to result
     - 10 cycles
     - at most 10
   * - SLVT share of cells
     - 0.00%
     - at most 25%
   * - Flops behind clock gates
     - 96.00%
     - at least 90%
   * - Idle standard-cell power
     - 13.9% of full load (1.87 of 13.47 mW)
     - at most 15%
   * - Depth pass, sampler idle
     - 41.1% of full load (5.53 mW)
     - at most 50%
   * - Operand isolation
     - no input toggles without a valid operand
     - none
   * - Static IR drop (estimate)
     - 2.67% on VDD, 2.42% on VSS
     - at most 3% per rail
   * - Clock insertion at SS, TT, FF
     - 207.8, 152.3, 121.3 ps
     -
   * - Clock skew at SS, TT, FF
     - 27.7, 23.6, 23.3 ps
     -
   * - Port registers from the mean
     - 15.0 ps (sign-off 15.2 ps)
     - at most 30 ps
   * - Cells
     - 19,470 synthesized, 23,692 placed
     - at most 40,000 synthesized
   * - Outline
     - 174.096 x 108.810 um box, 18,943 um2
     - at most 18,950 um2
   * - Coverage of lines and branches
     - 100%, 100%
     - 90%
   * - Mutants caught
     - 27 of 30, 19 of 20 in control
     - 85%, 70%

Every check of the sign-off command passed with the release bars, and so did the project's own
checks of gating, threshold flavours, power ratios, operand isolation, scan shift and the
four-state reset.


Known limits
------------

* The SRAMs have typical-only timing views, derated by 10%. Every timing, power and IR
  figure that includes them is an estimate, and so are the SRAM arcs in the Liberty views.
  The IR analysis takes the specification's 3 mW per macro on top of the views' own power.
* The worst hit takes exactly 10 cycles, the specification's limit, with lanes that never
  pair at LANES = 3. No queueing can be added without breaking it.
* The idle power ratio has 1.1 points of margin and hold at FF has 7.0 ps.
* Mutants 3, 14, 29 and 96 survive the testbench. They change when a unit clock runs or a
  bank is read, which no port shows. A long differential simulation found no port difference,
  but no proof was run. The sign-off command sets mutant 29 aside in some runs, which gives 28
  of 30. Later, after release 1.1, runs ``mutant-proofs-1`` and ``eco1-mutant-proofs-1``
  proved each of them equal to the design at its unit's ports, in functional mode
  (runs/mutant-proofs.rst).
* The Liberty views read output paths up to 20 ps worse than the block's own timing and leave
  out the block's crossing exceptions. The chip derates the model's clock-to-output arcs as
  the integration notes say.
* The LEF abstract's size is the bounding box, with the notch left free of obstructions, since
  LEF cannot draw an L. The GDS and the routed DEF hold the true outline.
* The block uses 2.67% on VDD and 2.42% on VSS of the specification's 3% static drop, which leaves the chip's
  grid the rest (see the integration notes, "Power").

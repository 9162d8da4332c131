=============================
Gironde-SMU design review
=============================

The plan was reviewed against the specification before design work, by working concrete cases
through it step by step and recomputing its budgets. Every finding below comes with the case
that fails, and each is fixed in the plan or explained where no fix was needed. The last column
names what shows it handled: a testbench run (``test=NAME``), the Murphi models (``make
model``), the four-state reset simulation, placed timing, or a sign-off check.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Forwarding entries held only the written texel. Quads (0,0), (1,0), (2,0) come back to
       back in a word whose clear flag is already clear. Quad (2,0) reads at the edge where
       (0,0) writes, so the bank returns an undefined word and no entry holds texel 2. A stored
       0.6 read as 0xFFFF lets a later 0.7 pass under LESS.
     - high
     - D2 builds the whole word of each bank (read or clear values, then the D4 entry, then
       the D3 entry, then its own passing texels), writes it whole and keeps it in the entry.
     - ``test=depth_cases`` (same-word quads at distances 1 to 4 in every texel order),
       ``make model`` (pipeline model)
   * - 2
     - Lanes paired on the bank word index alone. Lane 0 at (4.5, 4.5) in block (0, 0) and
       lane 1 at (68.5, 4.5) in block (8, 0) share index 0, so each fill evicts the other
       lane's block and neither lookup ever returns.
     - high
     - Lanes pair only when every bank word they need is the same word of the same block
       (tag, index and row).
     - ``test=sampler_cases`` (two lanes on one index with different tags), ``test=no_pair``
   * - 3
     - A held S2 compared the tag copy taken in S1. After the fill sets the tag, S2 still sees
       the old one and requests the same block again, for ever.
     - high
     - While held, S2 compares against the live tag flops.
     - ``test=sampler_cases`` (a miss in the first cycle after reset, a miss that replaces a
       valid block)
   * - 4
     - Hit latency with lanes that never pair. Round-robin issue behind a two-entry input
       buffer and a per-lane S1 gives 9 to 10 cycles at LANES = 2 and 12 to 13 at LANES = 3,
       against the specification's 10.
     - high
     - Each lane's registered ready limits the lookups it holds, so that the worst hit stays
       within 10 cycles at the chosen LANES. The bound is stated for hits not held behind
       another lookup's miss.
     - ``test=no_pair``, ``test=workload`` (``FIGURE hit_latency_max_cycles`` and its sign-off
       goal)
   * - 5
     - Fill beats owed across a core reset. Request A is accepted, the core is reset, request
       B is accepted, and A's eight beats are written as B's rows with B's tag set valid. The
       link carries no request number.
     - high
     - The fill link's far end is reset with ``core_rst_n`` and owes no beat for a request
       accepted before the reset. A beat with no fill outstanding is dropped and sets
       ``status[4]``.
     - ``test=core_reset`` (reset with a fill outstanding and with a beat in flight, then a
       miss in the first cycle after), ``make model`` (fill link model)
   * - 6
     - A core reset during a register read dropped the acknowledge and repeated the read at
       the edge where the configuration side captured the data, giving a mixed value or one
       that was never held.
     - high
     - The core end of the handshake is not reset by ``core_rst_n``. It performs an access
       only out of reset and drops its acknowledge only once the synchronized request has
       fallen.
     - ``test=core_reset``, ``test=cfg_reset`` (each reset during a read and during a write,
       an access in the first cycle after), ``make model`` (handshake with either reset at
       any step)
   * - 7
     - The south-edge ready inputs were taken into a flop at the pin. With ``rsv_ready``
       1, 0, 1, 1 a beat is lost and another sent twice, and ``fill_req_ready`` held high takes
       one request twice, so sixteen beats come back for one miss.
     - high
     - ``rsv_ready`` and ``fill_req_ready`` drive the load enables of their output registers
       in the same cycle. This is the one exception to registered port paths and leaves about
       390 ps after the 550 ps budget.
     - ``test=resolve`` and ``test=random`` (random fabric backpressure, every beat checked
       exactly once), placed timing of both ready paths
   * - 8
     - Clock gates whose enable ignored the reset. A lane gate whose busy flag is 0 gives no
       edge during reset, so the lane's valid bits keep their power-up values and
       ``tex_rsp_valid`` is unknown after reset.
     - high
     - Every gate enable is forced on while its domain's reset is asserted.
     - four-state reset simulation (no control output unknown after reset), testbench runs on
       the netlists
   * - 9
     - The depth-only power ratio depends on LANES. By cell count the depth side comes to
       about 44% of the block at LANES = 2 and 55% at LANES = 1, and its two full-word
       forwarding entries and four converters toggle more than their share, against the
       specification's 50%.
     - medium
     - LANES is chosen by cell count and then checked against the depth-only ratio and the
       latency bound. A failing ratio is answered by lowering the depth path's power, not by
       raising LANES.
     - power runs on the ``test=depth_only`` and ``test=workload`` activity after the first
       routed layout
   * - 10
     - Outputs with a 550 ps budget counted from an ideal clock, with about 390 ps of insertion
       delay added, showed about -90 ps of slack.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the port registers, so
       insertion delay cancels. The south-edge port registers must still sit within the port
       skew that sign-off allows.
     - sign-off slack and clock checks in ``func``
   * - 11
     - A ``resolve_base`` or ``clear_depth`` write while a tile was open or resolving split the
       tile. Beats after the write went to the new address, and unwritten texels read back
       the new clear value although the tile had started from the old one.
     - high
     - ``clear_depth`` is captured per slot when a tile opens, and ``resolve_base`` when the
       tile's ``rast_last`` beat is taken in, stored in its input buffer entry (ECO 3; releases
       1.0 to 1.6 take it when the beat leaves the buffer). One tile uses one value of each.
     - ``test=resolve`` (writes of both registers while a tile is open and while one is
       being resolved; with ECO 3's bench patch, a write while the ``rast_last`` beat waits for
       a slot and while the share holds it, which fail on releases 1.0 to 1.6,
       ``runs/eco3.rst``)
   * - 12
     - A stale forwarding entry overrode the fast clear when a slot was reused. Tile A's last
       write goes to word W of slot 0, tile B writes nothing, tile C reopens slot 0, and C's
       first quad on W merges A's data instead of the clear value.
     - high
     - The write bits of both forwarding entries are updated in every cycle, so an entry
       whose quad did not write holds no valid word.
     - ``test=depth_cases`` (that sequence of three tiles), ``make model`` (pipeline model)
   * - 13
     - After a core reset the rasterizer and the texture pipe had no rule for their lost
       transfers. A half-sent tile was finished as if it were whole, and result slots reserved
       for dropped lookups were never freed.
     - high
     - The interface states that the rasterizer, the texture pipe and the resolve receiver are
       reset with ``core_rst_n``, drop partial tiles, release their reserved slots and restart
       at a tile's first quad.
     - ``test=core_reset`` (reset mid-tile and with lookups in flight, a quad and a lookup in
       the first cycle after)
   * - 14
     - Lookups accepted after an ``smap_base`` write hit blocks fetched from the old map.
     - high
     - A write of ``smap_base`` performs the invalidate before it is acknowledged.
     - ``test=sampler_cases`` (``smap_base`` write, then lookups on cached blocks)
   * - 15
     - An invalidate that the core performs in the same cycle as a fill's eighth beat. If the
       tag set of that beat wins over the clear, the block from the old base stays valid, and
       a lookup accepted after the acknowledge of an ``smap_base`` write hits old data.
     - medium
     - The invalidate wins. A fill counts as in progress up to and including its eighth beat,
       so that beat leaves the block invalid.
     - ``test=sampler_cases`` (invalidates swept over the beats of a fill), ``test=random``
   * - 16
     - Power-up with a short reset. The core end of the handshake and its synchronizers have
       no reset, so their flops start unknown. With both resets released after one
       ``cfg_clk`` cycle, the core can leave reset while the synchronized request is still
       unknown, perform an unknown access and leave ``reg_ack`` unknown.
     - medium
     - The interface requires both resets asserted together at power-up for at least 8
       ``cfg_clk`` cycles with both clocks running. The falling request level then clears
       the acknowledge level before the core leaves reset.
     - four-state reset simulation, which applies exactly that sequence
   * - 17
     - A change after the plan: the sampler's S2 no longer holds on a miss. Every group leaves
       S2 after one cycle, to S3 on a hit or to a miss register on a miss, so the issue never
       waits on that cycle's tag compare. Worked through for the plan's hazards: lane 0 misses
       in group A and its next lookup hits in group B one cycle later. If B went on to S3, it
       would return before A and break the order within the lane.
     - high
     - While the miss register is full, S2 holds the group behind it, so B waits for A's fill
       and returns after A. The miss register compares against the live tag flops through a
       single compare register, so the held lookup sees the tag that the fill sets (finding
       3 still holds).
     - ``test=sampler_cases`` and ``test=random`` (results checked in order per lane, with
       misses and hits mixed on each lane)
   * - 18
     - The clear flags are read in D1 and cleared when the first write leaves D3, not at the
       end of D2 as the plan had it. Worked through: quads at distances 1 and 2 behind the
       first write of a flagged word still see the flag set and would start from clear
       values.
     - medium
     - Fixed. That first write covers all four banks, and its D3 or D4 entry replaces the whole
       word of every bank for the two quads behind it, so they see the written texels. The
       plan now gives the RTL's flag timing cycle by cycle.
     - ``test=depth_cases`` (same-word quads at distances 1 to 4 in flagged words, and the
       flagged word at distance three in ``depth_traces``), ``make model`` (pipeline model at
       the RTL's flag timing, no error in 3,205,460 states, and variants 6 and 7, which drop
       the flag a cycle late or read it a cycle early, caught)

ECO 1 review
============

The ECO that adds the GREATER and GEQUAL depth functions (release 1.1) was reviewed before its
work began, from the specification, the plan and the released design, looking for failures in
operation, at limits and mode changes, and against the budgets. The ECO's run record
(``runs/eco1.rst``) gives the figures behind the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Copying the changed registers' whole fan-in cones cannot meet the 250-cell goal.
       ``d3_data_q`` holds 256 bits, each with its own driving gate, so a cone swap removes at
       least 256 cells and adds as many again before the compares and selects. Taking the
       routed stage as the start would also count the release's own 637 hold buffers and 48
       resized cells.
     - high
     - A local edit: GREATER is NOT LEQUAL and GEQUAL is NOT LESS, so ``leq XOR greater``
       selects LEQUAL and the greater bit inverts each lane's pass bit. The RTL patch has the
       same form. The ECO starts from the released final database.
     - ``eco1-record-1``: 142 cells added (15 of the edit, 127 repair buffers), none removed,
       resized or moved; the sign-off's ``equiv`` and ``make eco1-equivalence`` prove the ECO
       netlist equal to the patched RTL
   * - E2
     - The clock-gate enables of the D3 register groups lie outside the registers' D-pin
       cones. With ``clear_depth`` 0 and GREATER, a quad at 0.5 (0x8000) passes in a copied
       cone, but the old gate enable still computes LESS, so the D3 data registers never load
       and the tile is written with the previous entry's words.
     - high
     - The pass bit changes at its source. In the synthesized netlist no single net carried
       the selected compare, so the edit first moves every reader of each lane's pass logic
       onto the net that carries ``!pass`` (each move proved locally) and then inverts that
       net, so write bits, merged words and gate enables all follow.
     - ``test=depth_cases`` (all four functions on tiles cleared to 0 and to 65535, each
       opening with 0.5 on every lane) on the RTL and, through the sign-off's ``gatesim``, on
       the synthesized and the ECO netlists; equivalence as for E1
   * - E3
     - The scan check compares chain lengths with the placement log. The chain that takes the
       new flop has one flop more, so the scan check fails on the ECO layout.
     - low
     - The ECO stage logs every chain's length in the placement log's form, and the ECO's
       own checks read that log and the ECO's netlist, DEF and parasitics.
     - ``make eco1-checks``: scan shift through all nine chains of the ECO netlist (chain 1
       holds 627 flops, 5,127 in all)
   * - E4
     - The first release run of the ECO configuration fails its record check, since
       ``runs/signoff.csv`` has no rows of that name and a release run cannot record.
     - low
     - A record run of the ECO configuration is committed before the release run.
     - ``eco1-record-1`` (record rows committed), then the record check of ``release-1.1``
   * - E5
     - The random register test writes ``control`` bit 1, which now reads back, so its
       read-back mask of 0xF71 no longer holds.
     - low
     - The bench patch widens the mask to 0xF73.
     - ``test=registers`` and ``test=random`` on the patched RTL; the release bench on the
       patched RTL fails there as expected (``register 1 back read 00000f73, expected
       00000f71``, in ``eco1-try2``)

Speed grade 1200
================

The speed grade's plan was reviewed once, after release 1.1, against the requirements, the
grade's limits and the released design's figures. The grade's run records
(``runs/g1200-trial.rst``, ``runs/g1200-layout.rst``, ``runs/g1200.rst``) give the figures
behind the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The IR forecast scaled only the cells and the 24 mW of the macros. The SRAM views' own
       clock power grows with the clock too, so the grade draws about 80 mW, where release
       1.1's 2.67% scales to about 3.0%.
     - high
     - The grid is planned for 80.5 mW (16.5 mW of cells, 8 mW on each SRAM) and judged by an
       IR estimate at the floorplan and at placement. M7 straps repeat every 10.8 um instead
       of 21.6 um; the M9 supply pins stay where they are.
     - ``g1200-trial-2``: release 1.1's grid drops 3.26% at the floorplan and 3.27% at
       placement at 80.5 mW. ``make g1200-ir-plan``: the grade's grid 1.74% (VDD) and 1.78%
       (VSS) at both. The sign-off's ``ir`` on the grade: 1.40% and 1.30% at 80.7 mW
   * - G2
     - The port budgets stay in picoseconds, so the port paths lose the whole 168 ps:
       ``rsv_ready`` into the resolve's output enables, ``scan_en`` to the SE pins,
       ``core_rst_n`` into the reset logic and ``rsv_valid`` out. Registering ``rsv_ready``
       or ``core_rst_n`` would change the ports' cycle behaviour.
     - high
     - The resolve's output registers sit in rows at their pins, registers behind
       ``rsv_ready`` that the tree clocks early may get a buffer on their leaf net, and the
       three inputs keep the repair's buffer trees (SLVT only after an LVT pass), checked at
       placement and after the tree. ``rsv_ready`` keeps its same-cycle enable and no reset
       is registered.
     - Trial placement: +44.8, +45.3, +73.5, +112.2 ps. Grade block at SS
       (``g1200-readback-1``): ``rsv_ready`` +43.9, ``scan_en`` +50.8, ``core_rst_n`` +67.7,
       ``rsv_valid`` +89.5 ps. The locked bench's ``resolve``, ``core_reset`` and
       ``cfg_reset`` runs pass at 832 ps
   * - G3
     - At ``+period_ns=0.833`` the bench's 1 ps precision runs the clock at 834 ps, and the
       power windows hold 1,022 cycles where the power check expects 1,024.
     - high
     - The grade's period is 832 ps in the limits, the SDC and every bench run of the
       grade's design description.
     - The sign-off's bench on the grade: power windows 240.448 to 1,092.416 ns and 106.496
       to 958.464 ns, 852 ns each, 1,024 cycles of 832 ps; the own power check's workload,
       depth-only and idle runs on the same windows
   * - G4
     - The plan's stage budget scaled the 1.0 ns overhead with the period; about 250 ps of
       clock-to-output, setup, uncertainty, derates and skew stay fixed, so 832 ps leaves
       about 580 ps of logic.
     - medium
     - The trial ranks every endpoint with less than 168 ps of slack in release 1.1 before
       any change is decided.
     - ``runs/g1200-trial.rst``: 624 endpoints in 44 groups, none failing at placement; the
       least slack in the tap weights (+29.3 ps); no RTL change
   * - G5
     - A new clock tree moves the insertion delay that the chip balances to (207, 152 and
       121 ps at SS, TT and FF), and every port's slack in the chip with it.
     - medium
     - The grade's clock report fails when its mean ``core_clk`` insertion lies more than
       10 ps from release 1.1's at any corner. A BUFx12f at the root makes up what the tree
       lacks at SS.
     - ``make g1200-clock-report``: 213.2, 156.5 and 124.7 ps against 208.0, 152.5 and
       121.4 ps (+5.2, +4.0, +3.3). It failed on ``g1200-layout-3`` (-11.9 ps at SS) and on
       a reference shifted by 12 ps

Compact outline
===============

The compact outline's plan was reviewed once, after release 1.2, against the requirements,
the plan and the released design's scripts and figures. The run records
(``runs/compact-trial.rst``, ``runs/compact.rst``) give the figures behind the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The density figure left out the macro halos. With 2 um halos the macros take 5,671 um2
       of the 11,531 um2 core, cells and taps fill 61% of the remaining rows at the floorplan
       and about 70% at the end, and the release's macro script leaves the resolve band and
       the corner far fewer rows than release 1.1 has.
     - high
     - Densities are taken over the rows outside the halos. Halos are 2 um on the pin side and
       1 um on the other three, with rows cut at 1 um and a placement blockage over the rest
       of each pin-side halo. Macro places, tile-bank rows and the density setting are planned
       region by region. The plan's limits (70%, 60% in the resolve band and the corner) cannot
       all hold in this outline, so the places give those two regions the most rows the
       outline allows.
     - Region table at the floorplan and at placement (``make compact-regions``, trial
       ``compact-trial-3``): 59.6% in the resolve band, 61.7% in the corner, no region above
       62% at placement, 72.7% the most planned. ``make compact-check-floorplan``: halos per
       side and no cell in a halo. Global route without overflow, detailed route clean but
       for the notch's 648 router-only markers
   * - C2
     - The release's pin script splits the resolve pins around the clock window in proportion
       to the stretches and moves ``rsv_data[121]`` across the scan pins, so the frozen pin
       order fails at place 153 of the south edge.
     - medium
     - Each edge's order is read from release 1.1's final DEF and only the positions are
       scaled (``compact/flow/pins.tcl``).
     - The sign-off's ``frozen`` ``pin_order`` item against release 1.1's final DEF; the
       floorplan check's order comparison (``--order-reference``, 903 pins on 4 edges), which
       fails on a swapped pair in its own cases (``make check-floorplan-test``)
   * - C3
     - The notch's west-facing edge holds 246 pins on about 40 um, one every 0.163 um.
     - low
     - All on M4, as in release 1.1, at 3.4 tracks a pin.
     - The floorplan check's pin table: 0.164 um mean pitch, closest pair 2 tracks, every pin
       on its track. The layout's detailed route leaves no marker there but the router's own
       view of the notch
   * - C4
     - An idle ratio measured on a placed netlist says little, since the port, hold and
       clock-tree buffers are not in yet.
     - medium
     - The idle ratio is judged on the routed layout with parasitics.
     - The first routed layout read 15.1%, over the limit. The root tree's leaves go back to
       BUFx6f after the tree, and the signed-off layout reads 14.7% (``make compact-checks``)
   * - C5
     - Global route alone would have passed release 1.0's first layout, which stalled at 675
       detailed-route violations at the tile banks' pins.
     - medium
     - The trial runs three iterations of detailed routing and counts the violations in the
       pin channels, at the notch and in the corner.
     - ``compact-trial-3``: 114 in the pin channels and 122 in the corner after the first
       iteration, 6 and 13 after the third, none at the end

Spare-cell base and ECO 2
=========================

The plan's section on the spare-cell base and the metal-only ECO 2 was reviewed once, after
release 1.3, against the requirements, the plan and the released design's scripts, records and
Liberty figures. The run records (``runs/spares.rst``, ``runs/eco2-trial.rst``,
``runs/eco2.rst``) give the figures behind the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A fixed-size spare on the pass bit cannot hold setup, and a metal-only change cannot
       repair it. ECO 1's XOR2x2 per lane took setup at SS from +70.1 to +19.8 ps and needed
       127 buffers.
     - high
     - The base keeps each lane's pass bit as one net (a synthesis setting) and puts an AO21x2
       hook on it, paid for and repaired in the base. ECO 2's edit was tried on the base with
       the sign-off's parasitics before the base was taken.
     - ``spares-record-1`` with ``make spares-paths``: +66.2 to +90.9 ps through the hooks at
       SS. ``eco2-trial-2``: +58.4 ps through the hooks after the edit, no hold buffer; +59.7 ps on
       the corrected edit's sign-off parasitics (``eco2-record-2``), whose slack check passes
   * - S2
     - ORing the new bit into the kept pass net writes uncovered lanes and writes in idle
       cycles, and keeps the depth unit's clock gate open.
     - medium
     - The edit makes ``t = always & d2_valid_q`` once per tile pair, and each hook's A inputs
       take ``t`` and the lane's mask bit.
     - ECO 2's bench (``registers``, ``depth_cases``, ``core_reset``, ``cfg_reset``,
       ``random``): the wrong edit, and the edit without the mask or without the valid term,
       each fail ``depth_cases`` and four other runs on scratch RTL. The bench on the ECO
       netlist, which failed six runs on the first layout (``eco2-record-1``) and passes on the
       corrected one (``eco2-record-2``), the idle ratio on the ECO layout and the sign-off's
       equivalence check
   * - S3
     - A 15 um grid leaves tile pair 2's channel, the channel below the notch and the strip
       above it without a cluster, with cells 20 to 56 um from one.
     - medium
     - Clusters are placed by coverage of the rows outside the halos, within 10 um, and within
       7.5 um in channels and strips under 12 um wide. The floorplan check fails on any logic
       cell more than 11 um from a cluster.
     - ``make spares-check-floorplan``: 99 clusters, worst cell 9.4 um from a cluster. The
       pool cases of ``make check-pool-test``: a cell 22.8 um from every cluster and a cluster
       with the wrong mix both fail
   * - S4
     - The clock report fails on a tied-off spare flop, and the scan stitch stops on a scan
       flop whose clock reaches no port.
     - medium
     - Spares go in after the stitch. The clock report, the scan trace, the gating share and
       the cell counts read the pool's list and count spares apart.
     - ``make spares-clock-report`` and ``make spares-checks`` (176 spare flops left out of
       each figure, with the reason); the ECO layout's checks with its 175 unused spare flops
   * - S5
     - A register bit's edit needs 15 to 20 cells of types a plain cluster lacks.
     - low
     - The two register clusters carry AO32, OA211, AND2, OR2 and extra NOR2 and inverters.
     - ``eco2-trial-2`` and ``runs/eco2.rst``: cluster c75 gave 11 spares (the flop, its next
       state, the address decode and the read-back) and c79 two AND2

Power recovery on the compact outline
=====================================

The plan's section on the power recovery was reviewed once, after release 1.4, against the
requirements, the plan, the locked limits and the released design's records. The run records
(``runs/power-split.rst``, ``runs/lp.rst``) give the figures behind the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - Moving the unit gates up the tree saves nothing in idle, since the root tree's leaf
       clusters serve ungated flops, input gates and SRAM taps in every region, and each level
       up costs the lane gates' enables 25 to 35 ps.
     - high
     - The unit gates stay where release 1.3 has them; the root tree shrinks only through
       fewer ungated sinks and the tree's clusters.
     - ``runs/lp.rst``: the tree above the gates 0.526 to 0.427 mW (59 to 43 cells), the same in
       every run; ``make lp-port-paths``: every valid and data input keeps at least 124 ps at
       SS
   * - P2
     - The first levers lower full load only and would raise the idle ratio to about 14%.
     - high
     - Input isolation and the write and read strobe gates, sized from the split.
     - ``runs/lp.rst``: idle 2.038 to 0.954 mW (isolation 0.822, strobe gates 0.164); own
       power check 7.2% idle and 35.6% depth-only; the isolation check (562 bits) and the
       gating check (97 and 32 flops behind the strobe gates), each failing on release 1.3 and
       on ``make isolation-check-test``. The full-load target is not met (13.33 mW against
       12.72) and stands in ``signoff/pending``
   * - P3
     - An AND on the scan inputs saves little and breaks the chain walks, which follow only
       buffers, inverters and hold cells.
     - medium
     - No AND on scan inputs; hold cells on scan paths are left to the repair.
     - The split's hold rows in ``runs/lp.rst`` (1,587 buffers into scan-in pins, 0.206 mW);
       the scan check through all nine chains (5,127 flops); the floorplan check's walks, now
       failing on an AND on ``scan_en`` or a clock (``make isolation-check-test``)
   * - P4
     - Merged register-group gates see their clock 25 to 35 ps earlier, against 64 to 66 ps of
       slack on the D2 compare's enables.
     - high
     - Gates enabled from the coverage mask or the pass bits are never merged (124 kept); the
       merge was then dropped because the tree answered every merge with a later or wider tree.
     - ``build/lp/place/kept_gates.txt`` and the merge trials in ``runs/lp.rst`` (no gate merged
       in the signed-off layout); the sign-off's slack check, which passes in ``lp-record-2``
   * - P5
     - Placement seeds move the tree by about 1.4 mW, more than the job's saving.
     - high
     - Floorplan and seed fixed, the tree's clusters set to bring the insertion back to
       release 1.3's, and each lever credited from the cells it touches.
     - The lever table and the cluster trials in ``runs/lp.rst``; the clock report against
       release 1.3 (-1.7, -2.1 and -2.2 ps at SS, TT and FF)

Large-cache derivative
======================

The plan's section on the large-cache derivative was reviewed once, after release 1.5, against
the requirements, the plan, the locked limits, the released design's documents, RTL, bench and
records, and the kit's macro abstracts. Its figures were arithmetic on those sources. The plan
carries the fixes. The run records (``runs/cache128-trial.rst``, ``runs/cache128.rst``) give the
figures behind the last column.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 28 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Four 256x128 banks fit only across the L's waist, leave the tile pairs one column at
       about 70% and 3.8 um for a resolve band of about 11 um, and have no write mask.
     - high
     - Each parity bank is two 256x64 macros, bit bx[3] choosing the half: twelve macros, the
       release's word and fill, and each cache pair's place set by the region table before the
       outline froze.
     - The region table in the plan (resolve band 69.2% planned); the trial at placement and
       global route (``runs/cache128-trial.rst``: no overflowing track in trial a, macro read
       data +377.1 ps at global route, congestion map and picture); ``make
       cache128-check-floorplan`` (twelve macros at the planned pairs) on the signed-off layout
   * - L2
     - Dropping a fill on an invalidate withdraws an offered request or asks again while beats
       are owed, both against the fill link's rules.
     - high
     - An invalidate marks the fill stale as in the release: the request is sent, every beat is
       taken and the block stays invalid. Only a core reset drops a fill.
     - The locked bench's invalidate cases; the derivative's four invalidate and map-base
       cases in mid-fill, its core reset in mid-fill and its core reset with blocks of both
       halves valid, each with a lookup in the first cycle after (``cache128-function-2``:
       bench 16 of 16). The invalidate cases fail on a design that lets a stale fill turn
       valid, the last case on valid bits that survive a core reset; the core reset case in
       mid-fill was seen failing only on a bad expectation (``runs/cache128.rst``)
   * - L3
     - A tag copy read before S2 goes stale when another lane's miss refills the index, and a
       stage of its own would make the worst hit 11 cycles.
     - medium
     - The tags are read and compared in S2 from the compare register against the live flops,
       as released, with no stage added.
     - The derivative's case of three blocks on one index, 16 apart in x or 8 in y (fails on a
       tag without bx[4]); the trial's path report for the S2 tag path (+106.0 ps at
       placement, +57.0 ps at global route); the hit-latency goal (10 cycles in
       ``cache128-function-2``)
   * - L4
     - A sweep run of its own would make thirteen bench runs, over the twelve the sign-off
       allows.
     - low
     - The new cases go into the sampler cases and core reset runs, and the sweep prints
       ``sweep_refills`` in the sampler cases run.
     - The sign-off's bench check (12 runs) and its goal ``bench_sweep_refills`` (0 in
       ``cache128-function-2``; 128 on release 1.5's sources in ``cache128-bench-release15-2``)

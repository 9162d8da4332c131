Compact outline: layout and sign-off
====================================

``make compact`` builds release 1.1's sources (release 1.0's RTL with ECO 1's patch) from
synthesis to GDS in ``build/compact``, with the release's stages, constraints and synthesis,
and with the outline's own scripts (``compact/flow``: settings, macros, pins, power grid, and
a clock tree stage that runs the release's) laid over a copy of the release's. The release's
files are only read. The layout runs on eight threads, pinned in ``mk/compact.mk``. The trial that decided the outline is in
``runs/compact-trial.rst`` and the outline's derivation in ``doc/plan.rst``.

The signed-off layout has final DEF sha256 ``75510a987a4d...``. The first builds went to GDS
with the trials' settings, and two changes came from reading their results.

The rows between 1 and 2 um from each macro's pins held 1,326 cells, flops, tie cells and
buffers among them, since the rows are cut at 1 um and the placer respects rows, not halos.
A placement blockage over the outer half of each pin-side halo keeps them out, and the
floorplan check, which now judges each side's halo, passes (fill cells there are counted
apart: they only carry the rails).

The first routed layout with parasitics read an idle ratio of **15.1%**, over the
specification's 15% (finding C4), against release 1.1's 13.9%. In the idle run the clock
tree up to the gates and the hold buffers behind the toggling data inputs are what draw
power. Per instance, from the idle run's activity at TT:

==============================================  ==============  ==============
Idle power (mW)                                 Release 1.1     First layout
==============================================  ==============  ==============
Clock tree buffers that toggle                  0.526 (60)      0.631 (59)
of them BUFx12f                                 0.145 (9)       0.491 (35)
Hold buffers behind data inputs that toggle     0.155 (364)     0.248 (578)
Flops, clock gates, port buffers                0.868           0.878
==============================================  ==============  ==============

The tree builder had driven 31 of the root tree's 45 leaf clusters with BUFx12f, where
release 1.1's tree drives clusters of the same size and span (7 to 9 sinks, 14 to 18 um)
with BUFx6f. Those leaves toggle in every cycle. Three other ways were tried on scratch
copies and dropped: a tree without BUFx12f in its list (338 buffers, idle 15.9%), the kit's
delay cells freed for hold repair (it chose HB1xp67 for 2,549 buffers, idle 15.1%) and both
(15.4%). Setting the root tree's BUFx12f leaves back to BUFx6f right after the tree, before
the release's stage hangs the macros on it and repairs (``compact/flow/cts.tcl``), gives
14.7% and leaves every other figure within a few picoseconds. The hold buffers behind the
inputs stay: shorter wires from the pins need more of them, and the hold margin is release
1.1's.

The tree also moved with the placement seed. Seeds 1 to 4 on the trial's floorplan gave 278,
200, 305 and 176 clock buffers and 206 to 238 ps of mean latency at SS, and the seed with the
smallest tree (4) is used. The clock root stays the release's BUFx12f under the new
centroid.

Sign-off
--------

``compact-record-1`` (``make compact-record``) is the outline's first full sign-off run, with
its figures written into ``runs/signoff.csv`` as the configuration's record:

::

   SIGNOFF PASS gironde_smu_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its excerpt is in ``runs/compact-record-1.txt``. The configuration
(``signoff/gironde_smu_compact.toml``) includes the locked limits, reads release 1.1's
sources in ``build/compact/src`` and keeps ports and pin order from release 1.1's final DEF
(``[frozen]``, both items with 0 changes). The own checks ran on the same layout
(``make compact-checks compact-clock-report compact-check-floorplan compact-readback``), and
``make compact-equivalence`` found the final netlist EQUIVALENT to the sources with
``scan_en`` held at 0.

===============================================  ===================  =====================
Figure                                           Release 1.1          Compact outline
===============================================  ===================  =====================
Die (box)                                        174.096 x 108.810    156.816 x 98.010 um
Die area (limit 15,400 um2)                      18,943 um2           15,370 um2
Utilization of the L at the floorplan            52.13%               64.85% (band 63 to 67)
Rows outside the halos                           8,624 um2            6,120 um2
Cells and taps over those rows, placed / final   42.1% / 45.9%        59.3% / 65.0%
Tile banks and depth test, placed / final        52.8% / 58.5%        61.2% / 71.2%
Resolve band, placed / final                     40.7% / 44.8%        59.6% / 65.2%
Corner between the cache pairs, placed / final   48.5% / 51.7%        61.7% / 66.2%
Fill band, placed / final                        11.4% / 17.9%        43.7% / 57.3%
North-west, placed / final                       38.5% / 41.5%        57.7% / 61.6%
Setup at SS, ``func`` and ``shift``              +73.0, +540.5 ps     +79.0, +499.4 ps
Hold at SS and FF                                +27.6, +8.4 ps       +25.8, +7.7 ps
``rsv_ready`` into its registers                 +111.7 ps            +96.8 ps
``fill_req_ready``                               +219.5 ps            +209.9 ps
``scan_en`` (``core_clk`` paths)                 +136.5 ps            +125.0 ps
``core_rst_n``                                   +142.4 ps            +150.4 ps
Global route overflow, usage                     3 gcell edges, 18%   none, 23.5%
Detailed route, markers at the end               648 at the notch     648 at the notch
Static IR drop, VDD and VSS                      2.67%, 2.43%         1.13%, 0.98%
Power in the workload (TT, macros included)      70.9 mW              71.2 mW
Idle and depth-only ratios                       13.9%, 41.4%         14.7%, 41.2%
Flops behind clock gates, SLVT share             95.98%, 0.00%        95.98%, 0.00%
Mean ``core_clk`` insertion at SS, TT, FF        208.0, 152.5, 121.4  203.5, 148.5, 117.6 ps
Furthest port register from the mean at SS       15.1 ps              28.1 ps (limit 50)
Cells synthesized, placed                        19,599, 23,834       19,599, 24,204
Hold buffers, clock tree buffers                 1,944, 185           2,440, 187
Wire length                                      201,127 um           198,690 um
===============================================  ===================  =====================

Release 1.1's figures are from ``release-1.1`` and ``eco1-record-1`` (timing, IR, power
ratios), the trial's analysis of its final layout (port paths) and its placement and final
DEF read with the outline's region table (densities over release 1.1's own regions in
``compact/regions.json``). The compact figures are from ``compact-record-1``, the own checks
on the same layout and ``make compact-port-paths`` (port paths extracted at SS, both layouts
in one script).

Pins, clock and the views
-------------------------

The floorplan check holds the 903 signal pins to release 1.1's edges, order, layers and shape
sizes, and prints them by edge: 232 on the west edge, 246 on the notch's west-facing edge at
0.164 um (2 tracks between the closest pair), 78 on its south-facing edge and 347 on the south
edge, each on its track. ``core_clk`` enters at x = 67.404 um. The supply pins are 14 M9 straps
for each rail at 10.8 um.

The clock report holds the mean ``core_clk`` insertion within 10 ps of release 1.1's, which the
chip balances to: 203.5, 148.5 and 117.6 ps at SS, TT and FF (-4.5, -4.0, -3.8 ps). Skew over
all flops is 43.6 ps at SS, and the furthest register from the mean lies 28.6 ps away by the
project's report (28.1 ps by the sign-off, against its 50 ps window).

``make compact-views`` writes the GDS, the LEF (156.816 by 98.01 um, 905 pins), Liberty and SPEF
at SS, TT and FF, one session a corner, the netlist and an SDC per mode into
``build/compact/views``. The read-back through the parent netlist passed: inputs agree with the
block, and outputs read up to 9.8 ps worse at SS and 10.3 ps at FF.

Own checks on the layout:

* SLVT share 0.00%, 95.98% of flops behind clock gates;
* idle 14.7% (2.038 of 13.829 mW) and depth-only 41.2% (5.697 mW) of full load, and no
  converter or multiplier input toggles without a valid operand;
* scan: nine chains shift in order, 5,127 flops;
* reset: no X on any register or output after reset, RTL and netlist;
* floorplan: outline, 64.85% in its band, halos per side, pins as above.

What was not run, and what is weak
----------------------------------

* The idle ratio has 0.3 points of margin (14.7%), and it rests on a resize of the root
  tree's leaves that the tree builder did not choose. Hold at FF is 7.7 ps, on a scan path
  into an SI pin; flat timing at the parent may take 4 to 6 ps of that.
* The plan's region limits are not all met: planned loads of 70% to 73% in three regions, and
  final densities of 65% to 71%, where the plan hoped for about 64% everywhere.
* The tree moved from 176 to 305 buffers over the four placement seeds tried, by up to about
  130, so a small change of the floorplan can move the idle ratio; the seed was chosen by the
  size of the tree.
* The compact layout's scripts repeat parts of the release's (the macro procedure, the grid),
  since the release's scripts stay as released; ``duplicates`` lists them.
* Flat timing of the outline inside a parent was not run, and the SRAM figures rest on
  typical-only views.

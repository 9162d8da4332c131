ECO round timed with its extraction read back
=============================================

The clock report's wire-less arrivals (run record "Clock report against the sign-off clocks
check") led us to the same fault in two flow stages. The routed stage and the ECO round each
ran the extraction and then timed the block, but the layout tool gives an extraction to the
timer only through a SPEF that is written and read back. Its log says so right after each
extraction, and the tool layer keeps those lines with its other log excerpts.

On a clean build the ECO round starts from the routed database with its own extraction, so
it repaired a block that it saw without wires. In the rebuild after the outline was fixed
(folder ``build/lead-flow``, the same layout as ``signoff-whole-3`` up to the routed database)
it read::

   eco start: setup ss 83.11 hold ss -12.42 setup ff 276.06 hold ff -9.34
   eco: 2 failing path groups and limits
   eco: 593 cells resized

The hold misses were not there. The layout still signed off, because the sign-off extracts
afresh, but its last 593 changes were made on the wrong timing, and the stage's closing
figures were wrong too.

Fix
---

Both stages now write the extraction as a SPEF and read it back at both corners. With wires,
the routed block meets every limit, and the round found nothing to repair::

   routed: setup ss 53.69 hold ss 22.35 setup ff 242.14 hold ff 6.99

That layout (run ``eco-wires``) lost 4.5 ps of setup at SS and 0.5 ps of hold at FF against
``signoff-whole-3``, whose accidental repairs had helped both. The round now counts a path
group as failing when it is under the margin the round repairs to, and the margins were set
from what the block has to keep. Setup is repaired to 65 ps at SS, the margin of the first
signed-off layout. Hold is repaired to 8 ps, because flat timing at a parent reads hold inside
an ASAP7 block 4 to 6 ps worse than the block alone. The round inserted 637 hold buffers and then read::

   eco: 2 path groups and limits failing or under the margins
   eco: 48 cells resized
   eco end: setup ss 70.10 hold ss 30.74 setup ff 242.13 hold ff 11.17

The sign-off's extraction reads about 8% less wire capacitance than the layout tool's, so its
hold at FF came out at 7.0 ps rather than 11. The worst hold paths are the rasterizer's data
inputs into the input buffer, which the chip times through the Liberty view.

Figures
-------

Slack is the sign-off's, from ``signoff run --only slack,clocks,electrical,routing`` on each
layout. Power is ``make check-power`` at TT.

========================  ==============  ==========  ==========  ===============
Figure                    signoff-whole-3 eco-wires   eco-hold-8  eco-setup-65
========================  ==============  ==========  ==========  ===============
ECO margins, setup/hold   5 / 5 ps        5 / 5 ps    5 / 8 ps    65 / 8 ps
cells changed by the ECO  593 (no wires)  none        46 + 637    48 + 637
setup, func SS            +64.1 ps        +59.6 ps    +59.6 ps    +75.3 ps
hold, func SS             +15.7 ps        +17.8 ps    +25.3 ps    +25.3 ps
hold, func FF             +6.0 ps         +5.5 ps     +7.0 ps     +7.0 ps
port skew                 15.2 ps                                 15.2 ps
placed cells              22,887          23,055      23,691      23,692
idle / depth-only power   13.9% / 41.1%                           13.9% / 41.1%
========================  ==============  ==========  ==========  ===============

Every layout routed with no router marker beyond the 648 at the notch's port shapes, which the
sign-off's routing check does not count, as before. ``eco-setup-65`` is the layout that the
flow now builds.

Not checked here: the whole sign-off, which the release run makes on this layout.

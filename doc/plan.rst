=================
Gironde-SMU plan
=================

Gironde-SMU is the shadow-map depth backend and percentage-closer compare sampler of one shader
cluster of an automotive display GPU. The GPU carries four instances, and this plan covers one.
It is closed in ASAP7 at 1.0 GHz as one flat block (``gironde_smu``) of about 23,000 placed
cells and eight SRAM macros. The specification's first estimate was 50,000 placed cells, and the
trial synthesis corrected it (see "Cells and LANES" below).

The block has two datapaths that share only the registers, the core clock and the core reset.
The depth backend takes 2x2 quads from the rasterizer, tests them against a double-buffered
32x32 tile of D16 depths and streams each finished tile to the memory fabric. The compare
sampler takes shadow lookups from the texture pipe, reads four texels from a small cache of the
shadow map, compares them against the reference and returns the bilinear visibility. What is
seen at the ports and registers is specified in the interface document (Gironde-SMU interface),
and this plan does not repeat it.


Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Limit
   * - Throughput with no bank conflict, miss or resolve collision
     - 4 fragments and LANES lookups per cycle
   * - Setup
     - met at SS (0.63 V, 100 C), every mode
   * - Hold
     - met at SS and FF, every mode
   * - SLVT cells
     - at most 25%
   * - Static IR drop
     - at most 3% per rail
   * - Flops behind clock gates
     - at least 90%
   * - Standard-cell power, clocks running, no valid input
     - at most 15% of full load
   * - Depth pass at full rate, sampler idle
     - at most 50% of full load
   * - Lookup accepted to result, on a hit
     - at most 10 cycles

Converter and filter multiplier inputs must not toggle on cycles without a valid operand. Power
is measured with the activity of the testbench's sustained workload, and of its idle and
depth-only runs.


Depth backend
=============

A quad is aligned, with texels ``(2qx + i, 2qy + j)``, so lane ``i + 2j`` always falls in bank
``{j, i}`` and all four lanes use the same word index. The tile store is four 1R1W
``fakeregfile_128x64`` banks behind ``smu_tile_ram``, one per texel x/y parity, so any 2x2
footprint touches each bank exactly once. Bank word ``{slot, qy[3:0], qx[3:2]}`` holds four
same-parity texels of a row, selected by ``qx[1:0]``. Only banks of covered lanes are read. The
split into parity banks, with only the addressed banks active, follows the odd and even depth
buffers of "A 1.2Mpixels/s/mW 3-D Rendering Processor for Portable Multimedia Application",
Section III.A.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - D0
     - Two-entry input buffer, tile sequencing and slot choice, the resolve's share of cycles,
       accept.
   * - D1
     - Bank read issue for covered lanes, clear flag read, first half of the FP32 to D16
       conversion, resolve arbitration.
   * - D2
     - Read data, second half of the conversion, forwarding select, clear substitution,
       compare, pass mask.
   * - D3
     - Write ports driven (the word is written and its clear flag dropped at the end of D3),
       D3 forwarding entry.
   * - D4
     - D4 forwarding entry for the word written at the last edge.

The pipeline never stalls after D0. Every quad is a read-modify-write of one word per bank, and
a read latched at the same edge as a write to that word returns an undefined word. D2 therefore
builds the whole 64-bit word of each bank: the bank's read word (or clear values if the word's
flag was set in D1), replaced by the D4 entry's word if that entry wrote the same slot and word,
then by the D3 entry's, and finally the quad's own passing texels. The merged word is written whole
and becomes the D3 entry, which moves to D4 a cycle later. Each entry keeps the slot, the word
index, a write bit per bank and the four 64-bit words, and its write bits are updated in every
cycle, so an entry whose quad wrote nothing never matches. This is the forward buffer of a
non-atomic read-modify-write ("A 1.2Mpixels/s/mW 3-D Rendering Processor for Portable
Multimedia Application", Section III.B), widened to the whole word because neighbouring texels
of one word are written by different quads.

The compare runs against every candidate source in parallel and the pass bit is selected
afterwards. The pass bit is the late enable of the write data registers, and this keeps it one
mux away from them.

A tile starts at the clear depth by a fast clear. Each slot has 64 flags, one per word index,
and opening a slot sets all of them and captures ``clear_depth`` for that slot. A quad reads
its word's flag in D1, and D2 starts from clear values in every bank if the flag was set. A quad
that passes with the flag set writes the word in all four banks (its own texels, clear values
elsewhere). The flag is dropped when that write leaves D3, at the edge where the banks are
written, which keeps the flag off the compare path. Flags are set only when a slot opens, which
is never while one of its quads is in flight.

The two quads behind the first write of a word therefore still read its flag as set. Say the
first write passes in D2 in cycle n. Its word is written and its flag dropped at the end of
cycle n + 1, and the quads behind it on the same word see the following:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Quad
     - Flag read in D1
     - Word used in D2
   * - First write
     - cycle n - 1, set
     - clear values in all four banks
   * - One behind
     - cycle n, set
     - the D3 entry, the first write
   * - Two behind
     - cycle n + 1, set
     - the D3 entry if the quad one behind wrote this word, otherwise the D4 entry
   * - Three behind
     - cycle n + 2, clear
     - the bank's read word, with the entries on top as usual

Because the first write covers all four banks, its entry replaces the clear values of every bank
for the two quads behind it. If one of them passes it writes all four banks again, from the
merged word, which is harmless.

``rast_last`` closes a tile, and ``rast_tile`` and ``resolve_base`` are captured with it into
its input buffer entry when the beat is accepted (ECO 3; releases 1.0 to 1.6 take
``resolve_base`` when the beat leaves the buffer). Once
the tile's last quad has left D4, its resolve reads one 128-bit beat per cycle from banks
``{r[0], 0}`` and ``{r[0], 1}`` at the same word index and sends it through a four-entry
buffer. The depth test has priority on the read ports. The resolve takes a cycle whenever its
two banks are free, and once the resolve has started it also wins one cycle in every
``resolve_share`` by holding the next quad in D0, as long as its buffer has room. The count
keeps its value from one tile to the next. A slot is free for a new tile once
the resolve has read its last word.


Compare sampler
===============

The cache is four single-port ``fakeram_256x64`` banks behind ``smu_cache_ram``, one per texel
parity, holding 64 direct-mapped blocks of 8x8 texels with tags and valid bits in flops. The
footprint origin wraps modulo 4096, so the four taps always have four different parities and
touch each bank once, as the eight volume memory banks feed the interpolation in "Volume
Rendering on the ATLANTIS FPGA Board", Section V. The index takes the low bits of both block
coordinates, so the up to four blocks of one footprint never share an index.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S0
     - Per-lane two-entry input buffer, accept.
   * - S1
     - Footprint, tap blocks and bank words, pairing, tag read, first half of the reference
       conversion, weights.
   * - S2
     - Tag compare. All hit: bank reads. Any miss: hold S0 to S2 and fill. Second half of the
       conversion, bias.
   * - S3
     - Bank data, bank-to-tap crossbar and texel select into the tap registers.
   * - S4
     - Compare function per tap.
   * - S5
     - Weighted sum into the result registers.

The lane whose turn it is (round robin) issues, together with every other lane whose four taps
lie in the same blocks (tag and index) and the same rows, so that every bank word they need is
the same word of the same block. Pairing on the word index alone would let two lanes with
different tags evict each other for ever. On a miss S2 requests the first missing block, one
request at a time. While S2 is held it compares against the live tag flops, not the copy read in
S1, or it would miss for ever. The fill writes beat ``r`` to banks ``{r[0], 0}`` and
``{r[0], 1}`` as it arrives and sets the tag valid after the eighth beat. An invalidate clears
every valid bit and marks a fill in progress, up to and including its eighth beat, as stale.


Registers and the crossing
==========================

The register file sits in the core domain, so every configuration value reaches the datapaths
without a crossing. The only crossing is the register handshake. The cfg end raises a request
level, a two-flop ``smu_sync`` carries it to the core, the core performs the access and raises
an acknowledge level, and that level returns the same way and is shown as a one-cycle
``reg_ack``. Address, write flag, write data and read data are held stable while the level that
qualifies them is high, so they cross as qualified data without synchronizers.

The core end of the handshake (request synchronizer, acknowledge level, read data hold) is not
reset by ``core_rst_n``. It performs an access only while the core is out of reset and drops
the acknowledge only when the synchronized request has fallen, so a core reset neither
withdraws nor repeats an access. A cfg reset touches only the cfg end, which then waits for the
acknowledge level to fall before it takes a new request.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - ``func``
     - ``shift``
     - Logic
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - both datapaths, the registers, the core end of the handshake, all eight macros (both
       ports of the tile banks)
   * - ``cfg_clk``
     - 4.0 ns, asynchronous
     - 10 ns
     - the cfg end of the handshake

Uncertainty is 30 ps for setup and 8 ps for hold in every mode. ``core_rst_n`` and ``cfg_rst_n``
are active low and synchronous to their own clocks, and there is no asynchronous reset. The
crossing paths are bounded by ``set_max_delay`` of 1.0 ns (one core period, so the synchronized
level and its qualified data arrive together) with ``set_false_path -hold``. No other path
between the clocks exists.

The core clock enters on the south edge at 0.43 W, straight below the L's centroid, so that the
tree is balanced over the L rather than over the box.


Clock gating and isolation
==========================

Gating has two levels. A unit gate per datapath and per sampler lane (``smu_clock_gate``, five
at LANES = 3) is enabled from a registered busy flag near its branch of the tree. A
register-group gate beside its flops is enabled by valid, coverage or the depth result, and
synthesis infers these from the load enables. Gating keyed off the depth comparison follows the
pixel-level clock gating of "A 1.2Mpixels/s/mW 3-D Rendering Processor for Portable Multimedia
Application", Section II.A. Every enable is forced on while its domain's reset is asserted,
because a gated flop would otherwise never see the synchronous reset. Every gate has its SE pin
on ``scan_en``. At least 90% of flops are gated, so of about 5,000 flops no more than 500 may
run free.

The converters and filter multipliers are fed only from registers that load with a valid
operand, so their inputs hold still on idle cycles. In ``shift`` the macro enables are held off
by ``scan_en``.


Scan
====

Full scan uses nine chains, each on one clock, so no chain needs a lockup latch. Chains 0 to 7
are on ``core_clk`` at about 625 flops each (5,000 / 8), and chain 8 carries the cfg end of the
handshake on ``cfg_clk``. A load takes about 625 shift cycles, 6.3 us at 100 MHz. ``scan_en``
gets its own buffer tree, and its 4 ns budget in ``shift`` leaves that tree ample time. The
chains are stitched in the layout, in placement order.


Floorplan
=========

The outline is an L, drawn as a polygon. Its bounding box is 1.6:1, and the texture pipe's notch
takes the north-east 40% of the width and 45% of the height. If the tools cannot take the
polygon, the box is used with placement and routing blockages over the notch, and the
floorplan script says so.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Region
     - Contents
   * - South-west (below the notch, west of its line)
     - Rasterizer input and converters near the west edge, the tile banks in two facing pairs
       with the depth test between them, the resolve and its buffer against the west half of
       the south edge.
   * - North-west
     - Register file at the west end, lookup input stage and reference converters against the
       notch's west-facing edge.
   * - Around the inner corner
     - Cache banks in two facing pairs flanking the corner (one pair below the notch, one west
       of it), with the crossbar, filters and result registers between them and the results
       against the notch's south-facing edge.
   * - South-east
     - Fill port and fill registers against the east half of the south edge.

Macro pins are on M4 along one long side, and every macro is turned so that they face the logic
it serves. Orientations are R0, MY, MX and R180 only. Each facing pair shares one channel wide
enough for both pin rows. The macros' own supply straps are on M4 and are tied up to the
mesh.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 34 36 30

   * - Interface
     - Edge
     - Pins at LANES = 2
   * - Rasterizer link
     - west, lower half
     - 157
   * - Register port, ``cfg_clk``, ``cfg_rst_n``
     - west, upper part
     - 75
   * - Lookup requests
     - notch, west-facing inner edge
     - 164 (82 per lane)
   * - Lookup results
     - notch, south-facing inner edge
     - 52 (26 per lane)
   * - Resolve
     - south, west half
     - 163
   * - Cache fill
     - south, east half
     - 163
   * - ``core_clk``, ``core_rst_n``, scan
     - south, at 0.43 W
     - 21

Signals route on M1 to M7. The power grid has M1/M2 rails under the cell rows, straps on the
lower layers where the drop needs them, and a mesh on M8 and M9 with the block's supply pins on
M9.


Sizes and margins
=================

Area and outline
----------------

The outline was derived once, from the netlist frozen with the RTL (LANES = 3, 19,470 cells
after synthesis), and is fixed from then on. The floorplan script takes it as numbers, and
utilization is now a measured figure.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Item
     - Arithmetic
     - Area (um2)
   * - Tile banks, ``fakeregfile_128x64``
     - 4 x 8.36 x 33.6
     - 1,124
   * - Cache banks, ``fakeram_256x64``
     - 4 x 16.72 x 42.0
     - 2,809
   * - Macros
     -
     - 3,933
   * - Standard cells, flops counted as their scan twins
     - 19,470 cells, 0.179 each on average
     - 3,494
   * - Tap cells
     -
     - 49
   * - L-shaped core at 52% utilization
     - (3,494 + 49 + 3,933) / 0.52
     - 14,377

Utilization counts the standard cells with taps plus the macros over the L-shaped core, at the
floorplan of the synthesized netlist with its flops swapped for scan flops. The core is the die
less a 2.16 um margin (eight rows) on every side, with the notch cut from the die's north-east
corner.

With W = 1.6 H and a notch of 0.40 W by 0.45 H, the L's core is
(1.6 H - 4.32)(H - 4.32) - 0.288 H\ :sup:`2`, which reaches 14,377 um2 at H = 108.98 um, or
403.6 rows. The height is then snapped to whole rows and the widths to four sites (0.216 um),
and of the two row counts either side the one nearer 52% was taken:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 403 rows (taken)
     - 404 rows
   * - Box, W x H (um)
     - 174.096 x 108.810
     - 174.528 x 109.080
   * - Notch corner (um)
     - (104.544, 59.940)
     - (104.760, 59.940)
   * - L-shaped core (um2)
     - 14,340.9
     - 14,402.6
   * - Utilization
     - 52.13%
     - 51.91%

The outline is therefore a 174.096 x 108.810 um box (18,943 um2, aspect 1.600) with the notch
corner at (104.544, 59.940) um, so the notch takes 39.95% of the width and 44.91% of the height.
These four numbers are the floorplan's settings. The specification's limits hold the box to at
most 18,950 um2.

The floorplan check holds the utilization within 50% to 54%. Two points of the fixed core are
287 um2, about 8% of the cell area, which covers ordinary repair and an ECO. A netlist change
beyond that needs the outline derived again, which the RTL freeze does not allow without a
reason.

The south part of the L is the full 174 um wide and 59.9 um tall, and the north-west arm is
104.5 um wide and 48.9 um tall. Both take a 42.0 um cache bank standing upright, and the south
part takes a pair of tile banks (33.6 um) with room for the resolve against the edge. Macros
cover 3,933 / 14,341 = 27% of the core.

The L's centroid is at x = (0.5 - 0.18 x 0.8) / 0.82 = 0.43 W and y = (0.5 - 0.18 x 0.775) /
0.82 = 0.44 H, which is where the clock tree's root is aimed.

Pins
----

The tightest edge is the notch's west-facing edge, 164 pins on 52.9 um, one pin every 0.32 um.
That edge takes horizontal layers (M4 at 0.048 um pitch, M6 at 0.064 um), so the pins sit about
seven M4 tracks apart. At LANES = 3 the same edge holds 246 pins, one every 0.22 um, which is
still under five M4 tracks. The west edge's lower half takes 157 pins on 58.8 um and each half
of the south edge 163 pins on 94 um.

Stage timing
------------

At SS the 1.0 ns period leaves about 750 ps of logic and wire per stage. The figures for the
flop are read from the kit's SS library for a mid-range slew and load, and the insertion delay
is an estimate for this tree.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Item
     - ps
   * - Period
     - 1000
   * - Clock to output of the launching flop
     - -70
   * - Setup of the capturing flop
     - -25
   * - Setup uncertainty
     - -30
   * - Skew
     - -40
   * - 5% derate on the launch and capture clock paths (about 390 ps of insertion)
     - -39
   * - Left for the data path with its own 5% derate
     - 796
   * - Logic and wire (796 / 1.05)
     - 758

An SRAM read costs 240 ps, the macro's 218 ps with the 10% derate that a typical-only view
takes. Stages that start at a macro (D2, S3) replace the flop's 70 ps with those 240 ps and are
left with (1000 - 240 - 25 - 30 - 40 - 39) / 1.05 = 596 ps. D2 spends that on the conversion's
second half, three levels of merge mux, a 16-bit compare per candidate and the pass select.
Stages that end at a macro (D1, D3, S2) see its 50 ps setup as 55 ps and are left with
(1000 - 70 - 55 - 30 - 40 - 39) / 1.05 = 730 ps. Figures that rest on the macros' typical-only
view are estimates.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, so insertion delay cancels,
but the port registers must sit within the port skew that sign-off allows. Inputs land in a flop
near the pin and outputs are driven straight from a flop.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Interface
     - Budget
     - Input to flop (ps)
     - Flop to output (ps)
   * - Rasterizer link, resets
     - 400 ps
     - 1000 - 400 - 30 - 25 = 545
     - 1000 - 400 - 30 - 70 = 500
   * - Lookup requests and results
     - 350 ps
     - 595
     - 550
   * - Resolve and fill
     - 550 ps
     - 395
     - 350
   * - Register port (``cfg_clk``)
     - 1.6 ns
     - 4000 - 1600 - 30 - 25 = 2345
     - 2300

The exception is ``rsv_ready`` and ``fill_req_ready``, each of which drives the load enable of
its link's output registers in the same cycle, because a ready taken a cycle late would send a
beat twice or lose one. That path has the 395 ps above, about 375 ps after its 5% derate, for
the input buffer and an enable tree over 162 resolve flops or 33 fill request flops. Those
registers are therefore placed at the pins.

Hit latency
-----------

A paired hit passes S0 to S5 and the result register, and its ``tex_rsp_valid`` is seen 6 or 7
cycles after acceptance, depending on whether the input register counts as a stage. When lanes
do not pair, a lookup waits for its lane's turn, up to LANES - 1 cycles, once for itself and
once for every lookup held ahead of it in its lane. With ``h`` lookups held ahead the worst hit
takes 7 + (h + 1)(LANES - 1) cycles, and the specification's 10 cycles then allow ``h`` = 2 at
LANES = 2 and ``h`` = 0 at LANES = 3. Each lane's registered ready limits what it holds to
that. At LANES = 3 this leaves almost no queue, so S0 and S1 are one cycle in the RTL: the
footprint is worked out from the skid head's flops in the cycle it issues, each lane holds at
most two lookups, and the worst hit with lanes that never pair is 4 + 2 x LANES cycles, 10 at
LANES = 3.

IR drop
-------

Full load is of the order of 40 mW of standard cells at TT (an estimate from the cell count)
plus 3 mW for each of the eight macros, 64 mW in all, or about 91 mA at 0.7 V. The
specification's 3% of 0.7 V is 21 mV per rail, so the grid from the M9 pins to the farthest
cell must behave like less than 21 mV / 91 mA = 0.23 ohm. The M1/M2 rails cannot do that over a
174 um block, and the mesh therefore goes up to M9. The chip's own grid adds its drop on top of
this, and its share is the integrator's.

Cells and LANES
---------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells after synthesis (plan)
   * - Depth input, four converters, depth test, forwarding, flags
     - 14,000
   * - Resolve and tile RAM wrappers
     - 2,500
   * - Registers and handshake
     - 2,000
   * - Sampler shared (tags, arbiter, fill)
     - 6,000
   * - Each sampler lane (converter, footprint, tag compare, taps, filter)
     - 9,000

That is 24,500 + 9,000 x LANES: 33,500 at LANES = 1, 42,500 at LANES = 2 and 51,500 at
LANES = 3. Clock, hold and repair buffers add about 18% at placement, which would bring
LANES = 2 to about 50,000 placed cells, against about 39,500 and 60,800 for the other two.

The trial synthesis came out far smaller than these estimates: 14,036, 16,782 and 19,597
cells at LANES = 1, 2 and 3, with the depth backend at about 6,900 cells and each lane at about
2,550. LANES = 3 is therefore the count nearest 50,000 placed cells (about 23,000 placed), and
it was chosen. The planned size is corrected to that trial synthesis, about 19,500 cells after
synthesis and 23,000 placed, and the specification's 50,000 stands as its first estimate. The
specification's size ceiling is twice the corrected figure, 40,000 cells after synthesis.
Nothing was added to reach a size. The two checks that the choice needs hold:
the worst hit is 10 cycles, and the depth-only power ratio falls as lanes are added, since a lane
adds load to the full workload only. The run records give the measured figures.

By cell count alone the depth side with the registers is (14,000 + 2,500 + 2,000) / 42,500 =
44% of the planned block at LANES = 2 and 55% at LANES = 1, and its four converters and two
256-bit forwarding entries toggle more than their share. Had the depth-only ratio failed, the
depth path's power would have been reduced rather than LANES raised.


Compact outline
---------------

The compact outline is release 1.1's netlist (release 1.0's RTL with ECO 1's patch, LANES = 3,
all eight macros) laid out again in a smaller L at 65% utilization, for the chip floorplan that
leaves each of the four instances less room. Clocks, constraints and port budgets are release
1.1's. The outline is derived the way the release's was, from the netlist that the release's
synthesis makes of release 1.1's sources, measured at the outline's own floorplan with every flop
counted as its scan twin.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Release 1.1
     - Compact outline
   * - Standard cells after synthesis (um2)
     - 3,494.1
     - 3,507.1
   * - Tap cells (um2)
     - 49.1 (1,685)
     - 37.7 (1,293)
   * - Macros (um2)
     - 3,932.5
     - 3,932.5
   * - Placed area at the floorplan (um2)
     - 7,475.7
     - 7,477.3
   * - L-shaped core at the target (um2)
     - 14,377 at 52%
     - 11,504 at 65%

The L's core is (1.6 H - 4.32)(H - 4.32) - 0.288 H\ :sup:`2` as before, which reaches
7,477.3 / 0.65 = 11,504 um2 at H = 97.94 um, or 362.7 rows. The height is snapped to whole rows,
the width to four sites (0.216 um), the notch's inner corner to the nearest site and row, and
the row counts either side compare as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 362 rows
     - 363 rows (taken)
     - 364 rows
   * - Box, W x H (um)
     - 156.384 x 97.740
     - 156.816 x 98.010
     - 157.248 x 98.280
   * - Notch corner (um)
     - (93.744, 53.730)
     - (94.176, 54.000)
     - (94.392, 54.000)
   * - Box area (um2)
     - 15,285
     - 15,370
     - 15,454
   * - L-shaped core (um2)
     - 11,449.0
     - 11,530.6
     - 11,585.9
   * - Utilization at the floorplan
     - 65.31%
     - 64.85%
     - 64.54%

363 rows come nearer 65%, and 364 rows would break the specification's 15,400 um2. The outline
is therefore a 156.816 x 98.010 um box with the notch corner at (94.176, 54.000) um, 81% of
release 1.1's 18,943 um2, and the notch takes 39.94% of the width and 44.90% of the height. The
floorplan check holds the utilization to 63% to 67% at the floorplan, the box to 1.6:1 and the
notch to 40% x 45%. Macros now cover 34% of the core.

Rows and regions
~~~~~~~~~~~~~~~~

Cells can only go in rows that the macros and their halos leave, so every density of the
outline is taken over those rows. Each macro keeps 2 um on its pin side, which the pin channel
needs, and 1 um on its three other sides. The rows are cut 1 um round every macro, and a
placement blockage covers the rest of each pin-side halo, since the placer keeps cells out of
rows and blockages but not out of halos. That leaves 6,120 um2 of rows, against 8,624 um2 in
release 1.1. The placed netlist fills 59.3% of them and the final layout 65.0% (45.9% in
release 1.1).

The regions of the data flow stay where the plan's floorplan puts them, and the macro places
are derived anew, region by region. Each region's load is planned from release 1.1's placement:
the cells that it put in the same region, by unit, grown by release 1.1's area growth from
synthesis to the final layout, 3,911.9 / 3,494.1 um2 = 1.12 (``scripts/region_table.py``, region
rectangles in ``compact/regions.json``). Counted in cells with the taps, release 1.1 grew by
1.31 (19,470 to 25,519), which is the figure near 1.29 that the plan's review quotes; the table
uses the area factor, since it compares areas.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Region
     - Rows (um2)
     - Release 1.1's cells (um2)
     - Planned (um2, %)
     - Placed (%)
     - Plan's limit (%)
   * - Tile banks and depth test
     - 931
     - 591
     - 677, 72.7
     - 61.2
     - 70
   * - Resolve band
     - 993
     - 643
     - 722, 72.7
     - 59.6
     - 60
   * - Corner between the cache pairs
     - 1,932
     - 1,195
     - 1,346, 69.7
     - 61.7
     - 60
   * - Fill band
     - 195
     - 52
     - 59, 30.2
     - 43.7
     - 70
   * - North-west
     - 2,070
     - 1,100
     - 1,243, 60.1
     - 57.7
     - 70
   * - All
     - 6,121
     - 3,581
     - 4,047, 66.1
     - 59.3
     -

Release 1.1's placement put these units' cells in each region (um2, before the growth):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Release 1.1's cells by unit
   * - Tile banks and depth test
     - depth test 384, depth input 92, resolve 69, port buffers 35
   * - Resolve band
     - resolve 332, depth test 246, depth input 40, port buffers 24
   * - Corner between the cache pairs
     - lanes 0, 1 and 2: 399, 360 and 386; port buffers 29; fill 17
   * - Fill band
     - fill 37, lane 1 10, port buffers 6
   * - North-west
     - port buffers 384, tags 364, depth test 77, lanes 162, issue 68

The plan's limits cannot all hold at once in this outline. The planned load is 66.1% of all
rows, and at most 70% in every region with 60% in the resolve band and the corner would need
6,274 um2 of rows, 154 um2 more than the outline has. The macro places were therefore chosen to
give the resolve band and the corner as many rows as the outline allows and to spread what is
left evenly, which puts the three crowded regions at 70% to 73% planned. At placement, with the
density setting at 0.64, no region is above 62% (the placed column, from the trial). The
places are:

* the cache pair west of the notch (banks 2 and 3) stands in the north-west arm, from the waist
  (y = 51.84 um) to 1 um under the core's top edge, since 1 um halos above and below let its
  42.0 um fit the arm's 44.0 um, and the tile banks below it keep their height;
* the cache pair below the notch (banks 0 and 1) stands 1 um from the core's east edge and
  4.32 um above the south edge, which leaves four rows under it for the fill registers and
  moves it 3.3 um further from the corner than the release's rules would;
* the tile banks move west, with 9.3 um of rows for the rasterizer input and the converters,
  and their first pair rises to 19.44 um (top at 53.04 um, still below the notch's line), which
  gives the resolve band 4.3 um more under it; the second pair stays at 15.12 um under the
  cache pair above.

The trial's short detailed route, the layout's own route and the congestion map judge the
result, and the run records give them.

Pins
~~~~

The 903 signal pins keep release 1.1's edges, their order along each edge, their layers and
their shapes. Each edge of the smaller L is release 1.1's edge scaled to its length, and each
pin goes to the nearest free track of its layer in order (``compact/flow/pins.tcl``). The
release's own pin script is not used, since it splits the resolve pins around the clock window
in proportion to the stretches and would move ``rsv_data[121]`` across the scan pins.

.. list-table::
   :header-rows: 1
   :widths: 24 10 10 18 18 20

   * - Edge
     - Pins
     - Layer
     - Length (um)
     - Mean pitch (um)
     - Closest pair
   * - West
     - 232
     - M4
     - 98.010 (108.810)
     - 0.372 (0.413)
     - 5 tracks (6)
   * - Notch, west-facing
     - 246
     - M4
     - 44.010 (48.870)
     - 0.164 (0.182)
     - 2 tracks (3)
   * - Notch, south-facing
     - 78
     - M5
     - 62.640 (69.552)
     - 0.757 (0.840)
     - 15 tracks (17)
   * - South
     - 347
     - M5
     - 156.816 (174.096)
     - 0.425 (0.472)
     - 7 tracks (8)

Release 1.1's figures are in brackets. The notch's west-facing edge is the tightest: 246 pins
on 40.2 um, one every 0.164 um, 3.4 M4 tracks, all on M4. The core clock enters the south edge
at x = 67.404 um (0.430 W), straight below the new L's centroid, and the supply pins are the M9
straps at the grid's 10.8 um pitch, 14 for each rail.

IR drop and clock
~~~~~~~~~~~~~~~~~

Full load is release 1.1's, 70.9 mW at its sign-off with 3 mW for each SRAM, on fewer M9
pins. The grid is speed grade 1200's, with M7 straps every 10.8 um under each M8 strap. Loaded
with 13.5 mW of cells spread by area and 7.2 mW on each SRAM (its 3 mW and its own view's power
at 1.0 GHz), it drops 1.28% on VDD and 1.36% on VSS at the floorplan and at placement, where
release 1.1's grid and placement drop 2.94% and 2.82% at the same load.

The tree is release 1.1's: the same buffers, skew limit, wire layer and macro clock lead.
Placement alone moved it a long way in this outline, from 176 to 305 clock buffers and 206 to
238 ps of mean latency at SS over four placement seeds, and the seed with the smallest tree is
used. The tree builder also drives most of the root tree's leaves with BUFx12f here, where
release 1.1's has BUFx6f for clusters of the same size and span. Those leaves toggle in every
cycle, and the idle ratio of the first routed layout was 15.1%, so they go back to BUFx6f after
the tree is built, before the macro clocks and repair (``compact/flow/cts.tcl``).


Verification
============

The interface document and a bit-exact Python reference model come before the RTL. The model
works per transaction and writes the cases that the testbench replays into ``tests/cases/``.
The ordering rules are model-checked in Murphi (``make model``) at the smallest size at which
requests collide. One model covers the messages of the fill link and the register handshake,
with a reset of either domain at any step. The other follows the depth pipeline cycle by cycle
(D1 to D4, both forwarding entries, the clear flags, two slots and the resolve) with only the
stalls and bypasses stated here. Every counterexample becomes a testbench case.

The self-checking testbench is written from the interface document. Its runs are selected with
``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Content
   * - ``workload``
     - Sustained depth pass and paired, hitting lookups at full rate, then lanes that never
       pair. Prints the throughput, the lane count, the worst hit latency and the power window.
   * - ``depth_only``, ``idle``
     - Activity for the two power ratios.
   * - ``depth_cases``
     - Conversion, depth functions, same-word quads at every distance, slot reuse.
   * - ``resolve``
     - Tiles and resolve collisions under fabric backpressure, register writes during tiles.
   * - ``sampler_cases``
     - Footprints, compare functions, bias, misses across four blocks, invalidates.
   * - ``no_pair``
     - Lanes that never pair, including two lanes on one index with different tags.
   * - ``registers``
     - Every register, reset values, accesses back to back.
   * - ``core_reset``, ``cfg_reset``
     - Each reset alone in mid-traffic, with an access in the first cycle after it.
   * - ``random`` (two seeds)
     - Random traffic and backpressure on every link.

The design review (Gironde-SMU design review) names the run that covers each of its findings.


ECO 1: reversed depth functions
===============================

Release 1.1 adds the two depth functions that a reversed depth buffer needs, GREATER and
GEQUAL, as a functional ECO on the released layout. Release 1.0 stays as it is. Its RTL and
scripts are unchanged, so ``make`` keeps rebuilding its layout bit for bit, and the ECO is a
script on that layout with its own sign-off configuration (``signoff/gironde_smu_eco1.toml``).

``control[1:0]`` now selects the function (0 LESS, 1 LEQUAL, 2 GREATER, 3 GEQUAL). GREATER is
NOT LEQUAL and GEQUAL is NOT LESS, so the depth test keeps its sixteen compares. A new register
bit (``cfg_depth_greater``) beside ``cfg_depth_leq`` is loaded by the same ``control`` write,
``leq XOR greater`` takes the place of ``cfg_depth_leq`` as the LEQUAL select, and the greater
bit inverts each lane's selected compare before coverage and valid. Everything after the pass
bit (write bits, merged words, the gate enables of the D3 registers) follows unchanged. The RTL
change and the bench, model and case changes are patches in ``eco/eco1/``, which make applies to
a copy of the sources in ``build/eco1/src``.

The layout edit (``make eco1``) starts from the released final database, the output of the
release's own repair round, and never from the routed stage before it. Copying the changed
registers' fan-in cones is not used: the 256 D3 data registers would bring in hundreds of
cells, and the gate enables of their groups lie outside those cones. The edit is found by
query from named registers and by function:

* the new scan flop, on ``cfg_depth_leq``'s clock net, with that bit's reset and load logic
  repeated for ``held_wdata[1]``, and stitched into scan chain 1 right after it;
* one XNOR for the compare select, which the depth unit's compares read while the read-back
  keeps ``cfg_depth_leq``;
* one NOR3 and one XOR per lane on the pass bit;
* one gate that puts the new bit into ``read_hold[1]`` at the ``control`` address.

Synthesis flattened the D2 logic, so no net carries a lane's selected compare on its own. Each
lane has an OR whose output is ``!pass``, but the OR's inputs also reach merged-word and
gate-enable logic directly. The edit first moves each such reader onto the OR's output, and a
small exhaustive proof over the surrounding logic shows that no value a few gates on changes.
That net then carries every use of the pass bit, and it is inverted where the greater bit,
``d2_valid_q`` and the lane's mask bit are all set. Since ``pass`` is 0 whenever the lane is
not valid and covered, ``pass XOR (greater AND valid AND mask)`` equals the new pass bit.

Every start cell is locked while the new cells go into free sites near their cone. Routing is
incremental, then fill, a repair round timed on the stage's own extraction with the start cells
still locked, and the GDS, all in one scripted stage that runs on four threads and repeats
exactly. The stage logs every chain's length as the placement does, for the scan check, and
writes a change record (cells added, removed, resized and moved, nets rerouted).

The ECO's sign-off configuration includes the block's limits unchanged. Its ``[frozen]`` table
starts at the released final DEF and keeps ports, pins, pin order, outline, placement and the
clock tree, with the new flop as the only exception (it is one more sink of the tree). Its own
goals are that no start cell moves and that at most 250 cells are added, removed or resized
together, about 1% of the placed cells. The project's own checks run again on the ECO's
netlist, DEF, parasitics and chain log. ``make signoff`` signs off both configurations.

Spare-cell base and ECO 2
=========================

Release 1.4 has two layouts. The spare-cell base (``gironde_smu_spares``) is release 1.1's
netlist laid out anew at 1.0 GHz in release 1.1's outline, pins, grid and floorplan, so that it
drops into the chip in release 1.1's place, with a pool of spare cells and an ECO hook on each
lane's pass bit. ECO 2 (``gironde_smu_eco2``) then adds the ALWAYS depth function and ``id``
version 2 on that base in metal only: no cell is added, removed, moved or resized, fill
included, and only wires and vias change. Releases 1.0 to 1.3 stay as they are.

The base runs the release's stages with its own scripts laid over a copy of the release's
(``spares/flow``), in ``build/spares``. Clocks, constraints and port budgets are release 1.1's.

ECO anchors
-----------

A late change of function lands where ECO 1's did, at the pass bits and in the register file.
Synthesis flattens both: ECO 1 found each lane's pass bit spread over the merged-word and
gate-enable logic, and the register read value merged into the read-hold multiplexers. The
base's synthesis script (``tools/synth_spares.tcl``) keeps ``u_depth.u_test.pass[3:0]`` and
``u_regs.read_value[31:0]`` as nets that all their readers take. This costs 22 cells and
0.9 um2 (19,629 cells and 6,986.9 um2 against 19,607 and 6,986.0 for release 1.1's
synthesis), and the RTL is unchanged.

Each kept pass net then gets an ECO hook before placement: an AO21x2 with the pass bit on B
and both A inputs on a TIELO of its own, so that it passes the bit unchanged. Every reader of
the pass net moves to the hook's output (4, 5, 3 and 8 readers in lanes 0 to 3). The drivers are
NOR2x1 and AND2x4 cells, and AO21x2 is the kit's largest AO21. The hooks carry dont_touch, so
repair never removes or resizes them, and the base's repair sees their delay. A change at the
pass bit then moves the two A inputs of each hook, and no spare has to drive the D3 data
registers from a distance.

Spare pool
----------

Spares come in clusters. Every cluster has its own TIELO and TIEHI, which tie all its inputs.
Flops take clock, data, scan input and scan enable low; NOR, OR and OAI gates take their inputs
high and the rest low. Spares drive nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Kind
     - Cells
     - Mix
   * - plain
     - 18
     - 2 SDFHx1, 4 NAND2x1, 2 NOR2x1, AO21x1, OAI21x1, AOI22x1, XOR2x2, 2 INVx1, BUFx4f
       (20 um of wire), HB1xp67 (hold), TIELOx1, TIEHIx1
   * - register
     - 31
     - the plain mix with two more NOR2x1 and INVx1, 2 AO32x1, 2 OA211x2, 3 AND2x2 and 2 OR2x2,
       for a register bit's hold multiplexer with reset, its read-back and the ``id`` decode
   * - depth
     - 26
     - the plain mix with two more NOR2x1, four more INVx1 and 2 AND2x2, for the shared term of
       an edit at the pass bits and the lanes' mask bits
   * - strip
     - 16
     - the plain mix without flops, for strips too narrow for a scan flop

Clusters are placed by coverage of the real rows, not on a grid. The rows outside the macro
halos (8,574 um2) are sampled every 20 sites, and a greedy cover picks cluster centres until
every sample lies within 10 um of one. Channels and strips narrower than 12 um, where 28% of
the samples lie, are covered within 7.5 um instead, so that clusters stand at most 15 um
apart along them. Centres that others cover whole are dropped. The two clusters nearest the
register file's cells become register clusters, and the cluster nearest the middle of each tile
pair's channel becomes that pair's depth cluster. The strip east of the south cache pair is
2.3 um wide with a tap in every row, too narrow for a scan flop, so its clusters are strip
clusters.

The pool is inserted after the scan stitch, since the stitch stops on a scan flop whose clock
reaches no port, and before the timing-driven placement and the tree. Its cells are locked at
legal sites, so placement and every repair go round them, and the spare logic carries
dont_touch. Spare flops do not, since a dont_touch flop stops the tree builder. They sit on no
clock net and in no chain, and they draw leakage only.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Plan
     - Placed rows
   * - Clusters
     - 70 to 80
     - 99 (84 plain, 11 strip, 2 register, 2 depth)
   * - Cells
     - 1,300 to 1,450
     - 1,802
   * - Area (um2)
     - 150 to 175
     - 204.7
   * - Share of the L-shaped core (14,340.9 um2)
     - 1.1 points
     - 1.43 points
   * - Share of the rows outside the halos
     - 2%
     - 2.4%
   * - Farthest logic cell from a cluster (um)
     - 11 at most
     - 9.4

The pool is larger than the plan's estimate because of the channel rule, which a grid of
15 um does not need in open rows. Every own script that walks flops or cells (clock report,
scan trace, gating share, cell counts, floorplan check) reads the pool's list, which the
placement writes as ``pool.tsv``, and counts spares apart.

ECO 2
-----

``control[2]`` becomes a read-write bit (``cfg_depth_always``) that makes every covered lane of
a quad pass, and ``id[7:4]`` reads 2. The RTL patch in ``eco/eco2/`` gives
``pass[k] = ((pass_selected ^ greater) | always) && d2_valid_q && d2_mask_q[k]``.

The layout edit (``make eco2``, ``scripts/eco2_netlist.py``) is found by query on the base's
final netlist and built from spares only:

* ``cfg_depth_leq``'s next-state cone, repeated from register-cluster spares for
  ``held_wdata[2]`` (an OA211, an AO32 and two inverters), drives a spare scan flop of the same
  cluster on ``cfg_depth_leq``'s leaf clock net. The flop goes into the chain right after
  ``cfg_depth_leq``.
* The ``control`` and ``id`` read-back work on the kept read value: four AND2 decode
  ``held_addr[5:1] = 0``, an AO32 adds the new bit to ``read_value[2]`` at address 1, a NAND2
  and an AND2 clear ``read_value[4]`` at address 0 and an AO21 sets ``read_value[5]`` there.
* In each tile pair's depth cluster a NOR2 of the two flops' QN outputs gives
  ``t = always & d2_valid_q``, and an inverter per lane gives ``d2_mask_q[k]``. Each hook's A
  inputs take ``t`` and the mask bit, so it gives ``pass[k] | (t & d2_mask_q[k])``.

That is 19 spares from four clusters, 19 new nets and 77 moved pins. ORing the new bit straight
into the pass net would write uncovered lanes and write in idle cycles, which the bench's ALWAYS
cases with masks 0x1 and 0x6 and idle cycles catch.

Only nets whose pins change are routed. A net that lost a pin is routed anew below M6, and one
that only gained pins keeps its wire, which the router extends. Every other wired net is held
by writing the design into a scratch DEF in which it is a special net with its shapes as
special wiring (``scripts/hold_wires.py``). The router routes the edit's nets around them, and
their wiring is spliced back into the edited DEF. The stage then checks the whole layout for
markers and opens without routing and writes the database. ``scripts/def_masks.py`` lists the
masks that changed.

Power recovery on the compact outline
=====================================

Release 1.5 (``gironde_smu_lp``) is release 1.3's function laid out again in the compact
outline for less standard-cell power, with release 1.3's clocks, constraints, outline, pins and
pin order. The four instances of the chip's next floorplan make its power what the chip's
budget sees. The function does not change at any port: the RTL gets a power patch on top of
ECO 1's (``lp/rtl.patch``), and ECO 2's ``control[2]`` stays with release 1.4.

Where the power is
------------------

Leakage is not a lever. The kit's LVT cells leak about 0.04 mW in the whole block at TT, so
cells stay LVT and no SLVT is used. Release 1.3's 13.83 mW at full load split by kind of cell
(``runs/power-split.rst``) gives the levers their size:

* The flops behind the register-group gates draw 4.91 mW and the logic 3.22 mW. Both switch
  with the work, and nothing in this job reaches them.
* The register-group gates with their gated nets draw 1.63 mW and the tree 2.28 mW, of which
  0.70 mW toggles in idle (the tree above the gates and the SRAM clock buffers).
* In idle, 0.63 mW goes into the port buffers and hold buffers behind the data inputs, and
  another 0.42 mW into the data pins of the first flops and the logic behind them, because the
  bench drives payload on idle links.
* The 97 write-loaded configuration bits and the 32 read-hold bits draw 0.165 mW in every run,
  since they are clocked every cycle.

Power patch
-----------

Each data input of a link passes an AND2 with its link's valid right behind the pin
(``rtl/smu_isolate.sv``, one kit cell a bit, 562 in all). The registers behind load only with
a valid beat, except the register port's input flops, which load every ``cfg_clk`` cycle and
are read only when the request flop sampled at the same edge is set, so nothing observable
changes. The 97 configuration bits sit behind one gate enabled by the write strobe and the 32
read-hold bits behind one enabled by the read strobe, each forced on in reset like every other
gate. ``read_hold`` keeps its own load condition under its gate, because a gate that opens in
reset would otherwise reload it during a core reset while a read may still be crossing back.
Scan inputs, clocks, resets, valids and readies get no AND (review finding P3).

Layout
------

The layout (``make lp``) runs the release's stages with the compact outline's scripts and three
of its own (``lp/flow``), in ``build/lp``. The floorplan and the placement seed stay release
1.3's, so that a lever is judged on the cells it touches (P5).

* The clock tree builder's lowest clusters are set to 40 um and 20 sinks. On the fixed
  placement this brought the mean insertion back to release 1.3's (within 2.2 ps at every
  corner) with 156 buffers, where the builder's own choice gave 252 and 36 ps more. The root
  tree's oversized leaves are still set back as in release 1.3, and the unit gates stay where
  they are (P1).
* After the release's ECO round, cells on paths with more than 100 ps of setup at SS and at least
  20 ps of hold step down one size, each kept only if its paths keep 100 ps, and are routed in
  one more round.
* Gate merging (P4) is in the placement stage, with the gates of the coverage mask and the pass
  bits kept apart, but it is off: every merge made the tree later or wider.

The targets, and what the layout reached, are in the README's table for ``gironde_smu_lp``.
Full load reached 13.33 mW, 3.6% under release 1.3's, against the job's 8%, and that figure
stands open in ``signoff/pending``.


Large-cache derivative
======================

The derivative is release 1.5's function with a compare cache of 128 blocks, laid out in an L
of its own and signed off as ``gironde_smu_cache128`` (release 1.6). Its sources are release
1.0's RTL with ECO 1's patch, the power patch and the cache patch (``cache128/rtl.patch``) on top,
at LANES = 3 with the release's clocks, constraints and port budgets.

Cache
-----

Each of the four parity banks is two ``fakeram_256x64`` halves behind ``smu_cache_ram``. Block
column bit ``bx[3]`` chooses the half and the word inside it is the release's
``{by[2:0], bx[2:0], y[2:1]}``, so the fill, the bank words and the pairing rule stay as they
were. A read enables only its block's half, and the wrapper registers the half with the read,
so the 2:1 select sits in front of the crossbar in S3 (review finding L1). The 128 tags stay in
flops and are read and compared in S2 from the compare register against the live flops (L3),
now as 8 rows of 16 entries. The fill is untouched: an invalidate in mid-fill still leaves the
request to be sent and every beat to be taken, and only a core reset drops a fill (L2).

Synthesis gives 22,634 standard cells and the 12 macros, against release 1.5's 20,157 and the
plan's 22,000. The tags went from 1,319 to 2,469 cells, and the sampler's own logic, which now
holds the half selects, from about 2,070 to 3,450. The locked ceiling is 44,000.

Outline
-------

The outline is derived as release 1.0's was, at 52% from the derivative's netlist at the RTL
freeze, with every flop counted as its scan twin.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - Release 1.5
     - Derivative
   * - Standard cells after synthesis, flops as scan twins (um2)
     - 3,557.8
     - 4,036.9
   * - Tap cells at the floorplan (um2)
     - 37.7
     - 57.3 (1,965)
   * - Macros (um2)
     - 3,932.5
     - 6,741.5 (4 x 280.9 + 8 x 702.2)
   * - Placed area at the floorplan (um2)
     - 7,528.0
     - 10,835.7
   * - L-shaped core at the target (um2)
     - 11,530.6 at 65%
     - 20,838 at 52%

With W = 1.6 H, a notch of 0.40 W by 0.45 H and a 2.16 um margin, the core
(1.6 H - 4.32)(H - 4.32) - 0.288 H\ :sup:`2` reaches 20,838 um2 at H = 130.33 um, or 482.7 rows.
Snapped as before (height to rows, width to four sites, the notch's inner corner to the nearest
site and row):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 482 rows
     - 483 rows (taken)
   * - Box, W x H (um)
     - 208.224 x 130.140
     - 208.656 x 130.410
   * - Notch corner (um)
     - (124.848, 71.550)
     - (125.280, 71.820)
   * - Box area (um2)
     - 27,098
     - 27,211
   * - L-shaped core (um2)
     - 20,770.2
     - 20,879.7
   * - Utilization at the floorplan
     - 52.17%
     - 51.90%

483 rows come nearer 52%. The box is 27,211 um2, under the chip's 27,900, and the notch takes
39.96% of the width and 44.93% of the height. The south part's core is 67.5 um tall and the
arm's 58.6 um, so every 42.0 um cache macro stands upright in either. The floorplan check holds
the utilization to 50% to 54% at the floorplan.

Floorplan
---------

Each cache pair is one bank's two halves facing each other across a 10 um channel (6 um between
the 2 um pin-side halos), half 0 mirrored on the west, so the half select and the bank's write
data sit in the channel. A pair takes 45.4 um of width with its outer halos. Two pairs under the
notch (83.4 um of core) would not fit, and two in the arm would leave 30 um for the lookup
inputs, tags and issue, which the region arithmetic below puts at about 1,700 um2. Three pairs
therefore stand along the south edge from the east core edge westwards (banks 2, 1 and 0, at
x = 162.000, 112.212 and 62.424 um, y = 4.32 um) and one in the arm west of the lookup inputs
(bank 3 at (47.682, 71.28) um). The lanes, crossbars and result registers fill the band between
the south pairs and the arm, which ends at the notch's south-facing edge where the results
leave. The tile pairs stand in the west column at x = 4.32 um, one at y = 19.44 um over the
resolve band and one at 58.32 um across the waist, with the depth test east of them and the
register file above the upper pair at the arm's west end.

Each region's rows outside the halos are set against the cells that release 1.5's placement put
in it, unit by unit, grown by release 1.5's growth from synthesis to the final layout
(3,958.2 / 3,557.8 um2 = 1.113) and by each unit's growth from release 1.5's synthesis to the
derivative's (the tags 1.87). Regions are rectangles in ``cache128/regions.json`` and the table
comes from ``scripts/region_table.py`` (trial cache128-trial-a).

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Region
     - Rows (um2)
     - Planned (um2, %)
     - Placed (%)
     - Limit (%)
   * - Tile banks and depth test
     - 3,786
     - 639, 16.9
     - 29.4
     - 70
   * - Resolve band
     - 948
     - 656, 69.2
     - 41.7
     - 70
   * - Corner (lanes, between the pairs)
     - 4,013
     - 1,359, 33.9
     - 39.4
     - 70
   * - Fill band (under and between the south pairs)
     - 356
     - 116, 32.5
     - 24.9
     - 70
   * - North-west (lookup inputs, tags, issue)
     - 2,686
     - 1,714, 63.8
     - 38.3
     - 70

The first trial stood the lower tile pair at y = 15.12 um, as release 1.5 does, and the resolve
band then planned at 94.2%, so the pairs moved up by 4.32 um. The trial's paths, clock and
congestion are in the run record of the trial.

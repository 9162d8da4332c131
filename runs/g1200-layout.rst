Speed grade 1200: the layout
============================

``make g1200`` builds the grade from synthesis to GDS in build/g1200, through the release's
own stages with the grade's sources, its constraints at 832 ps and its scripts
(``grades/1200/flow``, laid over a copy of the release's). The runs below followed the
trial's decision (runs/g1200-trial.rst) one step at a time, on eight threads unless they say
otherwise. A stage repeats exactly at the same thread count.

The first eight runs were built on a synthesis that had read only the grade's clocks (the
void trial ``g1200-trial-1`` shows how), so their netlists had no port budgets and their
figures do not carry over. They shaped the scripts all the same, and the faults they showed
stood in the later runs too.

Runs on the under-constrained synthesis
---------------------------------------

- ``g1200-place-1`` put the 158 output registers of the resolve link into three rows along
  their pins. The ``rsv_ready`` path lost a 122 ps wire, and an LVT repair followed by an
  SLVT pass took 13.7% SLVT where one repair with SLVT open had taken 17.2%.
- ``g1200-cts-1`` to ``-3`` tried a clock lag on the registers behind ``rsv_ready``, which
  the tree clocks early because they sit by its root. One buffer on each of their leaf nets
  clocks them 21 to 30 ps after the mean, inside the sign-off's 41.6 ps (5% of the period)
  for port registers. Moving already late groups onto a neighbour's buffer overloaded it and
  put them 59 ps late, and was dropped.
- ``g1200-grid-a`` to ``-c`` judged the grid by the IR estimate at the plan's 80.5 mW:

  ========================================================  ========  ========
  grid on the grade's floorplan                             VDD       VSS
  ========================================================  ========  ========
  release 1.1's (M7 straps every 21.6 um)                   3.27%     3.14%
  M7 straps every 10.8 um                                   1.74%     1.78%
  the same and the macros' own M6 straps every 2.16 um      33.61%    33.47%
  ========================================================  ========  ========

  Under the tile banks the M7 straps were the narrow step from M8 down to the M6 straps
  over the macros. The third grid left parts of the macros' straps unjoined. The second is
  the grade's, and costs 8% of the M7 tracks.
- ``g1200-layout-1`` (SLVT open to every repair) ended at 12.2% SLVT, most of it from the
  clock tree stage's port buffers and repair.
- ``g1200-layout-2`` (SLVT barred outside the grade's own passes) came to 9.0%, but its
  clock tree was two levels deeper (277 buffers, depth 8 to 9) and its mean arrival 26.8,
  20.3 and 16.4 ps later than release 1.1's at SS, TT and FF (finding G5). The same placement
  through the clock tree stage with SLVT open gave 182 buffers, depth 6 to 7, and 203.5 ps of
  mean latency at SS against 236.9 ps (``g1200-cts-t1``, ``-t2``): the tree builder takes its
  characterisation from the libraries it may use. The grade's stage therefore lets the tree
  builder alone see SLVT, while it places only the LVT buffers it is given.
- ``g1200-layout-3`` showed the tree 11.9, 8.1 and 4.9 ps early, and since then a BUFx12f at
  the root adds what the tree lacks of release 1.1's insertion at SS.

Synthesis aim
-------------

With the whole SDC read (``build/g1200/constraints``), ``g1200-a100-1`` ran the release's
synthesis script and ``g1200-a93-1`` the grade's, which aims the estimate at 93% of the
period (``tools/synth_1200.tcl``):

=====================================  =====================  =====================
figure                                 release script         aimed at 93%
=====================================  =====================  =====================
synthesized cells (estimate)           20,204 (+3 ps)         20,643 (+39 ps)
placed WNS, before and after repair    +11.4, +27.2 ps        +36.9, +37.7 ps
SLVT after placement                   1.93%                  1.30%
after the tree                         +1.7 ps, 7 lag buffers +24.7 ps, none
routed, after the ECO round            +24.8 ps               +38.1 ps
=====================================  =====================  =====================

The aimed script is the grade's. Both kept 733 clock gates.

SLVT and the idle ratio
-----------------------

The first complete layout on the aimed synthesis passed timing but failed the idle ratio:
15.3% (2.617 of 17.123 mW), with 9.15% SLVT. Leakage was not the cause (82 uW of the idle
2.6 mW). The clock network's internal power was 2.2 times release 1.1's where the clock is
1.2 times faster, and 635 of the 733 clock gates were SLVT: the repair after the tree had
swapped them for their enable and scan-enable setup, and a gate's clock pin switches every
cycle whether it is open or not. Since then clock gates stay LVT in every repair, and each
SLVT pass is followed by a power recovery that turns SLVT cells on paths with slack back to
LVT (``g1200-layout-4``):

=====================================  ==================  ==================
figure                                 SLVT clock gates    LVT clock gates
=====================================  ==================  ==================
SLVT share, after the tree / final     9.95% / 9.15%       7.11% / 6.20%
idle ratio                             15.3%               14.1%
depth-only ratio                       42.6%               41.9%
full load (cells)                      17.123 mW           16.781 mW
flow's setup / hold at FF, final       +38.1 / +9.5 ps     +32.6 / +10.0 ps
=====================================  ==================  ==================

ECO round
---------

The release's ECO margins (65 ps setup, 8 ps hold) are release 1.0's. At 832 ps the rounds
could not reach 65 ps and resized 199 cells for nothing. The grade's rounds aim at 20 ps of
setup and take SLVT for the paths under it. Hold keeps 8 ps.

Before and after
----------------

Release 1.1's figures are from ``release-1.1`` (port paths from the plan's review, finding
G2), the grade's from ``g1200-layout-4`` (the flow's own timing, on the extracted SPEF), its
own checks, ``g1200-record-1`` (sign-off) and ``g1200-readback-1`` (port paths through the
block at SS).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 at 1.0 ns
     - Grade at 832 ps
   * - setup slack at SS, hold slack at FF (sign-off)
     - +73.0 ps, +8.4 ps
     - +29.2 ps, +9.9 ps
   * - ``rsv_ready``, ``scan_en``, ``core_rst_n`` in, ``rsv_valid`` out
     - +117, +113, +143, +164 ps
     - +43.9, +50.8, +67.7, +89.5 ps
   * - static IR drop on VDD, VSS (sign-off)
     - 2.67%, 2.43% at 70.9 mW
     - 1.40%, 1.30% at 80.7 mW
   * - flow's setup slack after the ECO round
     - +62.8 ps
     - +32.6 ps
   * - flow's hold slack at FF
     - +8.4 ps
     - +10.0 ps
   * - SLVT share
     - 0.00%
     - 6.20%
   * - idle, depth-only ratio
     - 13.9%, 41.4%
     - 14.1%, 41.9%
   * - flops behind clock gates
     - 95.98%
     - 95.98%
   * - mean ``core_clk`` insertion at SS, TT, FF
     - 208.0, 152.5, 121.4 ps
     - 213.2, 156.5, 124.7 ps (+5.2, +4.0, +3.3)
   * - IR estimate at 80.5 mW, floorplan
     - 3.27% VDD, 3.14% VSS
     - 1.74% VDD, 1.78% VSS
   * - synthesized cells
     - 19,599
     - 20,643

The sign-off's figures, the read-back and what was not run are in runs/g1200.rst.

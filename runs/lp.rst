Power recovery on the compact outline: layout and sign-off
==========================================================

``make lp`` builds release 1.3's function with the power patch (``lp/rtl.patch`` on top of ECO
1's patches) from synthesis to GDS in ``build/lp``. It runs the release's stages with the
compact outline's floorplan, macros, pins, grid and tree stage, and with three scripts of its
own laid over them (``lp/flow``): a placement stage that can merge register-group gates, a tree
stage that sets the tree builder's clusters, and an ECO stage that sizes cells down after the
release's repair round. The released scripts are only read. The layout runs on eight threads,
pinned in ``mk/lp.mk``, with release 1.3's floorplan and placement seed (4). Two rebuilds gave
the same final DEF.

The signed-off layout is ``lp-layout-2``, final DEF sha256 ``2ca0f830c162...``. It meets every
target of the specification and of this job but one: the standard cells draw **13.33 mW** at
full load, 3.6% under release 1.3's 13.83 mW, where the job asks for 12.72 mW (8%). The
sign-off's power figure is 70.766 mW against the locked goal of 70.1 mW. Both stand in
``signoff/pending`` with this cause.

Before and after
----------------

=========================================  ==================  ==================
Figure                                     release 1.3         release 1.5
=========================================  ==================  ==================
Standard cells, full load (own check, TT)  13.829 mW           13.332 mW
Idle, depth-only                           14.7%, 41.2%        7.2%, 35.6%
Idle, depth-only (mW)                      2.038, 5.697        0.954, 4.749
Sign-off power figure                      71.23 mW            70.766 mW
Setup at SS, hold at FF (sign-off)         +79.0, +7.7 ps      +74.2, +10.5 ps
Mean insertion at SS, TT, FF               203.5, 148.5, 117.6 201.8, 146.4, 115.4
Clock buffers (core_clk, cfg_clk)          181, 6              156, 5
Hold buffers                               2,440               2,126
Flops behind clock gates                   95.98%              98.50%
Cells (synthesis, final)                   19,599, 24,204      20,157, 25,182
Die, outline                               15,370 um2          the same, frozen
=========================================  ==================  ==================

Release 1.3's figures are from ``compact-record-1`` and its own checks. Release 1.5's are from
``lp-record-2`` and the own checks on the same layout (``make lp-checks``, ``make
lp-clock-report``). The final cell counts leave taps and fill out.

Where the power went
--------------------

``make power-split`` splits the three runs of the power check by kind of cell
(``runs/power-split.rst``). Release 1.3's split is the baseline, and each lever is credited
from the rows of the cells it touches (mW at TT, workload / depth-only / idle):

=================================================  ======================  ======================
Kind                                               release 1.3             release 1.5
=================================================  ======================  ======================
Configuration and read-hold flops (97 + 32)        0.165 / 0.165 / 0.165   0.000 / 0.000 / 0.000
Strobe gates and the tree below them (2, 8)        none                    0.001 / 0.001 / 0.001
Port buffers of data inputs (562)                  0.233 / 0.310 / 0.334   0.147 / 0.186 / 0.203
Isolation gates (562)                              none                    0.179 / 0.056 / 0.001
Hold buffers behind data inputs                    0.219 / 0.263 / 0.300   0.009 / 0.000 / 0.004
  (cells)                                          674                     64
Flops behind register-group gates (4,669)          4.915 / 1.473 / 0.264   4.865 / 1.297 / 0.014
Logic                                              3.217 / 1.117 / 0.157   3.190 / 0.999 / 0.010
Register-group gates with their nets (733)         1.625 / 0.498 / 0.057   1.650 / 0.505 / 0.058
Tree above the gates, both clocks                  0.526 (59 cells)        0.427 (43 cells)
Tree below the unit gates                          1.463 / 0.618 / 0.001   1.377 / 0.545 / 0.001
  (cells)                                          113                     87
Tree below register-group gates, SRAM clocks       0.286 / 0.174 / 0.174   0.282 / 0.174 / 0.174
Hold buffers into scan-in pins                     0.196 (1,051)           0.206 (1,587)
Hold buffers register to register                  0.112 (707)             0.089 (463)
Repair buffers                                     0.437 (859)             0.474 (1,097)
Other flops, unit gates, outputs                   0.434 / 0.256 / 0.058   0.438 / 0.254 / 0.058
Total                                              13.829 / 5.697 / 2.038  13.332 / 4.749 / 0.954
=================================================  ======================  ======================

The levers, credited so:

================================  =====================  ==============================================
Lever                             Saving (full / idle)   Cells it touches
================================  =====================  ==============================================
Input isolation (P2)              0.118 / 0.822 mW       port buffers, isolation gates and hold buffers
                                                         behind the data inputs; in idle also the data
                                                         pins of the first flops and the logic behind
Strobe gates (P2)                 0.164 / 0.164 mW       the 129 flops and their two gates
Tree clusters (P5)                0.189 / 0.099 mW       the tree above the gates, below the unit gates,
                                                         below the group gates and the SRAM clocks
Downsizing after routing          0.036 / 0.001 mW       1,194 cells a size smaller
Gate merging (P4)                 dropped                none merged
================================  =====================  ==============================================

Isolation does what the plan expected in idle: payload stops at the AND behind each pin, and
the hold chains behind the inputs shrank from 674 buffers to 64, since the AND adds its delay
to every input path. At full load the links are busy and the ANDs switch with the payload
(0.179 mW), which eats most of what the shorter chains save. The remaining hold buffers rose on
the scan-in pins and fell register to register, with the new tree.

Downsizing is credited against trial ``f6``, the same build with downsizing off, whose
placement, tree and routing up to the ECO round are the signed-off layout's. The 1,194 cells
whose size differs drew 0.438, 0.219 and 0.005 mW there and draw 0.402, 0.201 and 0.004 mW in
``lp-layout-2`` (``make power-split`` on both). The whole layouts differ by 0.028 mW at full
load (13.360 against 13.332), the rest being the rerouted nets.

Gate merging
------------

Synthesis gives one gate to every seven flops of an enable, so 733 register-group gates share
161 enables. The placement stage merges gates of one enable whose flops lie close, up to a set
number of registers, and keeps every gate whose enable reads the coverage mask or the pass bits
(P4): 124 gates, 49 from ``d2_mask_q``, 40 from ``rast_mask``, 20 from ``entry_mask_q`` and 15
from ``d1_mask_q`` (``build/lp/place/kept_gates.txt``). Merging at 14 and 28 registers removed
199 to 291 gates, but the tree builder answered every time with a tree of 340 to 360 buffers
and a later insertion, and full load rose. With the clusters set (below) it came back to 191 and
181 buffers and saved 0.15 mW at full load, but the tree was either 24 ps late at SS or left a
port register 38.8 ps from the mean, over the 30 ps the chip allows. Merging is therefore off in
the signed-off layout (``merge_max_registers 0``), and no gate is merged.

Clock tree
----------

With the power patch the placement moved, and the tree builder's own choice was a tree of 252
buffers whose mean insertion at SS came 36 ps after release 1.3's. The clusters of the tree's
lowest level were then set on the fixed placement, by building the tree alone at a span of 30
to 60 um (``lp-try-cts``):

=========================  ========  ======================  =============
Clusters                   Buffers   Latency at SS, CTS      Hold buffers
=========================  ========  ======================  =============
builder's own              252       244.6 to 258.2 ps       781
30 um                      253       215.1 to 228.0 ps       775
35 um                      170       208.3 to 228.0 ps       1,273
40 um                      171       203.2 to 221.9 ps       955
40 um, 20 sinks            156       203.3 to 222.2 ps       970
45 um, 20 sinks            157       201.0 to 221.4 ps       1,240
50 um                      213       206.8 to 222.2 ps       777
60 um                      207       207.7 to 224.2 ps       1,055
=========================  ========  ======================  =============

Release 1.3's tree read 208.5 to 223.6 ps there. The signed-off layout takes 40 um and 20 sinks
(``lp/flow/settings.tcl``), which gives the fewest buffers and a mean insertion 1.7, 2.1 and 2.2
ps before release 1.3's at SS, TT and FF (own clock report). The root tree's BUFx12f leaves are
still set back to BUFx6f after the tree (13 of them), as in release 1.3.

Downsizing
----------

After the release's repair round, every cell off the clock network whose worst path has more
than 100 ps of setup at SS and whose hold slack at either corner is at least 20 ps steps down
one size, to a cell of the same function and pins that the layout may use and that is no
wider. Each swap is kept only if every path through the cell keeps 100 ps, and the changed
cells are routed again in one more round. In ``lp-layout-2`` 1,195 cells stepped down and 87
were put back. The round left one slew limit, which the design repair mended by resizing one
cell. The first layout (``lp-layout-1``) had run hold repair there too. It padded 1,213
endpoints that met hold narrowly with 553 buffers and resized 353 cells, which cost 0.111 mW at
full load, so hold repair now runs only for a hold path under the margin. Flops and clock gates
were also tried (trial ``f3``). Only 9 gates and 53 flops could step down without a path under
100 ps or a capture under 20 ps of hold, for 0.003 mW, and they were left out.

Port paths of the valid inputs
------------------------------

Each valid input now drives the AND of every bit of its link: 155 for ``rast_valid``, 80 for
each ``tex_req_valid`` bit, 128 for ``fill_rsp_valid`` and 39 for ``reg_req``. Their buffer
trees were timed against the port budgets at SS by the release's repair. Worst slack from each
port on the final layouts, on each layout's own extraction (``make lp-port-paths``):

====================  =====================  =====================
Port                  release 1.3 (SS / FF)  release 1.5 (SS / FF)
====================  =====================  =====================
``rast_valid``        +231.8 / +23.4 ps      +178.5 / +28.4 ps
``tex_req_valid[0]``  +292.3 / +27.0 ps      +177.6 / +40.2 ps
``tex_req_valid[1]``  +272.2 / +25.5 ps      +239.1 / +32.9 ps
``tex_req_valid[2]``  +220.1 / +35.3 ps      +134.0 / +30.9 ps
``fill_rsp_valid``    +200.1 / +22.2 ps      +124.3 / +23.6 ps
``reg_req``           +2,209.4 / +32.9 ps    +2,221.7 / +15.7 ps
``rast_depth``        +359.4 / +19.8 ps      +363.0 / +20.1 ps
``tex_req_v``         +327.5 / +15.8 ps      +335.1 / +20.0 ps
``fill_rsp_data``     +227.8 / +16.9 ps      +219.9 / +19.8 ps
``reg_wdata``         +2,216.8 / +20.9 ps    +2,202.7 / +28.1 ps
====================  =====================  =====================

The valids lose 53 to 115 ps of setup to their new fan-out and keep at least 124 ps. The data
inputs keep their slack, and their hold at FF rose by up to 7 ps with the AND in the path.

Trials
------

Every trial ran the whole flow to GDS and the power check in a folder of its own
(``build/NAME``, eight threads), with the own scripts frozen in a copy. Trials e1 to e6 and m0
use release 1.3's sources without the power patch, the others the power patch.

=========  ==========================================  =======  ======  =====  =====  ==========
Trial      Change                                      Clock    Full    Depth  Idle   Kept
                                                       buffers  mW      mW     mW
=========  ==========================================  =======  ======  =====  =====  ==========
e1         release 1.3's sources through ``make lp``   181      13.829  5.697  2.038  the same as
           with every lever off                                                       release 1.3
e2         downsizing                                  181      13.773  5.665  2.019  yes
m0         merging at 28 registers (291 gates)         342      14.198  6.113  2.245  no
b          merging at 14 registers, downsizing         359      14.117  5.900  2.084  no
e3         clusters of 14 sinks and 12 um              324      14.647  6.101  2.315  no
e4         merging at 14 into ICGx2                    349      14.073  5.874  2.064  no
e5         merging at 14 into ICGx3                    358      14.265  6.018  2.195  no
e6         leaves behind the unit gates to BUFx6f      181      13.895  5.909  2.274  no, +307
                                                                                      hold buffers
e7         power patch, downsizing                     252      14.029  5.218  1.205  no, 36 ps
                                                                                      late
e8         e7 with clusters of 40 um                   171      13.463  4.838  1.063  yes
e9         e8 without downsizing                       171      13.497  4.853  1.066  
f1         clusters of 40 um and 20 sinks              156      13.443  4.807  0.962  lp-layout-1
f2         f1 with merging at 14 into ICGx2            191      13.293  4.754  1.005  no, 24 ps
                                                                                      late
f3         f1 with flops and gates in downsizing       156      13.440  4.806  0.961  no
f4         f2 with clusters of 50 um                   181      13.318  4.821  1.061  no, port
                                                                                      register at
                                                                                      38.8 ps
f5         f1, hold repair after downsizing only for   156      13.332  4.749  0.954  lp-layout-2
           a hold miss
f6         f5 without downsizing                       156      13.360  4.761  0.955  credit
=========  ==========================================  =======  ======  =====  =====  ==========

``lp-a`` was started beside ``b`` and rebuilt with ``b``'s settings before its power check,
because both read the own scripts from one folder; its figures are ``b``'s and are left out.
The trials' own folders were used from ``e1`` on.

Sign-off
--------

``lp-record-2`` (``make lp-record``) is the configuration's record run, and its figures are in
``runs/signoff.csv``:

::

   OPEN  goals        4 of 5 items passed
           fail power_mw: 70.766 (at most 70.1) [open: ...]
   SIGNOFF OPEN gironde_smu_lp (not signed off): 28 passed; open: goals

Every other check passed: the locked bench, coverage and mutants on the patched RTL, equivalence
with the synthesis, the RTL check, the frozen ports, pins, pin order and outline of release
1.3's final DEF (0 changes), slack, electrical, IR, DRC and LVS. ``lp-record-1`` had given the
same on ``lp-layout-1`` at 70.875 mW. The excerpt is in ``runs/lp-record-2.txt``.

Own checks on ``lp-layout-2``: floorplan (release 1.3's outline, utilization band and 903 pins
on their edges in order), clock report (201.8, 146.4 and 115.4 ps, within 10 ps of release
1.3's), SLVT 0%, gating 98.50% with 97 flops behind the write gate and 32 behind the read gate,
isolation (every bit of the 14 data inputs behind an AND with its link's valid, and no gate
output changing while its valid is low), scan shift through all nine chains (5,127 flops),
reset four-state at RTL and netlist, and power: idle 7.2% and depth-only 35.6% within 13.0% and
50%, full load **13.332 mW over 12.72 mW (FAIL, listed in signoff/pending)**. The views read
back (READBACK PASS, outputs up to 15.0 ps pessimistic at SS and 9.7 ps at FF), and the LEF's
905 pins equal release 1.3's. ``make lp-ci-flow`` (placed netlist EQUIVALENT, early checks,
floorplan check) passed.

Open
----

* Full load is 13.33 mW, not 12.72. The levers of the plan reach the 129 flops that loaded
  without need, the idle payload and the tree's size, but most of full load is the clocks of
  the 4,669 flops behind the register-group gates (4.87 mW) and the logic (3.19 mW), which
  switch with the work itself. Gate merging, the one lever left on the gates, moved the tree
  out of its window every time.
* Isolation costs 0.18 mW at full load in the ANDs themselves.
* Hold repair pads every endpoint that meets hold narrowly, in the release's stages too; the
  scan-in hold buffers rose from 1,051 to 1,587 with the new tree.
* Mutant 26 of the draw (``rast_valid`` stuck at 1 on one isolation AND) survives: the bit's
  register loads only on a valid beat, so no port sees it, which is what isolation is for.
* Flat timing at a parent was not run, and the SRAM figures come from typical views only.

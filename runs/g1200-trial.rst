Speed grade 1200: trial at 832 ps
=================================

Run ``g1200-trial-1`` (``make g1200-trial THREADS=4``, build/g1200-trial) takes release 1.1's
sources (release 1.0's RTL with ECO 1's patch) through the release's own synthesis script
and placement scripts with the core clock at 832 ps, in release 1.1's outline and pins, with
scan flops, clock gates, 5% derates and the 30 ps setup uncertainty in, and LVT cells only.
Nothing of the grade is changed yet. The same target then ranks the endpoints against release
1.1's layout, runs one setup repair with SLVT allowed, estimates the IR drop at the floorplan
and at placement, and measures the power ratios on the placed netlist with the locked bench
at ``+period_ns=0.832``.

Synthesis gives 21,278 cells (5,127 registers, 7,126 um2) and estimates 832 ps as met with
7 ps to spare. The floorplan is 53.19% full. Timing-driven placement without repair ends at
-66.7 ps WNS and -2,637 ps TNS at SS, with clocks still ideal.

Ranked endpoints
----------------

Release 1.1's final layout (extracted, SS, func) has 624 endpoints with less than 168 ps of
slack, in 42 groups (``scripts/rank_endpoints.py``, bit indices folded). The table gives the
worst trial slack of each group at placement, first the groups that fail or come within
40 ps; 39 of the 624 endpoints are clock-gate pins whose names synthesis numbered anew.

==========  ============  =====  =======================================================
trial ps    release ps    ends   endpoint group
==========  ============  =====  =======================================================
-53.1       141.5         2      ``u_depth.u_resolve.rsv_addr_q[*]/D``
-24.7       111.7         2      ``u_depth.u_resolve.buffer_count_q[*]/D``
-3.8        70.1          56     ``u_sampler.g_lane[*].u_lane.u_filter.tap_weight[*]/D``
1.3         70.7          11     ``u_sampler.g_lane[*].u_lane.u_filter.result_visibility[*]/D``
13.6        137.0         2      ``u_depth.u_resolve.buffer_read_q[*]/D``
14.0        164.2         1      ``u_depth.u_resolve.rsv_last_q/D``
15.8        109.0         40     ``u_sampler.g_lane[*].u_lane.u_convert.base_q[*]/D``
16.8        126.4         1      ``u_sampler.u_issue.miss_valid/D``
23.0        113.4         3      ``u_sampler.g_lane[*].u_lane.u_convert.increment_q/D``
25.7        62.8          256    ``u_depth.u_test.d3_data_q[*]/D``
29.3        132.0         3      ``u_sampler.g_lane[*].u_lane.miss_held/D``
34.9        110.1         3      ``u_sampler.g_lane[*].u_lane.bank_valid/D``
38.0        64.2          49     ``u_depth.u_test.clockgate/ENA`` (D2's compare into the D3 gates)
==========  ============  =====  =======================================================

Outside those 624, the trial fails at 128 more endpoints, all in the resolve's output stage
behind ``rsv_ready``: ``rsv_addr_q`` (-66.7 ps, 25 ends), ``rsv_data_q`` (-49.9 ps, 102 ends)
and ``buffer_count_q`` (-44.5 ps). D2's compare (+38.0 ps into the D3 gates, +25.7 ps into
``d3_data_q``) and S3's crossbar (into ``base_q``, +15.8 ps) keep their one cycle. The
lane filter's tap weights, which the plan named first for an RTL change, miss by 3.8 ps at
one endpoint of 56 before any repair.

Port paths of finding G2
------------------------

At placement with ideal clocks (``analysis/place/port_paths.txt``):

===============================================  ==========  =====================
path                                             trial ps    release 1.1 (plan)
===============================================  ==========  =====================
``rsv_ready`` into ``rsv_addr_q[14]``            -66.7       +117
``scan_en`` into ``u_fill.beat_data[96]`` (SE)   +30.5       +113
``core_rst_n`` into ``u_regs.read_hold[7]``      +73.6       +143
``rsv_valid_q`` to ``rsv_valid``                 +42.0       +164
===============================================  ==========  =====================

The ``rsv_ready`` path spends 550 ps outside the block, then an OR2 and an AND2 (the load and
pop terms), a chain of repair inverters, and an OA332, an inverter and an AO21 in front of
each output register, whose 158 flops the placer spread over the south-west quarter (one
wire took 122 ps). The other three pass at placement but lose the tree's latency and derates
after clock tree synthesis, as the plan expects.

SLVT, IR drop and power
-----------------------

One setup repair with SLVT open (``trial_repair.tcl``) brings WNS from -66.7 ps to +2.1 ps
and turns 3,822 of 22,275 cells (17.16%) into SLVT, most of them off the failing paths.

The IR estimate (``ir_estimate.tcl``) loads the grid at the plan's 80.5 mW: 16.5 mW of cells
spread by area and 8 mW on each SRAM (its 3 mW and its view's own power at 1.2 GHz). On
release 1.1's grid it drops 3.26% on VDD and 3.13% on VSS at the floorplan, 3.28% and 3.15%
at placement, and 3.27% and 3.14% on release 1.1's routed layout, where the sign-off read
2.67% at its 70.9 mW. The worst points are the tile-bank macros (22.9 mV), against 8 to 11 mV
in the cells around them.

The locked bench on the placed netlist at 832 ps, without wires: idle 1.508 mW, 13.5% of the
workload's 11.208 mW, and depth-only 4.346 mW, 38.8%.

Decision
--------

- Cells: LVT stays the base. SLVT goes only to a second repair pass after an LVT pass, at
  placement and after the clock tree, so that the share stays far below 17%.
- Port paths: the resolve's output registers go into rows at their pins on the south edge,
  and the registers behind ``rsv_ready`` are clocked just after the tree's mean, since the
  input's budget counts from that mean and the tree reaches these registers early.
  ``rsv_ready`` keeps its same-cycle enable. ``scan_en`` and ``core_rst_n`` keep the repair's
  buffer trees, checked after placement and after the tree.
- RTL: no change. No failing group has logic depth that cells cannot reach: the tap weights
  miss by 3.8 ps before repair, and the resolve's stage is a port path.
- Layout: pins copied from release 1.1's final DEF, the macro places and keep-outs as they
  are, and a denser grid below M8, judged by the same IR estimate on the floorplan.

Not run in the trial: clock tree, routing, sign-off. The tap-weight split over S1 to S4 was
not written.

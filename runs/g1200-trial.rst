Speed grade 1200: trial at 832 ps
=================================

``make g1200-trial THREADS=4`` (build/g1200-trial) takes release 1.1's sources (release
1.0's RTL with ECO 1's patch) through the release's own synthesis script and placement
scripts with the core clock at 832 ps, in release 1.1's outline and pins, with scan flops,
clock gates, 5% derates and the 30 ps setup uncertainty in, and LVT cells only. Nothing of
the grade is changed. The same target then ranks the endpoints against release 1.1's layout,
runs one setup repair with SLVT allowed, estimates the IR drop at the floorplan and at
placement, and measures the power ratios on the placed netlist with the locked bench at
``+period_ns=0.832``.

The first run, ``g1200-trial-1``, is void. Synthesis reads constraints only from the folder
of the file it is given, and the grade's ``func.sdc`` sources the release's interface files
from ``constraints/``. Synthesis warned and went on with the clocks alone:

.. code-block:: text

   Warning: [SDC-002] grades/1200/constraints/func.sdc:8: couldn't read
     "grades/1200/constraints/../../../constraints/derates.sdc": no such file in the folders that may be read
   Note: [SDC-006] 901 port bits have no input or output delay ... so their logic is built for area
   Note: [SEQ-011] module gironde_smu: 564 clock gates for 3556 bits ... 738 with a late or untimed enable

Its placement missed by 66.7 ps behind ``rsv_ready`` and held 77% of the flops behind clock
gates. Synthesis now reads a copy of the release's constraints with the grade's clocks laid
over them (``build/g1200/constraints``), and the figures below are from ``g1200-trial-2``.

Synthesis gives 20,204 cells (5,127 registers, 7,046 um2, 733 clock gates for 4,669 bits)
and estimates 832 ps as met with 3 ps to spare. The floorplan is 52.64% full. Timing-driven
placement without repair ends at +19.7 ps WNS and no TNS at SS, with clocks still ideal.

Ranked endpoints
----------------

Release 1.1's final layout (extracted, SS, func) has 624 endpoints with less than 168 ps of
slack, in 44 groups (``scripts/rank_endpoints.py``, bit indices folded). Every one is found
in the trial, and none fails. The groups with the least trial slack:

==========  ============  =====  ==============================================================
trial ps    release ps    ends   endpoint group
==========  ============  =====  ==============================================================
+29.3       70.1          56     ``u_sampler.g_lane[*].u_lane.u_filter.tap_weight[*]/D``
+33.3       70.7          11     ``u_sampler.g_lane[*].u_lane.u_filter.result_visibility[*]/D``
+41.2       126.4         1      ``u_sampler.u_issue.miss_valid/D``
+44.8       111.7         2      ``u_depth.u_resolve.buffer_count_q[*]/D`` (behind ``rsv_ready``)
+46.3       164.2         1      ``u_depth.u_resolve.rsv_last_q/D``
+47.3       132.0         3      ``u_sampler.g_lane[*].u_lane.miss_held/D``
+47.6       155.0         2      ``fill_req_addr[*]`` (output)
+49.4       93.2          4      ``u_depth.u_test.d3_write_q[*]/D``
+50.0       62.8          256    ``u_depth.u_test.d3_data_q[*]/D`` (D2's compare)
+63.7       76.1          36     ``u_sampler.g_lane[*].u_input.clockgate/ENA``
+67.5       64.2          49     ``u_depth.u_test.clockgate/ENA`` (D2's compare into the gates)
+74.1       109.0         40     ``u_sampler.g_lane[*].u_lane.u_convert.base_q[*]/D`` (S3's crossbar)
==========  ============  =====  ==============================================================

Outside those 624, four endpoints have less than 40 ps: a lane's ``u_input.req_ready``
(+19.7 ps, the worst of the trial), ``rsv_data[*]`` (+32.1 ps) and ``rsv_addr[*]`` (+36.6
ps) at their outputs. D2's compare and S3's crossbar keep their one cycle with 50 ps and
more. The lane filter's tap weights, which the plan named first for an RTL change, keep
29.3 ps before any repair.

Port paths of finding G2
------------------------

At placement with ideal clocks (``analysis/place/port_paths.txt``):

====================================================  ==========  ==================
path                                                  trial ps    release 1.1
====================================================  ==========  ==================
``rsv_ready`` into ``buffer_count_q[2]``              +44.8       +117
``scan_en`` into ``u_depth.u_test.flags_q[32]`` (SE)  +45.3       +113
``core_rst_n`` into ``u_regs.read_hold[24]``          +73.5       +143
``rsv_valid_q`` to ``rsv_valid``                      +112.2      +164
====================================================  ==========  ==================

The tree's latency and its 5% derates still come on top of these, since each input's budget
counts from the registers' mean arrival while the capture registers may sit early on the
tree. ``scan_en`` also reaches the ``cfg_clk`` flops' SE pins as a crossing bounded to
832 ps, whose input delay counts from that mean as well (+135.6 ps here).

SLVT, IR drop and power
-----------------------

One setup repair with SLVT open (``trial_repair.tcl``) takes WNS from +19.7 ps to +32.1 ps
and puts 870 of 20,930 cells (4.16%) into SLVT, mostly to reach the repair's own margin.

The IR estimate (``ir_estimate.tcl``) loads the grid at the plan's 80.5 mW: 16.5 mW of cells
spread by area and 8 mW on each SRAM (its 3 mW and its view's own power at 1.2 GHz). On
release 1.1's grid it drops 3.26% on VDD and 3.13% on VSS at the floorplan and 3.27% and
3.14% at placement, as on release 1.1's routed layout (3.27% and 3.14%), where the sign-off
read 2.67% at its own 70.9 mW. The worst points are the tile-bank macros (22.9 mV), against 8
to 11 mV in the cells around them.

The locked bench on the placed netlist at 832 ps, without wires or clock tree: idle 0.729 mW,
6.7% of the workload's 10.905 mW, and depth-only 3.608 mW, 33.1%. The clock tree is most of
the idle power in a routed layout, so these ratios only bound the data path.

Decision
--------

- Cells: LVT stays the base. SLVT goes only to a second repair pass after an LVT pass, at
  placement and after the clock tree, and the ECO rounds, so that the share stays near what
  the paths need.
- Port paths: the resolve's output registers go into rows at their pins on the south edge.
  Registers behind ``rsv_ready`` that the tree clocks early get a buffer on their leaf net
  if they miss after the tree. ``rsv_ready`` keeps its same-cycle enable. ``scan_en`` and
  ``core_rst_n`` keep the repair's buffer trees, checked after placement and after the tree.
- RTL: no change. No group fails, and the tap weights keep 29.3 ps before repair.
- Layout: pins copied from release 1.1's final DEF, the macro places and keep-outs as they
  are, and a denser grid below M8, judged by the same IR estimate on the floorplan.
- Synthesis: judged at placement, the release's script against an estimate aimed at less
  than the full period, since the trial's estimate saw only 3 ps to spare.

Not run in the trial: clock tree, routing, sign-off. The tap-weight split over S1 to S4 was
not written.

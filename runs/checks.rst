Checks beyond sign-off: threshold mix, clock gating, power, isolation, scan and reset
=====================================================================================

The sign-off command does not measure six of the block's targets, so each has a make target
of its own in ``mk/checks.mk``. Every target exits non-zero on a miss and also when it
cannot run (a missing file, register or section, a failed bench, a crash of the simulator).
By default the targets read the final layout: ``build/final/gironde_smu.v`` and ``.def``,
and the TT SPEF of the hand-off views. ``CHECK_NETLIST``, ``CHECK_DEF`` and ``CHECK_SPEF``
point them at another stage.

``make eco1-checks`` runs the same targets on ECO 1's layout: its netlist, DEF and views' TT
SPEF, its chain log (``CHECK_SCAN_RECORD``), the patched bench (``CHECK_BENCH``) and the patched
RTL, with the results in ``build/eco1/checks``. Their figures are in the ECO's run record.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it measures
   * - ``check-vt``
     - SLVT share of the placed standard cells of the DEF, taps, fillers and decaps left out (at most 25%)
   * - ``check-gating``
     - Share of flip-flops whose clock pin traces back through buffers and inverters to a clock gate's output (at least 90%)
   * - ``check-power``
     - Standard-cell power (total less macros) of the idle and depth-only runs as shares of the workload run's (at most 15% and 50%), and the port traffic that each run's window holds
   * - ``check-isolation``
     - Changes of the operand registers of the four depth converters and of each lane's filter multipliers in cycles whose stage holds no valid operand
   * - ``check-scan``
     - Shift simulation of all nine chains against the chains traced in the DEF
   * - ``check-reset-x``
     - Four-state power-up of the RTL and the netlist, then every control output known at every edge

How they work
-------------

Power and isolation share the activity. The netlist is simulated by the simulator in four
states with the kit's behavioural cell models and without their specify blocks.
``scripts/check_sim_models.py`` copies those models at run time under the LVT and SLVT cell
names, and gives the flop outputs 10 ps so that a flop behind a deeper branch of a zero-delay
clock tree still samples the old value. The harness ``tests/power/power_harness.sv``
instantiates the testbench unchanged, reads the window edges that the bench sets before its
window opens, and dumps the whole design over exactly that window. ``scripts/check_activity.py``
then requires ``BENCH PASS`` and the bench's own ``FIGURE power_start_ns``/``power_end_ns``,
and cuts the dump before ``$dumpoff``, because the unknown values written there and the later
time stamps would stretch the window and count as switching. OpenSTA reads the TT Liberty,
the netlist, the functional constraints, the SPEF and the dump (``read_vcd -scope``) and
reports power. At least 95% of the pins must have activity.

The harness also counts the traffic at the block's ports in each window, so that a run's
power can be read against what the block did in it. Every valid and ready is sampled half a
cycle before the rising edge that takes the transfer, and the transfer counts when that edge
lies inside the window, which gives the same 1,024 edges as the dump. A lookup result counts
as a hit when no fill was requested or answered between the lookup's acceptance and its result,
and as a miss otherwise, as the bench times its hits. Results return in order within a lane, so
a count of awaited lookups per lane is enough to pair them. An unknown valid or ready, a core
reset inside the window or a result with no lookup awaited stops the simulation with an error.
The harness prints one ``POWER TRAFFIC`` line, and ``check_power.py`` fails when that line is
missing or not understood, when its cycles do not fill the window, or when a window does not
hold the traffic that its run stands for:

==============  =================  ========================
Run             Fragments a cycle  Lookups, results a cycle
==============  =================  ========================
``workload``    4                  ``LANES`` (3)
``depth_only``  4                  0
``idle``        0                  0
==============  =================  ========================

No window may hold a miss, a resolve beat or a fill request or beat. The rates are the
specification's throughput, four fragments and one lookup per lane in every cycle, with no
bank conflict, miss or resolve collision.

The isolation check finds each operand register by its RTL name, which synthesis keeps ahead
of the ``$`` suffix, and reads its value as the complement of the scan flop's QN. The valid
of each stage comes from register names as well:

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Consumer
     - Operand registers
     - Valid in the same cycle
   * - depth converter ``k``
     - ``u_depth.u_test.d1_depth_q[32k+31:32k]``
     - ``u_depth.u_test.d1_valid_q`` and ``d1_mask_q[k]``
   * - filter multipliers, lane ``L``
     - ``u_sampler.g_lane[L].u_lane.bank_fraction_u`` and ``bank_fraction_v``
     - ``u_sampler.g_lane[L].u_lane.bank_valid``

A change of an operand register at a clock edge is a miss when the stage's valid after that
edge is not 1. The check also traces every data input of each converter's cells back through
buffers and inverters and fails if any comes from a cell other than its operand registers.
Besides the three power windows it reads a dump of the whole workload run (the design's own
nets only), whose warm-up, misses and unpaired lanes put idle cycles between valid ones. The
power windows alone never show a stage switching between valid and idle.

The scan check traces each chain in the DEF from ``scan_in[i]`` to ``scan_out[i]`` through
any buffers and inverters, and compares the lengths with the placement log's
``scan chain N: L flops`` lines. Every scan flop must be in exactly one chain. The shift
simulation (``tests/scan/scan_harness.sv``) runs both clocks at 10 ns with ``scan_en`` high
and pushes a different pseudo-random stream into each chain for twice the longest chain. From
the last load edge on it compares every flop's output with the bit that its position in the
DEF predicts, taking one inversion per flop (the kit's scan flop has only QN), and it compares
each ``scan_out`` with the bit shifted in ``L - 1`` edges earlier. Two neighbours that swapped
places still match at about half of the edges, which is why every edge is compared.

The reset check (``tests/reset/reset_harness.sv``) holds both resets for 8 ``cfg_clk`` cycles
with both clocks running and the cfg clock at an unrelated phase, leaves every data input
unknown and every valid, request and ready input low, and then checks ``rast_ready``,
``reg_ack``, ``rsv_valid``, ``rsv_last``, ``fill_req_valid``, ``tex_req_ready`` and
``tex_rsp_valid`` after each of 64 core and 16 cfg edges.

Results
-------

Two layouts were checked. The placed LANES = 2 design is ``make place`` (17,644 placed
standard cells, 4,559 flops). The routed LANES = 3 design is the first layout taken to GDS
(24,983 cells, 5,126 flops, described in "Sign-off of the first routed layout"). Its inputs
were copied to a scratch folder and passed in through the variables above.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 14 14

   * - Target
     - Layout
     - Figure
     - Limit
     - Verdict
   * - ``check-vt``
     - placed, LANES = 2
     - 0.00% SLVT
     - 25%
     - pass
   * - ``check-vt``
     - routed, LANES = 3
     - 0.00% SLVT
     - 25%
     - pass
   * - ``check-gating``
     - placed, LANES = 2
     - 95.59% (4,358 of 4,559)
     - 90%
     - pass
   * - ``check-gating``
     - routed, LANES = 3
     - 96.00% (4,921 of 5,126)
     - 90%
     - pass
   * - ``check-power``
     - placed, LANES = 2, no SPEF
     - idle 7.5%, depth-only 41.4%
     - 15%, 50%
     - pass
   * - ``check-power``
     - routed, LANES = 3, TT SPEF
     - idle 20.5%, depth-only 45.4%
     - 15%, 50%
     - miss (idle)
   * - ``check-isolation``
     - placed, LANES = 2
     - 1 change without valid
     - none
     - miss
   * - ``check-isolation``
     - routed, LANES = 3
     - 1 change without valid
     - none
     - miss
   * - ``check-scan``
     - placed, LANES = 2
     - 9 chains, 4,559 flops
     - in order
     - pass
   * - ``check-scan``
     - routed, LANES = 3
     - 9 chains, 5,126 flops
     - in order
     - pass
   * - ``check-reset-x``
     - RTL and placed, LANES = 2
     - 0 unknown in 80 checks
     - none
     - pass
   * - ``check-reset-x``
     - RTL and routed, LANES = 3
     - 0 unknown in 80 checks
     - none
     - pass

All 46 ungated flops of the cfg domain belong to the register port (32 of them in
``wdata_in``), so that domain is 60.7% gated. In the core domain, 128 of the 159 ungated flops
of the routed layout are the configuration registers and the read data hold in ``u_regs``.
The other 31 are valid, ready and busy flags, pointers and synchroniser stages.

Power of the placed LANES = 2 netlist, 1,024 core cycles per window, TT Liberty, without
parasitics (``CHECK_SPEF`` empty), in mW::

   run                  window ns  cells mW      seq     comb    clock   macros  parasitics
   workload        248.0-  1272.0    7.0482   3.8088   2.2399   0.9997  33.3286  none
   depth_only      116.0-  1140.0    2.9152   1.5750   0.9702   0.3700  33.3284  none
   idle            192.0-  1216.0    0.5310   0.4300   0.0535   0.0474  33.3112  none

The macro figures rest on the SRAMs' typical-only views and are estimates. They are not part
of the ratios. A first version of the harness left the dump running to the end of each run
and gave a depth-only ratio of 60.4%, because the workload's window was diluted more than the
depth-only one. Cutting the dump at the window's end gave the 41.4% above. Figures move by
about 0.1% between harness versions, since the bench's stimulus follows the simulator's
event order.

Isolation in the same placed run, in cycles of each window::

   run          group                         cycles   valid  changes  changes without valid
   workload     depth converter 0               1023    1023      992                      0
   workload     filter multipliers, lane 0      1023    1023     1024                      0
   depth_only   depth converter 0               1023    1023     1000                      0
   idle         depth converter 0               1023       0        0                      0
   workload_run depth converter 0               2161    1224     1189                      0
   workload_run filter multipliers, lane 0      2161    1527     1525                      1
                first at 115.510 ns

The other converters and lane 1 look alike, and the converters are fed by their 32 operand
registers only.

Miss: filter multiplier inputs on a cache miss
----------------------------------------------

The filter's weight multipliers take ``bank_fraction_u`` and ``bank_fraction_v``. These load
on ``bank_load``, which follows ``bank_read``, and the issue logic reads the banks for every
group that leaves S2, hit or miss. ``bank_valid`` only becomes 1 for a hit, so on a miss the
multiplier inputs change while S3 holds no valid operand. The product is computed and thrown
away. In the whole workload run this happens once (lane 0, the first lookup of the warm-up).
The random run with seed 1, checked the same way by hand, shows it 310 times in lane 0 and
294 times in lane 1. Loading the fraction registers only when the group hits would remove it.
The RTL is left as it is, and ``check-isolation`` fails until it changes.

Checks seen to fail
-------------------

Each check was run once on an input known to be bad. The bad inputs were made in a scratch
folder from the placed LANES = 2 design and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Target
     - Bad input
     - Result
   * - ``check-vt``
     - the DEF with every third logic cell renamed to its SLVT twin
     - FAIL, 33.33% SLVT
   * - ``check-gating``
     - the netlist with every scan flop's CLK tied to ``core_clk``
     - FAIL, 0.00% gated
   * - ``check-power``
     - the workload's report given as the idle run
     - FAIL, idle at 100.0% of full load
   * - ``check-power``
     - the idle log of run ``final-stage-dates`` given as the workload's, a window with no workload traffic
     - FAIL, 0 fragments, 0 lookups and 0 results in 1,024 cycles
   * - ``check-power``
     - a workload log of the same layout from the harness as released, which does not count
     - FAIL, no window traffic line
   * - ``check-isolation``
     - the whole workload run itself
     - FAIL, 1 change without valid
   * - ``check-scan``
     - the netlist with flops 10 and 11 of chain 0 swapped by reconnecting their scan inputs
     - FAIL, 532 mismatches at positions 10 and 11
   * - ``check-reset-x``
     - the harness with ``+reset_cycles=0`` (resets released before the first edge)
     - FAIL, 80 of 80 checks unknown

The swap first passed, because the check then compared the flops at the last load edge only
and the two neighbours happened to hold matching bits there. Every edge has been compared
since.

Routed layout: power and isolation with a LANES = 3 bench
---------------------------------------------------------

The testbench is written for LANES = 2 and checks the id register against it, so it cannot
drive the routed LANES = 3 netlist, and ``make check-power`` cannot run there yet. To get the
routed figures anyway we ran the same commands by hand on a scratch copy of the bench in
which only ``localparam int LANES`` was changed to 3. All three runs ended in ``BENCH PASS``
on the routed netlist with its clock tree, and every one of the 101,609 pins had activity.
The SPEF is the TT extraction of the sign-off run. Figures in mW::

   run                  window ns  cells mW      seq     comb    clock   macros  parasitics
   workload        271.0-  1295.0   14.0939   5.4088   4.8348   3.8501  33.3286  TT.spef
   depth_only      116.0-  1140.0    6.4054   1.8406   2.7465   1.8182  33.3284  TT.spef
   idle            192.0-  1216.0    2.8882   0.4796   1.6379   0.7706  33.3112  TT.spef
   FIGURE power_ratio_idle_pct 20.5
   FIGURE power_ratio_depth_only_pct 45.4
   FAIL: power ratios over their limits: idle 20.5% > 15%

The idle run misses the specification's 15%. We split its standard-cell power by the kind of
cell, with OpenSTA's power of each instance in the same session:

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Cells
     - Count
     - Idle, mW
     - Workload, mW
   * - input, hold and repair buffers (``input*``, ``hold*``, ``rebuffer*``, ``output*``)
     - 4,652
     - 1.488
     - 1.552
   * - ``core_clk`` tree above the clock gates
     - 45
     - 0.522
     - 0.522
   * - flops
     - 5,126
     - 0.480
     - 5.409
   * - SRAM clock buffers
     - 8
     - 0.173
     - 0.173
   * - other logic
     - 
     - 0.150
     - 3.283
   * - clock gates
     - 735
     - 0.060
     - 1.646
   * - tree below the gates and ``cfg_clk`` tree
     - 136
     - 0.015
     - 1.509

Half of the idle power is in the buffers between the data inputs and their first flops. The
bench drives random data on every idle link, as a real sender may, and the 578 input buffers
and 2,038 of the 3,332 hold buffers sit on those paths (556 behind ``fill_rsp_data`` and 461
behind ``rast_depth`` alone), so they switch almost as much in idle as under full load. The input flops themselves load only with a valid beat, so nothing behind
them moves. The ungated top of the clock tree and the SRAM clock buffers add another 0.70 mW
that runs whatever the traffic. A smaller hold repair on the input paths (the inputs' minimum
delay of 0 against about 200 ps of clock latency is what asks for it) or clock latency taken
out of those paths would address the larger part. The placed netlist's 7.5% came from a
design without input, hold or clock tree buffers, so it is not a measure of the layout.

The isolation figures of the routed netlist match the placed one's: the converters are fed by
their operand registers only, the three power windows show no change without a valid operand,
and the whole workload run shows one, in lane 0 at 115.510 ns (the miss described above).

Not run
-------

``make check-power`` and ``make check-isolation`` have not run on the routed layout through
make, because of the bench's LANES. The figures above come from the hand-run commands with
the scratch bench. The shift simulation of the routed netlist passed also with the cell
models' flop outputs at zero delay, so the 10 ps has not yet been seen to matter. Hold and
setup are not part of these simulations, which run without delays.

Final layout
------------

``make signoff`` rebuilt the block with the hold cells at the data inputs
(runs/input-hold.rst) and ran every check target on the final netlist, DEF and TT SPEF:

=====================  =============================================  ==========  =========
Target                 Figure                                         Limit       Verdict
=====================  =============================================  ==========  =========
``check-vt``           0.00% SLVT                                     25%         pass
``check-gating``       96.00% of flops behind clock gates             90%         pass
``check-power``        idle 13.9%, depth-only 41.1% of workload       15%, 50%    pass
``check-isolation``    no operand change without a valid operand                  pass
``check-scan``         all nine chains shift in order, 5,126 flops                pass
``check-reset-x``      80 control outputs checked, none unknown                   pass
=====================  =============================================  ==========  =========

The power figures were 1.860 mW idle, 5.496 mW depth-only and 13.380 mW for the workload,
standard cells only, from the bench's power windows. The idle margin is 1.1 points, and most
of what is left there is the clock tree's top and the input registers of ``fill_rsp_data``.

What the power windows hold
---------------------------

Run ``final-stage-dates`` rebuilt the release from synthesis and ran ``check-power`` and
``check-isolation`` on its final netlist with the TT SPEF of its views (run record "Final
stage from committed inputs only"). The final DEF is the release's byte for byte. Counts over
each window, with the rate per cycle in parentheses:

==================  ================  ================  ================
Counted             ``workload``      ``depth_only``    ``idle``
==================  ================  ================  ================
window, ns          271 to 1,295      116 to 1,140      192 to 1,216
cycles              1,024             1,024             1,024
quads accepted      1,024 (1.000)     1,024 (1.000)     0
fragments           4,096 (4.000)     4,096 (4.000)     0
lookups accepted    3,072 (3.000)     0                 0
lookup results      3,072 (3.000)     0                 0
hits, misses        3,072, 0          0, 0              0, 0
resolve beats       0                 0                 0
fill requests       0                 0                 0
fill beats          0                 0                 0
standard cells      13.465 mW         5.534 mW          1.872 mW
share of workload                     41.1%             13.9%
==================  ================  ================  ================

The workload window is the sustained state. Every cycle takes a fully covered quad and one
lookup in each of the three lanes, the results leave at the same rate, every one of them a
hit, and neither the resolve nor the fill link moves. The four fills of the warm-up are over
before the window opens, and the tile is closed only after it ends, so the window holds no
miss and no resolve collision. We therefore kept the bench's window, which the sign-off's own
power check also reads (271 to 1,295 ns). The depth-only window is the depth pass at the same
full rate with the sampler idle, and the idle window holds no transfer at all.

The ratios are the released ones, 13.9% and 41.1%, and ``check-isolation`` passed with no
operand change without a valid operand. The milliwatt figures differ from those above because
they come from the released layout, with the ECO round's 637 hold buffers (run record "ECO
round timed with its extraction read back"). The counting does not disturb the simulation.
The same three runs with the harness as released gave dumps identical byte for byte and the
same 13.4654, 5.5335 and 1.8721 mW.

The hit and miss split was also compared with the bench's once. A scratch copy of the harness
that counts from reset to the end of the workload run gave 4,576 lookups, 4,572 hits and 4
misses, 4 fill requests and 32 fill beats, 128 resolve beats and 1,225 quads, which agrees
with the bench's own count of 4,572 timed hits among 4,576 lookups. That copy is not kept.

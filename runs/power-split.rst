Standard-cell power by kind of cell
===================================

The power recovery on the compact outline sizes each lever from a split of release 1.3's power
by kind of cell, in the three runs of the power check. ``make power-split`` makes that split for
one routed layout. ``scripts/power_split.tcl`` reads the layout in OpenSTA exactly as
``check-power`` does (TT libraries, ``constraints/func.sdc``, the final netlist, the TT SPEF of
the views and the VCD window of the run) and writes the power of every instance.
``scripts/power_split.py`` then sorts every instance into a kind, using the netlist's
connections, and writes one table for the layout with all three runs. OpenSTA books the
switching power of a net to the cell that drives it, so a clock gate carries its gated net, a
buffer the net it drives and a flop its output net.

The kinds must add up to the power check's standard cells (Sequential, Combinational and Clock
of the run's report) within 0.5%, or the split fails. It also fails on an instance that fits no
kind, on a kind that every layout of the block has and this one lacks, on a line of the report
that it cannot read, on a report without its closing instance count, and on a missing file.
``make power-split-test`` shows it failing on a report cut short and on a corrupted one
(``tests/cases/power_split``). In all nine runs below the kinds add up to the power check's
figure to the fourth decimal.

Kinds of cell
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Kind
     - How the split finds it
   * - flops
     - Every flop, by the clock path from its port. The 97 write-loaded configuration
       registers (``u_regs.cfg_*`` without ``cfg_invalidate``) and the 32 bits of
       ``read_hold`` have rows of their own, the rest are split into ungated, behind a unit gate
       only and behind a register-group gate.
   * - clock gates
     - Unit gates are the ``u_icg`` cells of ``smu_clock_gate``. Gates under ``u_write_gate`` or
       ``u_read_gate`` are strobe gates. Every other gate is a register-group gate.
   * - clock tree
     - Buffers reached from a clock port through buffers alone, by the nearest gate above them.
       A buffer whose fan-out ends at macro clock pins only is an SRAM clock buffer.
   * - port buffers
     - The ``input`` and ``output`` buffers of the port buffering, traced to their port through
       buffers (a hold buffer may stand between a port and its buffer).
   * - isolation gates
     - AND cells with one input from a data input and another from a valid or other control
       input, each through buffers alone, so a hold buffer may stand between the port buffer
       and the gate.
   * - hold buffers
     - By the path they serve: inside the cone of a data input before its first flop, into a
       scan-in pin only, behind another input, or else register to register.
   * - logic
     - Cells of synthesis, by unit (``u_regs``, ``u_depth``, ``u_sampler`` and the level below).
   * - others
     - Repair buffers, tie cells, the spare pool (``spare_*``), the ECO hooks, taps and fill.

Data inputs are all inputs but the clocks, resets, ``scan_en``, ``scan_in``, the valids
(``rast_valid``, ``reg_req``, ``tex_req_valid``, ``fill_rsp_valid``) and the readies
(``rsv_ready``, ``fill_req_ready``).

Release 1.3
-----------

``make power-split POWER_SPLIT_LAYOUT=build/compact POWER_SPLIT_NAME=release-1.3``, from
``build/compact/checks/power``. Standard cells in mW at TT:

================================================  ======  ========  ==========  ======
Kind                                              Cells   Workload  Depth-only  Idle
================================================  ======  ========  ==========  ======
flops behind a register-group gate                4,669   4.915     1.473       0.264
flops behind a unit gate only                     252     0.314     0.190       0.001
configuration registers, write-loaded             97      0.124     0.124       0.124
read data hold                                    32      0.041     0.041       0.041
other ungated flops (31 core, 46 cfg)             77      0.061     0.061       0.055
register-group gates with their gated nets        733     1.625     0.498       0.057
unit gates                                        5       0.015     0.004       0.002
tree above the gates (53 core, 6 cfg)             59      0.526     0.526       0.526
tree below the unit gates                         113     1.463     0.618       0.001
tree below the register-group gates               15      0.112     0.000       0.000
SRAM clock buffers                                8       0.174     0.174       0.174
port buffers of the data inputs                   562     0.233     0.310       0.334
other port buffers                                334     0.045     0.001       0.000
hold buffers behind a data input                  674     0.219     0.263       0.300
hold buffers into a scan-in pin                   1,051   0.196     0.039       0.002
hold buffers, register to register and other      715     0.112     0.097       0.001
repair buffers                                    859     0.437     0.163       0.002
logic                                             13,682  3.217     1.117       0.157
tie cells                                         267     0.000     0.000       0.000
all standard cells (taps and fill apart)          24,204  13.829    5.697       2.038
================================================  ======  ========  ==========  ======

Against the plan's split of release 1.0's first routed layout, flops (5.45 mW), logic
(3.22 mW), the register-group gates (1.63 mW), the tree below the gates (1.58 mW) and the tree
top (0.53 mW) have hardly moved. Input, hold and repair buffers fell from 1.6 to 1.24 mW with
the hold cells at the inputs. Note that the port buffers of the data inputs draw more in idle
than at full load, since the bench drives new payload on every idle cycle.

The logic by unit, with the three lanes added up (mW):

=================================  ======  ========  ==========  ======
Unit                               Cells   Workload  Depth-only  Idle
=================================  ======  ========  ==========  ======
``u_sampler.g_lane[*].u_lane``     5,248   2.102     0.003       0.003
``u_sampler.g_lane[*].u_input``    504     0.121     0.147       0.147
``u_sampler``, the rest            2,671   0.024     0.002       0.002
``u_depth.u_test``                 3,172   0.861     0.871       0.002
``u_depth``, the rest              1,320   0.091     0.094       0.001
``u_regs``                         406     0.000     0.000       0.000
top level                          361     0.019     0.000       0.000
=================================  ======  ========  ==========  ======

In idle the logic draws 0.157 mW. Of that, 0.147 mW is in the 250 cells that the data inputs
feed before their first flop, and all of it in the 240 of them in the lookup input stages.

Sizes of the levers
-------------------

Figures from the same runs. A saving is at most the power of the cells that a lever touches.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Cells a lever touches (release 1.3, mW)
     - Cells
     - Workload
     - Depth-only
     - Idle
   * - Hold buffers behind data inputs
     - 674
     - 0.219
     - 0.263
     - 0.300
   * - Logic fed by data inputs before their first flop
     - 250
     - 0.113
     - 0.163
     - 0.147
   * - First flops behind data inputs (whole flop)
     - 957
     - 1.310
     - 0.493
     - 0.265
   * - Port buffers of the data inputs (ahead of an isolation gate)
     - 562
     - 0.233
     - 0.310
     - 0.334
   * - Write-loaded configuration registers, and their share of the leaf clock nets
     - 97
     - 0.192
     - 0.192
     - 0.192
   * - Read data hold, and its share of the leaf clock nets
     - 32
     - 0.061
     - 0.061
     - 0.061
   * - Register-group gates and the tree below them
     - 748
     - 1.738
     - 0.498
     - 0.057
   * - Ungated tree top (both clocks)
     - 59
     - 0.526
     - 0.526
     - 0.526
   * - SRAM clock buffers
     - 8
     - 0.174
     - 0.174
     - 0.174

The share of a leaf clock net is the power of its buffer divided by the number of sinks on the
net. In idle nearly all of the first flops behind the data inputs sit behind closed gates, so
their 0.265 mW is the internal power of their data pins as the payload changes.

Input isolation stops everything behind the port buffers, which in idle is up to 0.71 mW (hold
buffers 0.300, logic 0.147 and the first flops' data pins 0.265), less what the AND gates draw
on their toggling inputs. The port buffers stay ahead of the gates and keep switching (0.334
mW). The strobe gates on the configuration registers and the read data hold are worth at most
0.25 mW in every run, less the two gates. At 12.72 mW of full load the idle target of 13.0% is
1.654 mW, 0.384 mW under today's 2.038 mW, so the two idle levers together have room to spare.
For full load, the register-group gates with the tree below them draw 1.74 mW, the tree below
the unit gates 1.46 mW, the repair buffers 0.44 mW and the hold buffers on scan paths 0.20 mW.

The hold chains behind the data inputs are also longer than the hold margin needs. In our own
timing of the final netlists on the views' SPEF (``constraints/func.sdc``, propagated clocks),
the worst hold slack at FF from each input bus to its first flops is:

===================  ===========  ===========  ==========
Input bus            Release 1.1  Release 1.3  Spare base
===================  ===========  ===========  ==========
``rast_depth``       +7.7 ps      +23.9 ps     +25.6 ps
``rast_tile``        +8.4 ps      +25.0 ps     +24.5 ps
``tex_req_ref``      +10.1 ps     +21.0 ps     +18.2 ps
``tex_req_u``        +15.8 ps     +25.9 ps     +27.4 ps
``tex_req_v``        +16.0 ps     +19.9 ps     +27.4 ps
``fill_rsp_data``    +15.1 ps     +21.1 ps     +15.5 ps
===================  ===========  ===========  ==========

The ECO round holds 8 ps in hand, so release 1.3 carries 12 to 18 ps of hold chain more than it
needs on each of these buses.

Spare base against release 1.1
------------------------------

The spare base's idle run draws 0.195 mW more combinational power than release 1.1's (0.825
against 0.631 mW). Split the same way (``make power-split`` on ``build/eco1`` and
``build/spares``), nearly all of the difference is in one kind:

=======================================  ====================  ====================  ==========
Idle, mW                                 Release 1.1           Spare base            Difference
=======================================  ====================  ====================  ==========
hold buffers behind a data input         0.155 (364 cells)     0.346 (786 cells)     +0.191
port buffers of the data inputs          0.324                 0.331                 +0.007
logic                                    0.146                 0.141                 -0.006
other buffers, spares and hooks          0.005                 0.008                 +0.003
=======================================  ====================  ====================  ==========

Units, logic and the pool do not explain it. The 2,506 cells named ``spare_*`` (the pool's
1,802 and the tie cells that tie their inputs) draw 0.002 mW of leakage, and the four ECO hooks
nothing in idle. The clock group moved the other way (tree top 0.032 mW less, one more SRAM
clock buffer 0.015 mW more).

The extra hold buffers sit on the inputs that the bench drives on idle links: ``rast_depth``
277 against 105, ``tex_req_*`` 272 against 41 and ``rast_tile`` 38 against 6, with
``fill_rsp_data`` 162 against 202. The resizer numbers its buffers in the order it adds them,
and the stage logs give how many each repair added, so each hold buffer can be put to its stage:

===================================  ====================  ====================
Hold buffers behind data inputs      Release 1.1           Spare base
===================================  ====================  ====================
clock tree stage                     243, 0.111 mW         229, 0.115 mW
global route stage                   99, 0.036 mW          278, 0.125 mW
ECO round 1                          22, 0.008 mW          76, 0.028 mW
ECO rounds 2 and 3                   none                  203, 0.079 mW
===================================  ====================  ====================

The ECO round repeats while any path group or limit is under its margins, and the base's setup
at SS stayed under the round's 65 ps (``eco_setup_margin``) after every round::

   eco round 1: setup ss 59.65 hold ss 29.65 setup ff 245.94 hold ff 9.92
   eco round 2: setup ss 60.82 hold ss 29.67 setup ff 246.27 hold ff 9.96
   eco round 3: setup ss 60.82 hold ss 29.67 setup ff 246.27 hold ff 9.95

Release 1.1's round (on release 1.0's database) reached 70.10 ps and release 1.3's 73.95 ps,
so both stopped after one round. In rounds 2 and 3 of the base no hold path failed, but the
hold repair of each round padded the endpoints that met hold by only a little (1,078 and then
267 of them) and added 636 and 178 hold buffers, 203 of them behind data inputs. Setup gained
1.2 ps over both rounds. The global route stage put 179 more buffers behind the data inputs
than release 1.0's did, mostly on ``rast_depth`` (125) and the lookup inputs (115). The base's
clock tree clocks the lookup input registers 12.5 to 14.1 ps after the mean at SS, against 2.5
to 7.9 ps in release 1.1 (the clock reports' arrivals), which asks for more hold delay there.
The ``rast_depth`` registers sit at the mean in both, and why the global route stage lengthened
their chains was not traced.

The cause is therefore the hold repair. Repeated ECO rounds that pad hold while they chase a
setup margin they cannot reach, and a longer repair on the inputs at the global route stage,
give the base 422 more hold buffers on data inputs. They switch with the idle payload and cost
0.19 mW, 1.4 points of the base's idle ratio of 14.8% (release 1.1 reads 13.9%). For the
low-power layout, the ECO round should not repeat for a setup margin alone, and the hold chains
behind the inputs, which are 12 to 18 ps longer than needed, are worth checking before the
isolation gates shorten them.

Runs
----

Each table comes from ``make power-split`` with the layout's folder and a name, run in a build
folder of its own with the committed scripts (``build/power-split/NAME/split.txt`` under the
default build folder). It reads the netlist, the views' TT SPEF and the power check's VCD windows
and reports of each layout as they stand.

==============  ==================  ========================  =========  ==========  =======
Name            Layout              Power check               Workload   Depth-only  Idle
==============  ==================  ========================  =========  ==========  =======
release-1.1     ``build/eco1``      ``eco1/checks/power``     13.5244    5.5931      1.8742
release-1.3     ``build/compact``   ``compact/checks/power``  13.8285    5.6972      2.0382
spare-base      ``build/spares``    ``spares/checks/power``   13.9029    5.8569      2.0570
release-1.5     ``build/lp``        ``lp/checks/power``       13.3320    4.7488      0.9537
lp-try-f6       ``build/f6``        ``f6/checks/power``       13.3600    4.7611      0.9546
==============  ==================  ========================  =========  ==========  =======

The power recovery's layout (release 1.5) and its trial without downsizing were split the same
way after they were built, and ``runs/lp.rst`` compares them with release 1.3.

The kinds add up to the Sequential, Combinational and Clock lines of each power report. The
power check's own result line (total less macros) reads 13.9031 and 5.8570 mW for the base's
workload and depth-only runs, because the report rounds each line. Each run of OpenSTA takes
about 50 s. The hold slacks above come from our own OpenSTA runs on the views' FF SPEF,
outside any make target.

Not checked
-----------

* The savings are upper bounds from today's activity. The power of the isolation gates and of
  the two strobe gates, and the change of the tree with fewer ungated sinks, are not estimated.
* A leaf net is shared out by its number of sinks, not by their capacitance.
* The stage of each hold buffer rests on the resizer's numbering. In release 1.1 and the base
  the stage counts from the logs add up to the hold buffers of the final netlist.
* The rows for isolation gates and strobe gates are empty on the first three layouts. On the
  power recovery's layout the split finds the 562 isolation gates and the two strobe gates.
* The hold slacks come from our own timing, not the sign-off's. It reads release 1.1's worst
  ``rast_depth`` path at +7.7 ps at FF, where the sign-off's worst hold over all paths is
  +8.4 ps.
* The split was not run on release 1.0, speed grade 1200 or ECO 2, and only at TT.

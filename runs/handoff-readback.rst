Hand-off views read back
========================

We built the hand-off views of the signed-off layout and read them back as chip integration
would. The database is ``build/final/gironde_smu.odb``, the layout of ``signoff-whole-3``. Its
DEF is byte for byte the one that sign-off judged. The commands were::

   make views VIEWS_DIR=build/h-views/views THREADS=4
   make readback VIEWS_DIR=build/h-views/views READBACK_DIR=build/h-views/readback THREADS=4

The views took 56 s and the read-back 21 s on four threads. The read-back is run
``handoff-readback`` in the tables.

What the read-back does
-----------------------

A parent netlist holds one ``gironde_smu`` with every port tied out to a port of the parent.
The parent is timed through the block's LEF and Liberty, in one session at SS and one at FF.
Its neighbours' flops are clocked when the block's budget reference flop is, which is what the
budgets mean, so the budgets count from a virtual clock with that flop's early and late
arrival. Clocks are propagated, and the parent derates the model by 5% as the block derates its
cells. The block's own timing comes from the routed netlist with that corner's SPEF and the
functional constraints that the Liberty was written from. 29 port paths are reported, at least
one in and one out of every interface, for setup and for hold, with the worst path of each on
every clock that it reaches.

Each corner's SPEF is also read against the routed netlist, and every driver left without
parasitics is listed with the number of loads on its net. Each mode's constraints view is read
alone on the routed netlist at SS. Last, the abstract's pins are counted by edge and layer and
its obstructions are held to the L. The run fails on a missing view, on a loaded net without
parasitics, on a partly annotated driver, on a report line it cannot read, on an obstruction in
the notch, and on a path that reads more than 2 ps better or 25 ps worse through the model than
in the block.

What the first read-back found
------------------------------

The views as ``make views`` wrote them before this run failed in three ways.

* **Liberty without wires.** The layout tool hands an extraction to the timer only through a
  SPEF that is written and read back. The timing views wrote the SPEF but never read it, so the
  Liberty models were timed without any wire. Port paths through them differed from the block
  by up to 155.2 ps at SS and 82.0 ps at FF. Each timing session now reads its SPEF back
  before it writes the model.
* **Notch closed in the abstract.** The abstract writer put an obstruction over the notch on
  every layer, M1 to M9 and the Pad layer, so no wire could reach the 324 pins on the notch's
  inner edges. The views script now clips every obstruction to the L, and the read-back fails
  on any that reaches into the notch.
* **Both modes in one session.** The two constraints views were written one after the other in
  one session, so the ``shift`` view lost its ``set_case_analysis`` on ``scan_en``, and both
  views chose the budgets' reference flop on a tree without wires. Each mode now has a session
  of its own, on the SS parasitics.

A first comparison without the 5% derate in the parent read every output path 2 to 13 ps
better through the model than in the block (``rsv_valid`` setup at SS, +13.0 ps). The model's
clock-to-output arcs carry no derate, while its setup and hold arcs hold the block's. With the
derate the inputs still agree and the outputs read worse than the block, as below.

Report lines
------------

From the parent at SS, the tightest input through the model::

   Startpoint: rsv_ready (input port clocked by core_clk_outside)
   Endpoint: u_smu (rising edge-triggered flip-flop clocked by core_clk)
    211.76  211.76   clock network delay (ideal)
    550.00  761.76 ^ input external delay
    -85.68  884.32   library setup time
            122.56   slack (MET)

The ``rsv_valid`` output in the block and through the model at SS::

   block           443.66   data arrival time
             7.73 1157.85   clock reconvergence pessimism
                   164.19   slack (MET)
   model           444.07   data arrival time
             0.00 1150.12   clock reconvergence pessimism
                   156.05   slack (MET)

From the read-back's report::

   SS: 22 unannotated (22 drive nothing), 0 partly annotated
   func: setup 54.7, hold 17.1
   shift: setup 512.0, hold 17.1
   READBACK PASS

Differences
-----------

Slack in ps, through the Liberty model and in the block, and the difference (model less block).
Setup is shown at SS and hold at FF. The other check at each corner behaves alike.

.. list-table:: SS, setup
   :header-rows: 1
   :widths: 28 18 18 18

   * - Path
     - Liberty model
     - Block
     - Difference
   * - ``rast_valid`` in
     - 310.8
     - 310.8
     - 0.0
   * - ``rast_ready`` out
     - 381.5
     - 395.7
     - -14.2
   * - ``reg_req`` in
     - 2211.5
     - 2211.5
     - 0.0
   * - ``reg_rdata[0]`` out
     - 2229.6
     - 2236.0
     - -6.4
   * - ``tex_req_valid[0]`` in
     - 243.8
     - 243.8
     - 0.0
   * - ``tex_req_ready[0]`` out
     - 433.1
     - 447.2
     - -14.2
   * - ``tex_rsp_vis[0]`` out
     - 417.4
     - 425.6
     - -8.1
   * - ``rsv_ready`` in
     - 122.6
     - 122.6
     - 0.0
   * - ``rsv_valid`` out
     - 156.1
     - 164.2
     - -8.1
   * - ``fill_rsp_valid`` in
     - 189.9
     - 189.9
     - 0.0
   * - ``fill_req_addr[7]`` out
     - 199.6
     - 207.7
     - -8.1
   * - ``core_rst_n`` in
     - 143.4
     - 143.4
     - 0.0
   * - ``scan_en`` in
     - 113.0
     - 113.0
     - 0.0
   * - ``scan_out[0]`` out
     - 358.7
     - 366.6
     - -7.9

.. list-table:: FF, hold
   :header-rows: 1
   :widths: 28 18 18 18

   * - Path
     - Liberty model
     - Block
     - Difference
   * - ``rast_valid`` in
     - 15.8
     - 15.8
     - 0.0
   * - ``rast_ready`` out
     - 41.8
     - 50.0
     - -8.2
   * - ``reg_req`` in
     - 35.6
     - 35.6
     - 0.0
   * - ``reg_rdata[0]`` out
     - 40.2
     - 43.4
     - -3.1
   * - ``tex_req_valid[0]`` in
     - 22.6
     - 22.6
     - 0.0
   * - ``tex_req_ready[0]`` out
     - 40.6
     - 48.9
     - -8.2
   * - ``tex_rsp_vis[0]`` out
     - 46.6
     - 50.9
     - -4.3
   * - ``rsv_ready`` in
     - 16.3
     - 16.3
     - 0.0
   * - ``rsv_valid`` out
     - 71.2
     - 75.5
     - -4.3
   * - ``fill_rsp_valid`` in
     - 6.8
     - 6.8
     - 0.0
   * - ``cfg_rst_n`` in
     - 6.1
     - 6.1
     - 0.0
   * - ``scan_in[8]`` in
     - 3.9
     - 3.9
     - 0.0
   * - ``scan_out[8]`` out
     - 92.1
     - 95.4
     - -3.2

Every input path agrees to 0.1 ps. Every output path reads worse through the model, by 3.1 to
14.2 ps at SS and 3.1 to 8.3 ps at FF. The difference is the clock reconvergence pessimism that
the block removes between the launching flop and the budget's reference flop, which share the
start of the tree (7.73 ps for ``rsv_valid`` at SS, 14.02 ps for ``rast_ready``). A neighbour's
flop shares no part of the block's tree, so the model's figure is the one the chip will see.
The largest difference over all 116 comparisons is 14.2 ps at SS and 8.3 ps at FF.

The SPEF of every corner annotates every loaded net. The 22 drivers without parasitics are
full-adder carry outputs that drive nothing.

Failing inputs
--------------

Each check was run on a bad input made in ``build/h-views/bad`` and exited non-zero.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Result
   * - The TT SPEF left out
     - ``readback: no view .../gironde_smu_TT.spef``
   * - The FF SPEF without one loaded net
     - ``FAIL FF: 1 nets with loads have no parasitics``
   * - The SS Liberty given as the FF view
     - 51 paths fail, the largest difference 211.1 ps
   * - The views of the earlier script
     - 115 failures, 20 of them obstructions in the notch
   * - A slack line of the FF model's report altered
     - ``FAIL ... no slack for each path of rast_valid (max)``

Not checked
-----------

The TT Liberty is written and its SPEF is read, but TT is not timed through the model. Only
one bit of each vector port and lane 0 are reported, not every port. The views' SPEF is the
layout tool's extraction, not the sign-off's, so the block's own slacks here differ from
sign-off's by a few ps (``func`` setup at SS 54.7 ps here against 64.1 ps in ``signoff-whole-3``, and 70.1 against 75.3 on the release layout). The
model leaves out the crossing exceptions (the tool warns of it), and the paths from a
``core_clk`` port to ``cfg_clk`` flops were not compared against the block's bounded crossing.
The GDS view was only seen to exist, and the abstract was not checked against it. No chip-level
placement, routing or power grid was tried with the views.

On the release layout
---------------------

The ECO round was later timed with its wires (run record "ECO round timed with its extraction
read back"), which added 637 hold buffers and 48 resized cells. The views of that layout were
built and read back again in run ``handoff-readback-2`` (``make views clock-report readback``
in a build of the same DEF as ``release-1``), and READBACK PASS held::

   largest difference at SS: 19.9 ps
   largest difference at FF: 11.3 ps
   SS: 22 unannotated (22 drive nothing), 0 partly annotated
   func: setup 70.1, hold 25.5

Inputs still agree with the block to 0.1 ps. The outputs read 6.4 to 19.9 ps worse through the
SS model, the largest on the fill request outputs, and the tightest input is still
``rsv_ready``, at 117.3 ps of setup slack through the SS model. The pins and the M9 straps are
as above.

One corner a session, rechecked
-------------------------------

The sign-off command's closing notes warn that a timing view written with several corners
loaded gets the slow corner's clock-to-output in its fast view, which hides hold misses at the
parent. ``make views`` writes each corner's Liberty and SPEF in a session that loads only that
corner's libraries, so this does not apply. The views of the ECO layout from
``eco1-readback-1`` show it: the first entry of ``rsv_valid``'s clock-to-output rise table
(smallest slew and load) is 384.8 ps at SS, 272.1 ps at TT and 208.3 ps at FF, and through the
FF model every output's hold slack reads 3.1 to 8.2 ps below the block's own (``rast_ready``
41.2 against 49.4 ps), never above it. A fast view with slow delays would read hold well above
the block. The figures were read from ``build/eco1/views`` and the read-back's
``report.txt`` of that run; no view was rebuilt for this paragraph.

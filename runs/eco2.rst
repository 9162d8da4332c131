ECO 2: metal-only layout and sign-off
=====================================

``make eco2`` is one scripted stage on the spare-cell base's final database (``mk/eco2_layout.mk``,
four threads, pinned). ``scripts/eco2_netlist.py`` finds the edit by query on the base's final
netlist and its pool's list, and writes it as a list of new nets and moved pins, with no cell
added. ``spares/flow/eco2.tcl`` applies it and removes the wires of the nets that lost a pin.
``scripts/hold_wires.py`` writes a scratch DEF in which every other wired net is a special net
with its shapes as special wiring, ``spares/flow/eco2_route.tcl`` routes the edit's nets in it
(those routed anew below M6), the routed nets are spliced back into the edited DEF, and
``spares/flow/eco2_finish.tcl`` checks the whole layout for markers and opens without routing,
times it and writes the database. ``scripts/def_masks.py`` then lists the masks that changed.

The edit:

::

   control bit 2: spare_c75_9 (SDFHx1_ASAP7_75t_L, cluster c75) beside u_regs.cfg_depth_leq$_SDFFE_PP0P_
   scan: u_regs.cfg_depth_leq$_SDFFE_PP0P_ -> spare_c75_9 -> u_regs.cfg_bias[12]$_SDFFE_PP0P_
   cluster c41: 3 spares used (INV, INV, NOR2)
   cluster c50: 3 spares used (INV, INV, NOR2)
   cluster c75: 11 spares used (AND2, AND2, AND2, AO21, AO32, AO32, INV, INV, NAND2, OA211, SDFH)
   cluster c79: 2 spares used (AND2, AND2)
   eco2 edit: 19 spares, 19 new nets, 77 pins moved
   hold_wires: 27751 wired nets held as special nets, 77 left to the router
   eco2: 0 wiring faults

Two changes came from the first runs. Routing the edit's nets on the database itself, with
the other nets marked dont_touch, still let the router move 9 neighbouring nets and take
M6 and M7 shapes of the nets that gained a pin; holding every other net as special wiring in a
scratch design leaves only the edit's nets rerouted. Nets that only gained a pin keep their
wire, which the router extends, and those routed anew stay below M6. The first record run
(``eco2-record-1``) failed equivalence, the RTL check and six gate-level bench runs: the edit
had repeated ``cfg_depth_leq``'s next-state gates output first, so the OA211 and the AO32 read
bit 0 and ``held_wdata[0]`` instead of their copies, and control bit 2 followed bit 0. The
copies are now made inputs first. ECO 2's bench found it in ``registers``, ``cfg_reset``,
``depth_cases``, ``resolve`` and both ``random`` runs on the ECO netlist.

Masks
-----

``build/eco2/final/masks.txt`` (``scripts/def_masks.py``), shapes of regular nets:

=====  ======  ========  =======
Layer  Added   Removed   Mask
=====  ======  ========  =======
V0          0         0  held
M1         89        77  changed
V1         89        77  changed
M2        424       272  changed
V2        163        63  changed
M3        449       116  changed
V3        121         6  changed
M4        357        11  changed
V4        109         0  changed
M5        209         1  changed
V5         18         0  changed
M6         35         3  changed
V6          2         0  changed
M7          3         0  changed
V7          0         0  held
M8          0         0  held
V8          0         0  held
M9          0         0  held
V9          0         0  held
Pad         0         0  held
=====  ======  ========  =======

Sign-off
--------

``eco2-record-2`` (``make eco2-record``) is ECO 2's first passing sign-off run, with its
figures written into ``runs/signoff.csv`` as the configuration's record:

::

   SIGNOFF PASS gironde_smu_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   goals cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0)
   goals nets_rerouted 55 (at most 60)
   frozen ports, pins, pin_order, outline, base_layers, clock_tree, V7, M8, V8, M9, V9, Pad: 0 changes

Its excerpt is in ``runs/eco2-record-2.txt``. The ceiling of 60 rerouted nets is the edit's own
list: 19 new nets and 41 nets whose pins change. The clock tree's one change is the new flop
on ``cfg_depth_leq``'s leaf net, listed under ``except``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base (``spares-record-1``)
     - ECO 2 (``eco2-record-2``)
   * - setup slack at SS
     - +67.1 ps
     - +60.8 ps
   * - hold slack at FF
     - +9.5 ps
     - +9.5 ps
   * - worst setup through the hooks at SS
     - +66.2 ps
     - +59.7 ps
   * - static IR drop on VDD, VSS
     - 2.67%, 2.42%
     - 2.67%, 2.42%
   * - power in the workload (TT)
     - 71.3 mW
     - 71.3 mW
   * - idle and depth-only power ratios
     - 14.8%, 42.1%
     - 14.8%, 42.1%
   * - gated flops
     - 95.98%
     - 95.96%
   * - scan flops in nine chains
     - 5,127
     - 5,128
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 55
   * - masks changed
     - 
     - M1 to M7, V1 to V6
   * - spares taken (clusters)
     - 
     - 19 (c75 11, c79 2, c41 3, c50 3)

Own checks on the same layout, as the release run ``release-1.4`` ran them: clock report (mean
insertion 202.9, 147.4 and 116.6 ps, the base's, with 5,011 core registers and 175 unused spare
flops counted apart), SLVT 0%, gating 95.96% (the new flop is ungated, as ``cfg_depth_leq``),
idle 14.8%, depth-only 42.1%, isolation, scan shift of all nine chains (5,128 flops), reset X at
RTL and netlist, and the floorplan check with the unused spares all passed. The views read back
(``eco2-readback-1``: READBACK PASS, outputs up to 13.4 ps pessimistic at SS and 10.4 ps at FF),
and their LEF pins equal release 1.1's.

Equivalence after release 1.4
-----------------------------

``make eco2-equivalence`` now decides. Run ``eco2-equivalence-3`` (``build/eco2/equivalence``,
four threads, 83 s) proved ECO 2's final netlist equivalent to the patched RTL, with registers
free, ``scan_en`` held at 0 and no reset assumed, as for the base. The earlier run had no answer
because the spare flop that holds control bit 2 (``spare_c75_9``) pairs with no register of the
RTL by name, and the hints of the patched RTL's synthesis lead only to that synthesis's own
netlist, where the bit is ``u_regs.cfg_depth_always``. The checker's job takes no register
pairing, but its hints can map one storage cell onto another as a guess that it then proves or
drops. The target therefore builds the run's own hints. The patched RTL's synthesis becomes a
middle netlist, reached from the RTL under its own stages, and a map line pairs the spare flop
named in the ECO's list of used spares with ``cfg_depth_always``. Both links were proved. To see
the check fail, we ran the same target on a copy of the netlist in which ``spare_c50_8``, the
inverter of lane 0's mask in the ALWAYS edit, was made a buffer. It reported NOT-EQUIVALENT at
tile bank 0's write enable after 58 s (``build/eco2/equivalence-bad-input``). The checker's
lines of all three runs are in ``tools/logs/eco2-equivalence.txt``. The layout of release 1.4
did not change.

Open
----

* M6, M7 and V6 change (35 shapes added and 3 removed on M6, 3 added on M7, 2 vias added on
  V6), where the plan aimed to keep them: nets that gained a pin were extended on their own
  upper wiring.
* The idle ratio is 14.8%, 0.2 points under the limit, as in the base.

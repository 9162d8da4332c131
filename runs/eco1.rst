ECO 1: GREATER and GEQUAL on the released layout
================================================

ECO 1 adds the GREATER and GEQUAL depth functions to release 1.0 and gives release 1.1. The RTL,
bench, model and case changes are the patches in ``eco/eco1/``. ``make eco1`` applies the
netlist edit to the released final database (DEF sha256 ``803576769aa9...``), places, routes
and repairs it, and writes ``build/eco1/final`` (DEF sha256 ``4bb8abb8b0b0...``). The method
and the stage's own figures are in the ECO layout record (``runs/eco1-layout.rst``). This
record gives the sign-off of the result.

Runs
----

``eco1-try1``
   The first sign-off attempt stopped in ``rtl``, ``structure`` and ``crossings``: Yosys
   refused the netlist because each new gate had its output net's name. The gates now take
   ``_gate`` after that name.

``eco1-try2``
   Every layout, timing and logic check passed. ``bench``, ``coverage``, ``mutants`` and
   ``gatesim`` failed on the release bench's ``control`` read-back mask (``register 1 back
   read 00000f73, expected 00000f71``), which is finding E5 of the review, and ``record`` had
   no rows yet (E4).

``eco1-record-1``
   ``make eco1-record`` with the bench patch in: ``SIGNOFF PASS gironde_smu_eco1: 29
   passed``, and its 21 figures written to ``runs/signoff.csv`` (excerpt in
   ``runs/eco1-record-1.txt``). It ran on eight threads in 20 minutes.

``eco1-checks-1``, ``eco1-readback-1``
   ``make eco1-clock-report eco1-checks eco1-views eco1-readback eco1-check-floorplan`` on the
   same layout. Every check passed, and the read-back printed ``READBACK PASS``.

The edit
--------

Fifteen cells make the function, and the repair round added 127 more (124 buffers and three
inverters). No cell was removed, resized or moved.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Cell
     - Master
     - Function
   * - ``u_regs.cfg_depth_greater$_SDFFE_PP0P_``
     - SDFHx1
     - ``control[1]``, in scan chain 1 after ``cfg_depth_leq``
   * - ``u_regs.eco1_greater_next0_gate`` to ``next3_gate``
     - INVx1 (2), AO32x1, OA211x2
     - reset and load of the new bit, as for ``cfg_depth_leq``, from ``held_wdata[1]``
   * - ``u_depth.u_test.eco1_compare_leq_n_gate``
     - XNOR2x1
     - LEQUAL select of the sixteen compares
   * - ``u_depth.u_test.eco1_invert_lane0_gate`` to ``lane3_gate``
     - NOR3x1 (4)
     - ``greater AND valid AND mask`` of each lane
   * - ``u_depth.u_test.eco1_fail_lane0_gate`` to ``lane3_gate``
     - XOR2x2 (4)
     - each lane's ``!pass``, inverted under that term
   * - ``u_regs.eco1_read_greater_gate``
     - OA21x2
     - the new bit into ``read_hold[1]`` at address 1

Before the inversion, 25 pins that read the parts of lanes 0, 2 and 3's pass logic were moved
onto each lane's ``!pass`` net, each move proved not to change any value a few gates on.

Frozen figures (``eco1-record-1``)::

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 1 changes
   cells_added=142 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=325
   eco_cells_changed=142 (goal at most 250), cells_moved=0 (goal 0)

Before and after
----------------

Release 1.0's figures are those of ``release-1``, and the own checks' of ``release-1`` as
recorded in the checks record. Release 1.1's are from ``eco1-record-1`` and
``eco1-checks-1``.

=====================================  ====================  ====================
Figure                                 release 1.0           release 1.1 (ECO 1)
=====================================  ====================  ====================
setup slack at SS, ``func``            +75.3 ps              +73.0 ps
setup slack at SS, ``shift``           +540.5 ps             +540.5 ps
hold slack at SS                       +25.3 ps              +27.6 ps
hold slack at FF (both modes)          +7.0 ps               +8.4 ps
standard-cell power, workload (TT)     13.47 mW              13.52 mW
idle power ratio (limit 15%)           13.9%                 13.9%
depth-only power ratio (limit 50%)     41.1%                 41.4%
flops behind clock gates               96.00%                95.98%
static IR drop, VDD                    2.67% (18.7 mV)       2.67% (18.7 mV)
synthesized cells                      19,470                19,599
placed cells                           23,692                23,834
flops                                  5,126                 5,127
cell area                              3,896 um2             3,912 um2
wire length                            200,319 um            201,127 um
=====================================  ====================  ====================

The per-lane XOR sits on the late path from the compares into the D3 registers and their gate
enables. At the stage's own extraction it took setup at SS from +70.1 to +19.8 ps, and the
repair round brought it back to +62.8 ps (+73.0 ps at sign-off). The depth-only ratio rose by
0.3 points with the new gates and the repair buffers on the depth path.

What was not run, and what is weak
----------------------------------

- A tie is invisible at the ports. A lane that passes on an equal depth writes the value that
  its texel already holds, so GEQUAL and GREATER, like LEQUAL and LESS in release 1.0, give
  the same tiles and resolve beats. The bench checks that the data stays right around ties,
  but hand mutants that drop the XOR on the compare select survive every bench run. Only the
  equivalence proofs (the sign-off's ``equiv`` against the resynthesized patched RTL, and
  ``make eco1-equivalence``) and the model's unit tests hold that distinction.
- Mutants on the patched RTL score 27 of 30 and 19 of 20. Survivors 3, 14, 28 and 96 keep a
  clock running or a bank reading and change power only, as in release 1.0 (release 1.0's 29
  is this draw's 28). None lies in the ECO's logic. Run ``eco1-mutant-proofs-1`` later
  proved all four equal to the patched design at their units' ports (runs/mutant-proofs.rst).
- The ECO stage's repair round stops at +62.8 ps against its 65 ps margin. That margin is our
  own, and the limit is met.
- The SRAM timing, power and IR figures rest on typical-only views and are estimates, as in
  release 1.0.
- No gate-level simulation with delays was run, as for release 1.0.

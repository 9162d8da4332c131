ECO 1 layout on the released database
=====================================

ECO 1 adds the GREATER and GEQUAL depth functions. ``make eco1`` starts from the released
final database (``build/final``, DEF sha256 ``803576769aa9...``), edits its netlist in
place, and places, routes and repairs only what the edit touches. The output is in
``build/eco1/final``, with the database, DEF, netlist, GDS, the stage log and a change record
(``changes.txt``).

The edit is found by query. ``scripts/eco1_netlist.py`` reads the released netlist and the kit's Liberty
functions, starts from named registers (``cfg_depth_leq``, ``held_wdata``, ``held_addr``,
``d2_valid_q``, ``d2_mask_q``, ``read_hold``) and finds the rest by structure and function.
It writes the edit as a list of cells, nets and pin moves, which the layout script applies
with the database's own calls. The new flop takes the name that synthesis of the patched RTL
gives it.

The edit
--------

The synthesized depth test has no single net for ``pass_selected``. Each lane has an OR whose
output is ``!pass``, but its inputs also feed merged-word and gate-enable logic directly, in
one case (lane 0) through a gate that relies on a don't-care. We move every other reader of
those inputs onto the OR's output and prove, by exhaustive evaluation over a cut of the
surrounding logic, that no value seen a few gates further on changes. The OR's output then
carries every use of the pass bit, and one XOR per lane inverts it where ``cfg_depth_greater``,
``d2_valid_q`` and the mask bit are all set. A wrong move is refused: moving lane 0's reader
onto lane 1's ``!pass`` fails its proof at ``d3_data_q[0]``. From the stage log::

   lane 0: !pass is u_depth.u_test._1005_ from u_depth.u_test._3591_ (OR2x6_ASAP7_75t_L), 9 pins moved onto it, proved within 1 fanout levels
   lane 1: !pass is u_depth.u_test._1319_ from u_depth.u_test._3905_ (OR3x2_ASAP7_75t_L), 0 pins moved onto it, proved within 0 fanout levels
   read-back: u_regs._0680_ pin A2 (u_regs._0276_, inverted read data), control address from u_regs._0269_

==========================================  ============  ===========================================
Cell                                        Master        Function
==========================================  ============  ===========================================
``u_regs.cfg_depth_greater$_SDFFE_PP0P_``   SDFHx1        new register bit, on ``cfg_depth_leq``'s
                                                          clock net and scan enable
``u_regs.eco1_greater_next0_gate`` to       INVx1 (2),    copy of ``cfg_depth_leq``'s reset and load
``u_regs.eco1_greater_next3_gate``          AO32x1,       logic, reading ``held_wdata[1]`` and the
                                            OA211x2       new bit
``u_depth.u_test.eco1_compare_leq_n_gate``  XNOR2x1       LEQUAL select of the sixteen compares
                                                          (``leq XOR greater``), two pins moved
``u_depth.u_test.eco1_invert_lane0_gate``   NOR3x1 (4)    ``greater AND valid AND mask`` per lane
to ``..._lane3_gate``
``u_depth.u_test.eco1_fail_lane0_gate``     XOR2x2 (4)    inverted ``!pass`` per lane
to ``..._lane3_gate``
``u_regs.eco1_read_greater_gate``           OA21x2        ``read_hold[1]`` takes the bit at address 1
==========================================  ============  ===========================================

Each new gate's name is its output net's with ``_gate`` added, since a netlist reader refuses a
cell and a net of the same name (the first sign-off attempt, ``eco1-try1``, stopped there).

The new flop follows ``cfg_depth_leq`` in scan chain 1, which grows to 627 flops. The stage
logs every chain's length in the placement log's form.

Timing and changes
------------------

The per-lane XOR sits on the late path from the compares to the D3 data registers and their
gate enables, and cost 50 ps there. The repair round (setup to the release's 65 ps margin,
start cells locked) added 127 buffers and got back to 62.8 ps. It fell short of 65 ps
(``Unable to repair all setup violations``), which is a margin of ours and not a limit. Hold
was above its 8 ps margin, so hold was not repaired. An earlier version of the round ran the
hold repair anyway, and it inserted 464 buffers at ends that already met hold, which took the
change count to 606.

Slack is from the stage's own extraction, in ps.

==========================  =================  ==========  ==========
Figure                      release (final)    ECO edited  ECO end
==========================  =================  ==========  ==========
setup, SS                   +70.10             +19.82      +62.82
hold, SS                    +30.74             +30.72      +30.67
setup, FF                   +242.13            +242.15     +242.25
hold, FF                    +11.17             +11.29      +11.29
cells (without fillers)     25,385             25,400      25,527
design area                 7,878 um2                      7,894 um2
==========================  =================  ==========  ==========

``changes.txt`` counts against the released DEF: 142 cells added (15 of the edit, 127 repair
buffers), none removed, none resized, no start cell moved and none with another placement
status. The sign-off goal is at most 250 cells added, removed or resized. 325 nets were
routed anew. The router ends with the same 648 markers at the notch's port shapes as the
release, and no other.

Equivalence and repeatability
-----------------------------

The ECO's equivalence target (in the tool layer, ``tools/eco1.mk``) checks the ECO netlist
against the patched RTL with the release's settings, in ``build/eco1/equivalence``::

   Verdict: EQUIVALENT (exit 0)

The same target fails on bad inputs. The released netlist gives ``NOT-EQUIVALENT (exit 1)``
with a difference at ``reg_rdata[1]``, and the ECO netlist with lane 2's XOR turned into an
XNOR gives ``NOT-EQUIVALENT (exit 1)`` at bank 2's write enable.

Two runs of ``make eco1 THREADS=4`` from an empty ``build/eco1/final`` wrote the same DEF
(sha256 ``4a1c30f155b6...``, before the gates were renamed; ``4bb8abb8b0b0...`` after) and netlist. The stage always runs on four threads, and a run with
``THREADS=8`` wrote the same DEF again. The GDS differs between runs only in the library and
structure dates that the GDS writer stamps.

The scan check's trace (``scripts/check_scan.py``) found all 5,127 scan flops in nine chains
that match the logged lengths, and the shift simulation of the ECO netlist compared
3,225,924 bits with no mismatch (``check-scan`` with ``CHECK_DEF``, ``CHECK_NETLIST`` and
``CHECK_SCAN_RECORD`` pointed at ``build/eco1/final``, in a scratch check folder).

Not run
-------

The sign-off command has not run on the ECO layout, so sign-off's slack, routing, DRC, LVS,
IR drop and frozen-layout figures are not known. The bench has not run on the ECO netlist,
and the power, gating and reset checks have not run on it.

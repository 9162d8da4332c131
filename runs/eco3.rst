ECO 3: resolve_base taken with the rast_last beat, on every configuration
=========================================================================

Releases 1.0 to 1.6 took ``resolve_base`` for a tile when its ``rast_last`` beat left the
two-entry input buffer to be tested, not when the beat was accepted. A beat waits in that buffer
while both slots are busy or while the resolve's share of the read ports holds the head, so a
``resolve_base`` write raised after the beat was accepted could still move the tile into the new
map. With ``rsv_ready`` low the wait has no bound. ECO 3 stores ``resolve_base`` in the buffer
entry beside ``rast_tile`` when a ``rast_last`` beat is pushed, and the resolve takes the head
entry's value when the tile closes. The RTL and bench changes are the patches in ``eco/eco3/``.
``make eco3-CONFIG`` makes the edit on each configuration's final database, and each result is
signed off in a configuration of its own (``signoff/gironde_smu_*_eco3.toml``, and
``signoff/gironde_smu_eco3.toml`` for release 1.0).

The bench
---------

The bench patch holds the depth model to the specification's rule: a tile whose ``rast_last``
beat was accepted before a write's request keeps the old base, and either base is allowed only
for a beat accepted between the request and the acknowledge. It adds two cases at the end of
the ``resolve`` run, so the sign-off still runs twelve bench runs:

* ``resolve_base`` = 0x10000000, ``rsv_ready`` held low, one-beat tiles 001, 002 and 003 on
  consecutive cycles, and a write of 0x20000000 about 20 cycles after tile 003 is accepted.
  Tile 003 waits behind the two busy slots and must start at 0x10001800.
* A share of 1 (``control[11:8]``), tile 001, then tile 002's ``rast_last`` beat, which only the
  share holds while tile 001 is read out, and the same write once tile 002 is accepted. Tile 002
  must start at 0x10001000.

Runs on scratch copies of the sources:

``eco3-bench-alone-1``
   Each case alone, on release 1.0's RTL with the bench patch: both fail, ``tile 003, accepted
   before the resolve_base write, starts at 20001800, expected 10001800`` and ``tile 002 ...
   starts at 20001000, expected 10001000``, each after the model's own mismatch on beat 0. On
   the patched RTL both pass.

``eco3-bench-released-1``
   The twelve runs on release 1.0's RTL with the bench patch: only ``resolve`` fails, on the
   first case (``BENCH FAIL (10 errors)``), so the second case does not run there.
   ``registers`` and both ``random`` seeds pass under the stricter model.

``eco3-bench-mended-1``
   The twelve runs on the patched RTL: ``PASS bench 16 of 16``. The ``resolve`` run grows from
   11,256 to 12,058 core cycles.

The bench patch applies without rejects on release 1.0's bench and on the benches of ECO 1,
ECO 2 and the derivative, and ``make eco3-CONFIG-bench`` passed on all eight configurations'
patched sources, the derivative's locked bench (release 1.5's bench with the patch) included.

The edit
--------

``scripts/eco3_netlist.py`` finds the edit on each final netlist and writes it as cells, nets and
pin moves. ECO 1's stage script (``flow/eco1.tcl``, from the configuration's own script folder)
applies it, places the new cells beside their connections with every start cell locked, routes
incrementally and repairs. The new registers take the names that synthesis of the patched RTL
gives them.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Cells
     - Master
     - Function
   * - ``u_depth.u_input.entry_base_q[0]`` to ``[55]``
     - SDFHx1 (56)
     - ``resolve_base[31:4]`` of each buffer entry
   * - ``u_depth.u_input.eco3_clock_gate_0`` to ``_3``
     - ICGx4 (4)
     - a copy of each tile register gate, on the same clock leaf, enable and test enable
   * - ``u_depth.u_input.eco3_base_d_N_gate``
     - HB3xp67 (28)
     - ``cfg_resolve_base[N]`` to both entries, slowed for hold onto the gated clock
   * - ``u_depth.u_input.eco3_issue_base_n_N_gate``
     - AO22x1 (28)
     - the head entry's bit, inverted, by the read pointer
   * - ``u_depth.u_input.eco3_issue_base_N_gate``, ``eco3_read_pointer_*_gate``
     - INVx1
     - the true bit where a resolve pin reads it; the read pointer both ways for each group of
       seven bits
   * - ``u_depth.u_input.eco3_scan_in_C_gate``, ``eco3_scan_out_C_gate``
     - HB3xp67 (16)
     - into and out of the seven new registers in each core chain C

Every pin of the resolve that read ``cfg_resolve_base`` (52 to 63 of them, the adder's and the
low bits' of ``tile_base_q``) moves onto the selector. The register read-back and the scan links
keep the configuration register. The eight core chains take seven new registers each behind the
chain register nearest the tile registers, so they stay within one flop of each other (633 and
634 flops). Where a chain's link is a buffer that also feeds logic, the chain is cut at the
register's own pin.

Layouts
-------

The edit was tried five times on all eight layouts before the sign-off runs. Slack is from the
stage's own extraction, in ps, after the edit and at the end of the stage.

``eco3-layout-1``
   The new registers on the tile registers' own clock gates: hold at FF went to -58.3 ps, on
   the scan input of the first new register and on the tile registers' inputs, whose gates now
   drove twice the load. The stage's hold repair then padded every end under its 8 ps margin
   with 497 buffers on release 1.0.

``eco3-layout-2``
   Copies of the gates, and a hold cell on each data input and each chain entry: 155 cells on
   release 1.0. On the compact outline the stage timed a new register into a sampler clock
   gate's enable at -27.2 ps. The chain had been cut at a buffer that also fed sampler logic, so
   the edit had moved that logic onto a new register. The cut now stays at the register's pin.

``eco3-layout-3``
   The sign-off attempt ``eco3-base-record-1`` failed ``parasitics``, ``power`` and ``ir``: the
   new cells and nets were named with brackets, which the database writes unescaped, so the DEF
   and the netlist disagreed. A share's exit link missed hold by 3.3 ps at FF. New cells now have
   names without brackets, the registers their escaped ones, and each share leaves through a
   hold cell.

``eco3-layout-4``
   The compact outline's clock report failed: the new registers sat 15 to 20 ps later than the
   tile registers, one 32.2 ps from the mean insertion at SS, over the 30 ps allowed for port
   registers. Two ICGx2 copies per gate, seven registers each, put eight more gate pins on the
   tile gates' clock leaf, which slowed its other sinks and took hold at FF to +0.6 ps on the
   power recovery (827 cells after the hold repair).

``eco3-layout-5``
   One ICGx4 copy per gate. The kit's plain clock gates all load the clock with 2.13 fF, so the
   larger copy costs the leaf nothing more than the ICGx2 did.

.. list-table:: ``eco3-layout-5``
   :header-rows: 1
   :widths: 22 12 16 16 12 22

   * - Configuration
     - Edit cells
     - After the edit, setup SS / hold FF
     - End, setup SS / hold FF
     - Cells added
     - Final DEF sha256
   * - Release 1.0
     - 161
     - +18.6 / +9.2
     - +68.3 / +9.2
     - 163
     - ``37ec936a674a...``
   * - Release 1.1 (ECO 1)
     - 161
     - +24.2 / +9.2
     - +63.0 / +9.2
     - 163
     - ``847a6ef1f098...``
   * - Speed grade 1200
     - 166
     - +19.9 / +10.0
     - +22.7 / +10.0
     - 181
     - ``391e7fe4e749...``
   * - Compact outline
     - 162
     - +38.9 / +8.0
     - +77.5 / +8.0
     - 271
     - ``7a97c4b7be3a...``
   * - Spare-cell base
     - 162
     - +60.8 / +10.0
     - +60.8 / +10.0
     - 162
     - ``a6ba8c108c80...``
   * - ECO 2
     - 162
     - +54.3 / +10.0
     - +53.5 / +10.0
     - 201
     - ``52f55ee9550c...``
   * - Power recovery
     - 162
     - -0.6 / +11.0
     - +56.3 / +11.0
     - 162
     - ``ac51aea3e6b9...``
   * - Large-cache derivative
     - 161
     - +36.3 / +9.4
     - +66.7 / +9.4
     - 161
     - ``74db3fdfd04f...``

No start cell was moved, removed or resized on any layout. The stage repairs where setup falls
under its 65 ps margin (20 ps for speed grade 1200) or a slew or load limit is broken, with
buffers and by sizing new cells. The compact outline's repair took 109 buffers to bring setup
from +38.9 to +77.5 ps, ECO 2's 39, and the power recovery's sized new cells alone. On ECO 2's
layout the start database gets the release's supply connection rules back first: it is read
from a DEF, which carries none, and the first record run there (``eco3-eco2-record-1``) failed
``grid`` and ``ir`` with the new fillers on no supply net.

Sign-off
--------

``make eco3-CONFIG-record`` ran each configuration's whole sign-off once and wrote its rows of
``runs/signoff.csv``. The own checks are each configuration's own, on the ECO layout as signed
off (``make eco3-CONFIG-clock-report eco3-CONFIG-checks eco3-CONFIG-check-floorplan``).

.. list-table:: Record runs and own checks
   :header-rows: 1
   :widths: 18 14 14 10 14 12 8 10

   * - Configuration
     - Sign-off (record run)
     - Setup SS, hold (ps)
     - Power (mW)
     - Port registers from the mean, SS (ps)
     - Idle, depth-only
     - Scan flops
     - Mutants
   * - Release 1.0
     - PASS, 29 (``eco3-base-record-2``)
     - +73.7, +5.9
     - 70.872
     - 14.7 (mean 208.1)
     - 13.9%, 41.2%
     - 5,182
     - 28/30, 19/20
   * - Release 1.1 (ECO 1)
     - PASS, 29 (``eco3-eco1-record-1``)
     - +72.1, +6.4
     - 70.929
     - 14.7 (mean 208.2)
     - 13.9%, 41.4%
     - 5,183
     - 28/30, 19/20
   * - Speed grade 1200
     - PASS, 29 (``eco3-g1200-record-1``)
     - +18.0, +9.9
     - 80.711
     - 21.8 (mean 213.5)
     - 14.2%, 41.9%
     - 5,183
     - 28/30, 19/20
   * - Compact outline
     - PASS, 29 (``eco3-compact-record-1``)
     - +82.4, +7.7
     - 71.297
     - 28.1 (mean 204.1)
     - 14.7%, 41.3%
     - 5,183
     - 29/30, 19/20
   * - Spare-cell base
     - PASS, 29 (``eco3-spares-record-1``)
     - +67.0, +9.5
     - 71.339
     - 21.4 (mean 203.2)
     - 14.8%, 42.2%
     - 5,183
     - 29/30, 19/20
   * - ECO 2
     - PASS, 29 (``eco3-eco2-record-2``)
     - +59.4, +9.5
     - 71.358
     - 21.3 (mean 203.2)
     - 14.8%, 42.2%
     - 5,184
     - 28/30, 19/20
   * - Power recovery
     - OPEN, 28 (``eco3-lp-record-1``)
     - +62.3, +9.1
     - 70.792
     - 23.5 (mean 202.2)
     - 7.2%, 35.7%
     - 5,183
     - 27/30, 19/20
   * - Large-cache derivative
     - PASS, 29 (``eco3-cache128-record-1``)
     - +70.7, +9.8
     - 95.160
     - 29.5 (mean 227.2)
     - 8.5%, 36.3%
     - 5,891
     - 28/30, 19/20

Every own check passed on the eight layouts (clock report, SLVT share, gating, power ratios,
isolation, scan shift, reset X and floorplan check) except the power recovery's full-load
figure, 13.358 mW against its limit of 12.72 mW (13.332 mW on release 1.5), which
``signoff/pending`` lists with its power goal (70.792 mW against 70.1). Every coverage figure
is 100%. The mutant draws leave survivors of the earlier releases' kinds (clock enables, bank
reads, an isolation AND): 3, 14 and 96 on release 1.0, 1.1 and ECO 2, 14, 30 and 96 on speed
grade 1200, 14 and 96 on the compact outline and the spare-cell base, 3, 15, 26 and 96 on the
power recovery, and 16, 26 and 95 on the derivative.

The views of every ECO layout were read back through the parent netlist
(``make eco3-CONFIG-readback``, ``eco3-readback-1``): READBACK PASS on seven, with the largest
difference at SS 13.4 to 19.9 ps. On the power recovery it failed: at ``tex_rsp_vis[0]`` the
Liberty view is 33.1 ps more pessimistic than the block at SS (limit 25 ps), and 18.9 ps at
``tex_rsp_valid[0]``. The block's path takes 32.8 ps of clock reconvergence credit against the
port budget's reference register, the register nearest the mean insertion, which on this layout
is ``result_visibility[5]`` of the same lane's filter; the Liberty view carries no such credit.
The release's own layout passes the same read-back (3.3 ps there).

Equivalence
-----------

``make eco3-CONFIG-equivalence`` proved each final netlist equal to its patched RTL
(``EQUIVALENT`` on all eight, ``eco3-equivalence-1``). On ECO 2's layout the run is guided
through the patched RTL's synthesis and maps the spare flop of control bit 2, as for ECO 2; the
unguided run ended ``INCONCLUSIVE``. A copy of release 1.0's ECO netlist from ``eco3-layout-3`` with
the two entries of bit 12's selector swapped gave ``NOT-EQUIVALENT``.

The power recovery's read-back in the sign-off
----------------------------------------------

The sign-off of ECO 3 on the power recovery (``make eco3-lp-signoff``) ran the command, the
clock report, the own checks and the floorplan check, but not the read-back, and
``signoff/pending`` had no row for its failure. Nothing was mended on the layout. The miss now
stands in ``signoff/pending`` as ``gironde_smu_lp_eco3/readback``, with both FAIL lines of the
report quoted, and the sign-off of the power recovery and of the derivative runs the read-back.
``scripts/listed_miss.py`` judges the report: a failure is open only while the row quotes
every FAIL line, so a miss that grows, moves or goes away fails the run, and a row under a
passing read-back fails it too. The own rows' keys changed from ``own:NAME:CHECK`` to
``NAME/CHECK``, because the specification keeps colons for the sign-off's own keys.

``eco3-lp-readback-2`` (``make eco3-lp-readback`` on the ECO layout ac51aea3e6b9, rebuilt this
session) gave the figures of ``eco3-readback-1`` and also shows the hold side of the same path,
which ``eco3-readback-1``'s summary left out::

   tex_rsp_valid[0]      411.4    430.4    -18.9      113.7    132.3    -18.6
   tex_rsp_vis[0]        423.4    456.5    -33.1       96.6    129.4    -32.8
   largest difference at SS: 33.1 ps
   FAIL SS tex_rsp_vis[0] max: model and block differ by -33.1 ps
   FAIL SS tex_rsp_vis[0] min: model and block differ by -32.8 ps
   READBACK FAIL

The derivative's ECO layout (74db3fdfd04f) read back with 18.7 ps at SS, READBACK PASS
(``eco3-cache128-readback-2``).

.. list-table:: Runs of the listed read-back
   :header-rows: 1
   :widths: 30 50 20

   * - Run
     - What ran
     - Result
   * - ``listed-miss-test-1``
     - ``make listed-miss-test``: thirteen cases (pass or fail, listed or not, a grown figure, a
       second failure, a cut report, a missing report, a status that contradicts the report, a
       key with a colon, two rows, a row without a reason)
     - all thirteen as expected
   * - ``listed-miss-test-bad-1``
     - the same with the grown-figure case expected to pass
     - fails on that case
   * - ``eco3-lp-signoff-listed-1``
     - ``make eco3-lp-signoff`` with the command limited to ``--only lock``
     - exit 0, full load and read-back OPEN as listed
   * - ``eco3-lp-signoff-unlisted-1``
     - the same with the read-back row taken out of ``signoff/pending``
     - exit 2, ``LISTED FAIL: gironde_smu_lp_eco3/readback fails, not listed``
   * - ``signoff-eco3-2``
     - ``make signoff-eco3 THREADS=8`` on a clean clone of 8b8662a beside the lock, 140.7 min
     - exit 0, as below

``signoff-eco3-2`` rebuilt every layout to the final DEFs of the record runs and gave SIGNOFF
PASS with the release bars (30 checks) for ECO 3 on releases 1.0, 1.1, 1.2, 1.3, the spare-cell
base, ECO 2 and the derivative, and SIGNOFF OPEN on the power recovery's listed power goal. On
the power recovery the full-load limit (13.3576 mW) and the read-back stayed open as listed, and
the derivative read back with READBACK PASS. Every other own check and floorplan check passed.
Lines of its log are in ``runs/signoff-eco3-2.txt``::

   SIGNOFF OPEN gironde_smu_lp_eco3 (not signed off): 29 passed; open: goals; ...
   OPEN: check-power-full-load of gironde_smu_lp_eco3 fails, as signoff/pending lists
   LISTED OPEN: gironde_smu_lp_eco3/readback fails as signoff/pending lists: SS tex_rsp_vis[0] max: model and block differ by -33.1 ps
   LISTED OPEN: gironde_smu_lp_eco3/readback fails as signoff/pending lists: SS tex_rsp_vis[0] min: model and block differ by -32.8 ps
   LISTED PASS: gironde_smu_cache128_eco3/readback passes

Not run
-------

Mutant proofs on the patched RTL were not run; the sign-off's own proofs and the draws are
above. The power recovery's read-back failure is not mended. Flat timing at a parent was not
run. The whole ``make signoff`` of all sixteen configurations was not run; the release run of
release 1.7 is ``make signoff-eco3``.

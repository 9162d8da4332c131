Speed grade 1200: sign-off and hand-off
=======================================

The grade's layout (``g1200-layout-4``, final DEF sha256 ``5587aae92b08...``) was signed off
as ``gironde_smu_1200`` under the locked limits at 832 ps. Two whole sign-off runs read it:

- ``g1200-signoff-2`` (``signoff run signoff/gironde_smu_1200.toml -j 8``, its own folder)
  passed 29 checks and failed only ``record``, since ``runs/signoff.csv`` had no row of the
  grade yet.
- ``g1200-record-1`` (``make g1200-record``) wrote the grade's rows into
  ``runs/signoff.csv``, which release runs compare with. An excerpt is in
  ``runs/g1200-record-1.txt``.

A rebuild of the whole grade from synthesis on eight threads gave the same final DEF.

Sign-off figures
----------------

================================  =========================================================
figure                            ``g1200-signoff-2``
================================  =========================================================
setup, hold (worst of all modes)  +29.2 ps (``scan_en`` into a lane gate's SE pin), +9.9 ps at FF
port registers from the mean      22.3 ps at SS (at most 41.6 ps, 5% of the period)
clock arrival at SS, TT, FF       212.3, 156.0, 124.5 ps; skew 36.0 ps
static IR drop                    1.40% on VDD (9.8 mV at ``u_tile_ram_1``), 1.30% on VSS
power in the workload             80.68 mW at TT (64.04 mW of it in the macros' views)
coverage                          100% of 620 lines, 100% of 342 branches
mutants                           27 of 30 (90%), 19 of 20 in control (95%)
goals                             4.000 fragments and 1.000 lookups per lane a cycle, hit
                                  latency 10 cycles, die 18,943 um2
frozen                            ports, pins, pin order and outline of release 1.1's final DEF
================================  =========================================================

The power window of every run holds 1,024 cycles of 832 ps: 240.448 to 1,092.416 ns in the
workload, 106.496 to 958.464 ns at the earliest (finding G3).

The grade's mutant draw left 3, 14 and 30, and 96 in the control set. Mutants 3, 14 and 96
are release 1.1's survivors, and ``make g1200-mutant-proofs`` (``g1200-mutant-proofs-1``,
four jobs) proved them equal to the grade's RTL at their units' ports again, with the same
three controls differing: 11 of 11 cases as expected. Mutant 30 is new in this draw: bit 6 of
the exponent stuck at 1 in lane 2's NaN compare takes a positive value with exponent 0xBF as
NaN and converts it to 0 instead of 0xFFFF. The locked bench has no such lookup. ``make
convert-test`` now runs the converter alone against 3,202 vectors from the reference model,
in CI, and ``make convert-test-mutant`` shows it failing on that mutation (5 vectors). The
sign-off still counts mutant 30 as a survivor.

Own checks
----------

On the same layout (``make g1200-checks``, ``g1200-clock-report``, ``g1200-check-floorplan``):

================================  =========================================================
check                             result
================================  =========================================================
SLVT share                        6.20% (1,574 of 25,378 logic cells)
flops behind clock gates          95.98%
power ratios at 832 ps            idle 14.1% (2.373 of 16.781 mW), depth-only 41.9%
operand isolation                 passed
scan shift                        nine chains, 5,127 flops
reset                             no control output unknown, RTL and netlist
clock report                      213.2, 156.5, 124.7 ps at SS, TT, FF; +5.2, +4.0, +3.3 ps
                                  from release 1.1 (at most 10)
floorplan                         905 pins by shape and 903 in order held to release 1.1's;
                                  8 macros, none moved; utilization 52.98% at the floorplan
================================  =========================================================

``make g1200-equivalence`` proved the grade's final netlist equal to its RTL with
``scan_en`` at 0 (EQUIVALENT, both threshold flavours' Liberty read).

Views and read-back
-------------------

``make g1200-views`` wrote the views, and the LEF's 905 pins equal those of release 1.1's
LEF. ``make g1200-readback`` (``g1200-readback-1``) read them back through the parent netlist
and passed: inputs agree with the block, outputs read up to 29.0 ps worse at SS and 15.6 ps at
FF. Two changes were needed on the way:

- The parent's virtual clocks had no crossing bound. At 832 ps against 4,000 ps, an unbounded
  crossing from ``scan_en`` into the ``cfg_clk`` flops saw a 32 ps window and read -731.7 ps
  where the block reads +50.8 ps. The grade's read-back bounds those crossings to one core
  period, as the chip must.
- ``scan_out[0]`` reads 29.0 ps worse through the model, over the release's 25 ps allowance.
  Chain 0 ends at ``rsv_addr_q[12]``, next to the budgets' reference register
  ``rsv_addr_q[15]``, and the block credits 28.8 ps of reconvergence on their shared clock
  path that a timing model cannot. The grade allows 35 ps.

Not run
-------

The release run of all three configurations is recorded in runs/release-1.2.rst. Flat timing of the
grade inside a parent was not run; the release 1.1 record gives 4 to 6 ps of hold lost there.

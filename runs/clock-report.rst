Clock report against the sign-off clocks check
==============================================

On the layout of ``signoff-whole-3``, the project's clock report (``make clock-report``)
put the furthest ``core_clk`` port register 26.5 ps from the mean arrival at SS. The
sign-off clocks check gave 15.2 ps on the same layout. The two also differed on the mean
arrival (151 against 207 ps at SS) and on the number of port registers (1,455 against
5,009). Both figures were inside the 30 ps window, but two measures of one quantity should
agree, so we worked out what each one measures.

What each one measures
----------------------

We read the sign-off's reports and timing tables in ``build/signoff/gironde_smu/timing/``
and its ``report.json``.

===================  ================================  ================================
Item                 Clock report before               Sign-off clocks check
===================  ================================  ================================
parasitics           own extraction, never read by     its own extraction, one SPEF for
                     the timer                         SS, TT and FF
corners and mode     SS, TT, FF in ``func``            SS, TT, FF in ``func`` and
                                                       ``shift``
derates              the SDC's 5%, arrival taken       the same midpoint (within 0.13 ps
                     midway between early and late     at every flop on the same SPEF)
edge                 rising arrival at the register    the same, for launch and capture
                     clock pin
mean over            every flop of the clock, without  the same (5,009 on ``core_clk``,
                     clock gates or SRAM pins          117 on ``cfg_clk``)
port registers       flops within six cells of a       flops on a timed path to a port
                     port, SE and SI pins left out     whose delay is on their own clock
                     (1,455 and 77)                    (5,009 and 77 in ``func``, 1,472
                                                       and 77 in ``shift``)
window               30 ps                             5% of the period (50 ps on
                                                       ``core_clk`` in ``func``)
===================  ================================  ================================

Cause
-----

The report's arrival tables had no wire delay in them at all. The extraction of the routed
database reaches the timer only through a SPEF that is written and read back, and the report
timed the tree straight after extracting, so its arrivals came from the cells' own delays and
pin loads. The layout tool's log says as much after the extraction. Every arrival was therefore
about a quarter too small, and the skew came out 46.3 ps instead of about 28 ps at SS.

The port register sets differed as well. The old walk left out the scan pins on the grounds
that scan reaches the flops only in shift. In ``func``, however, ``scan_en`` has a 400 ps
budget on ``core_clk`` and reaches the SE pin of every scan flop. The sign-off therefore counts
all 5,009 ``core_clk`` flops as port registers in ``func``. On ``cfg_clk`` the same pins are
reached from a ``core_clk`` port, which makes them crossings bounded without clock latency, so
they don't count. In ``shift`` ``scan_en`` is held constant and the set falls to 1,472. On this
layout the set made no difference to the figure. With the wires read back and the old set, the
report already gives 14.9 ps at SS, because the furthest flop is on a data port path anyway.

Fix
---

``flow/clock_report.tcl`` now writes its extraction as a SPEF beside each table and reads it
back. ``CLOCK_SPEF`` can name another SPEF instead, which we used to read the sign-off's. Port
registers come from the timer. For every port apart from the clocks we take the flops that
it reaches, or that reach it, through any depth of logic. A flop is kept when the port's
delay is set on that flop's own clock. The four constant ``rsv_addr`` outputs reach no register
and are skipped. The table also lists the SRAM clock pins, writes ``none`` for a pin without a
clock, and adds a comment line for each port that reaches registers but has no timed path.

``scripts/clock_report.py`` takes the mean, range and skew over the flops of each clock. The
SRAMs are clocked early on purpose and the clock gates sit up the tree, so neither is counted.
It reports the SRAM pins' lead on the mean but does not judge it. It fails on a missing corner
of SS, TT and FF, a missing or empty table, a line it can't read, a pin without a clock, an
untimed port, a clock without any port register, corners whose tables hold different
registers, and a port register more than 30 ps from the mean. We kept 30 ps, the smaller of
the two readings of the sign-off's "5% or 30 ps".

Figures
-------

All runs are on ``build/final/gironde_smu.odb``, the layout of ``signoff-whole-3``. The
report before is ``build/clocks/report.txt``, which we reproduced from the previous scripts in
``build/h-clock/before``. The report after comes from ``make -o build/final/gironde_smu.odb
CLOCK_DIR=build/h-clock/fixed THREADS=4 clock-report``. Sign-off's TT and FF skews are taken
from the sink arrivals in its timing tables, since it records the skew at SS only. The
furthest figure is the largest distance of a port flop from its clock's mean arrival.

=================================  ======  ======  ======
Figure (ps)                        SS      TT      FF
=================================  ======  ======  ======
``core_clk`` mean, before          150.9   110.1   87.0
``core_clk`` mean, after           207.8   152.3   121.3
``core_clk`` mean, sign-off        206.9   151.8   121.0
``core_clk`` skew, before          46.3    33.3    26.7
``core_clk`` skew, after           27.7    23.8    23.6
``core_clk`` skew, sign-off        27.8    25.0    25.0
``core_clk`` furthest, before      26.5    18.7    14.6
``core_clk`` furthest, after       14.9    12.3    13.1
``core_clk`` furthest, sign-off    15.2    13.7    14.5
``cfg_clk`` furthest, before       2.3     1.6     1.3
``cfg_clk`` furthest, after        3.3     2.1     2.0
``cfg_clk`` furthest, sign-off     3.2     1.9     2.0
=================================  ======  ======  ======

Read with the sign-off's own SPEF (``build/h-clock/signoff-spef``), the report gives the
sign-off's numbers exactly. The mean is 206.9, 151.8 and 121.0 ps, the furthest port flop
15.2, 13.8 and 14.5 ps, and the furthest flops are the ones the sign-off names. The 0.3 to
1.4 ps left after the fix therefore come from the two extractions, not from what is measured.

The fixed report, in part::

   corner clock     flops   mean    min    max  skew port flops furthest  furthest port flop
   SS     cfg_clk     117   76.6   74.4   80.8   6.4         77      3.3  u_regs.reg_rdata[31]$_SDFFE_PP0P_/CLK
   SS     core_clk   5009  207.8  195.1  222.7  27.7       5009     14.9  u_sampler.g_lane[2].u_lane.busy$_SDFF_PP0_/CLK
   TT     core_clk   5009  152.3  140.9  164.7  23.8       5009     12.3  u_sampler.g_lane[2].u_input.skid_tag[0]$_DFFE_PP_/CLK
   FF     core_clk   5009  121.3  110.7  134.4  23.6       5009     13.1  u_sampler.u_fill.fill_req_addr[5]$_DFFE_PP_/CLK

   corner clock     SRAM pins    min    max lead on mean
   SS     core_clk         12  140.0  161.5  46.3 to 67.8

The SRAM clock pins lead the mean by 46 to 68 ps at SS, around the 60 ps lead that the clock
tree stage aims at for them.

Failing inputs
--------------

The script was run once on each of three bad inputs made from the fixed tables in
``build/h-clock/bad``, and it exited 1 each time::

   FAIL FF: no table given
   FAIL TT: no register has a propagated clock
   FAIL SS core_clk: port register u_depth.u_resolve.rsv_valid_q$_SDFFE_PP0P_/CLK lies 32.6 ps from the mean, over 30 ps

The first run left out the FF table, the second gave a TT table with its header alone, and
the third moved one ``rsv_valid`` flop 40 ps late at SS.

Not checked
-----------

The report tables ``func`` only. Arrivals are the same in ``shift``, and its port set is a
subset of the one in ``func``. A single run of the table script with the ``shift``
constraints gave 1,472 and 77 port flops, as the sign-off counts. The routed stage's slack and
the timing views' Liberty are also timed straight after an extraction, and they were not
looked at here.

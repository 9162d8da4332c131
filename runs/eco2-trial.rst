ECO 2 trial on the spare-cell base
==================================

Before the base was taken, ECO 2's edit (``make eco2``, the stage of the ECO's layout itself)
was applied to the base's routed database and timed by the sign-off on its own parasitics:
``signoff run signoff/gironde_smu_eco2.toml --only slack,electrical,parasitics,frozen,corners``
into ``build/eco2-trial-2``, on the base with final DEF sha256 ``ddec2093d06b...`` (the base of
``spares-record-1``). ``eco2-trial-1`` did the same on an earlier base with 81 clusters, whose
clock tree was later changed, and passed too (setup +75.5 ps, hold +9.6 ps at FF).

::

   PASS  frozen       13 of 13 items passed, 78 s
   PASS  parasitics   3 of 3 items passed, 186 s
   PASS  electrical   13 of 13 items passed, 186 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  corners      11 of 11 items passed, 187 s
   figures: period_ns=1 setup_slack_ns=0.059569 hold_slack_ns=0.009478

The frozen figures are ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 and ``nets_rerouted`` 56, with base layers, clock tree (one sink added, as
listed) and V7 to V9, M8, M9 and the pad layer unchanged.

Edited paths on the trial's parasitics (``make eco2-paths`` with ``ECO2_SIGNOFF_SPEF`` set to
the trial's):

==============================  =============  ==============  ==============
Paths                           Setup at SS    Hold at SS      Hold at FF
==============================  =============  ==============  ==============
Hook outputs (pass bits)        +58.4 ps       +197.2 ps       +96.8 ps
Hook A1 (``always & valid``)    +371.8 ps      +266.5 ps       +141.4 ps
Hook A2 (mask bit)              +458.3 ps      +235.2 ps       +117.4 ps
Register read-back              +470.6 ps      +76.5 ps        +33.5 ps
Register load, control bits     +567.7 ps      +83.0 ps        +35.3 ps
==============================  =============  ==============  ==============

The pass bits lose 7.8 ps in lane 0 against the base (+66.2 ps), since the hooks' A inputs
are no longer held low, and keep 18.4 ps over the 40 ps that the plan asks for. No hold buffer
was needed. The spares each cluster gave:

========  ========  ==============================================================
Cluster   Kind      Spares taken
========  ========  ==============================================================
c75       register  SDFHx1 (control bit 2), OA211x2, AO32x1 and two INVx1 for its
                    next state, three AND2x2 of the address decode, AO32x1, NAND2x1
                    and AO21x1 of the read-back
c79       register  two AND2x2 (address decode, ``read_value[4]``)
c41       depth     NOR2x1 (``always & d2_valid_q`` for lanes 0 and 1), two INVx1
                    (mask bits 0 and 1)
c50       depth     NOR2x1 (lanes 2 and 3), two INVx1 (mask bits 2 and 3)
========  ========  ==============================================================

The edit closed on the first try, so the base was taken unchanged. The trial does not run the
bench, equivalence, power or DRC. The first full record run, ``eco2-record-1``, then found the
trial's edit wrong on the register side: its repeated next-state gates read bit 0 and
``held_wdata[0]`` instead of their copies (``runs/eco2.rst``). The corrected edit moves the
same spares' inputs, and on the parasitics of ``eco2-record-2`` the edited paths read:

==============================  =============  ==============  ==============
Paths                           Setup at SS    Hold at SS      Hold at FF
==============================  =============  ==============  ==============
Hook outputs (pass bits)        +59.7 ps       +195.9 ps       +96.1 ps
Hook A1 (``always & valid``)    +402.7 ps      +262.2 ps       +137.8 ps
Hook A2 (mask bit)              +464.9 ps      +240.2 ps       +120.4 ps
Register read-back              +464.3 ps      +76.5 ps        +33.5 ps
Register load, control bits     +566.5 ps      +83.0 ps        +35.3 ps
==============================  =============  ==============  ==============

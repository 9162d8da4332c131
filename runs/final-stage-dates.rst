Final stage from committed inputs only
======================================

The final stage (the ECO round on the routed database) used to depend on the sign-off run.
Its input stamp listed the SS and FF SPEF of ``build/signoff/gironde_smu/parasitics`` whenever
they existed, and ``flow/eco.tcl`` started from its own last result, timed with those files,
when both were newer than that result by ``file mtime``. In ``make signoff`` the sign-off run
writes them, so when the clock report and the checks asked make for the final database after
it, the stamp had changed and the stage ran a second time. We repeated that with the release's
scripts in a scratch build at four threads (run ``final-stage-before``). A clean build gave
the release's DEF, and a second make after a sign-off run's SPEF had been put in place read::

   eco: round on the last round's result
   eco: parasitics at ss from build/signoff/gironde_smu/parasitics/SS.spef
   eco: parasitics at ff from build/signoff/gironde_smu/parasitics/FF.spef
   eco start: setup ss 75.19 hold ss 30.17 setup ff 242.77 hold ff 10.47
   eco: 0 path groups and limits failing or under the margins

It found nothing and wrote the same DEF, and the GDS was streamed again. Had it repaired
something, the checks would have measured a layout other than the signed-off one, and one
that a clean checkout does not build.

Fix
---

The stage now reads the routed database, its scripts, the constraints and the libraries, and
nothing else, so only a change of their content reruns it. ``flow/eco.tcl`` always starts
from the routed database, and any further repair round happens inside the stage. Each round
is timed again with its own extraction (``extract_parasitics``, ``write_spef`` and
``read_spef`` at both corners), and the rounds stop when nothing is under the margins, or
after three. From the routed database one round is enough::

   eco start: setup ss 53.69 hold ss 22.35 setup ff 242.14 hold ff 6.99
   eco: 2 path groups and limits failing or under the margins
   eco: round 1, 48 cells resized
   eco round 1: setup ss 70.10 hold ss 30.74 setup ff 242.13 hold ff 11.17
   eco: round 1 leaves 0 path groups and limits failing or under the margins

``make signoff`` calls the clock report and the checks with ``SIGNED_OFF=1``, under which the
final database, DEF, netlist and GDS have rules without prerequisites. Make then never remakes
them, and stops if one is missing. The target also takes the SHA-256 of the final DEF before
the sign-off run and again after the checks, and fails if they differ.

Results
-------

Run ``final-stage-dates`` rebuilt the release from synthesis to GDS at ``THREADS=8`` in a build
folder of its own, then made the same GDS again, first with nothing touched and then after
``touch`` on ``flow/eco.tcl``, ``flow/settings.tcl`` and the routed database. Make ran only
the input stamps, none of which changed, and the final files kept their dates.

==============================================  ===========  ==================================
Build                                           Stage runs   Final DEF SHA-256
==============================================  ===========  ==================================
release, clean checkout of 3b1d270, 8 threads   1            ``80357676...df8f25ff``
``final-stage-before``, clean build             1            ``80357676...df8f25ff``
``final-stage-before``, make after sign-off     2            ``80357676...df8f25ff``, rewritten
``final-stage-dates``, clean build, 8 threads   1            ``80357676...df8f25ff``
``final-stage-dates``, make again               not rerun    unchanged
``final-stage-dates``, after ``touch``          not rerun    unchanged
==============================================  ===========  ==================================

The full digest is ``803576769aa9c7d9453dbbd3cc09b29fbb337e681512a0c911385fc5df8f25ff``. The
final netlist is the release's byte for byte too. The GDS differs from the release's only in
the time stamps that it records, and KLayout's layout comparison finds the two equal. On the
same folder, ``make SIGNED_OFF=1 clock-report checks`` passed every check and left every file
of the final stage as it was, dates included.

We also ran the stage once from a scratch copy of the flow with the setup margin raised to
90 ps, to see the later rounds work. It ran three rounds, each with its own extraction, and
stopped with one path group still under that margin (85.5 ps). That layout is not kept.

Not run
-------

``make signoff`` has not been run to its end with these changes. A ``make -n signoff`` in this
work did run the sign-off command for real on the default build folder (SIGNOFF PASS, 29
checks, record 22 of 22), because make carries out every recipe line that calls ``$(MAKE)``
even under ``-n``. In that run the clock report and the checks were dry, and the DEF digests
before and after matched. The failing branch of the digest comparison has not been seen.

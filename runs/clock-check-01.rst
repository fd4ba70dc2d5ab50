Clock checks split and pending rows with figures
================================================

The requirements set two clock targets at SS, an insertion delay of at most 350 ps and a skew within 80 ps. The own
check ``clock-report`` judged both at SS and FF, together with sinks missing from the timing graph and corners without
a propagated arrival, in one exit status. The closing step of ``make signoff`` looked up only the failed check's name
in signoff/pending, and the row ``clock-report`` stands for release 1.2's insertion delay of 364.5 ps. Any failure of
the check therefore ended ``make signoff: open``, a skew over 80 ps or an insertion later than 364.5 ps included. The
closing run signoff-14 read 378.5 ps and would have been reported the same way as release 1.2.

Change
------

Commit eddc138:

- ``scripts/clock_report.tcl`` measures only, and writes the sink count, insertion delay and skew of each corner and
  the number of sinks missing from the timing graph to a figures file.
- ``scripts/clock_check.py`` judges that file as two own checks, ``clock-insertion`` and ``clock-skew``, each at SS
  and FF. A missing sink, a missing corner or an unparsed line fails the check without a miss line. A figure over its
  limit prints one line ``miss <figure> ps``.
- ``scripts/own_verdict.py`` closes ``make signoff`` for the own checks. A failed check is open only when its row in
  signoff/pending gives a figure, its log gives exactly one miss line in the row's unit, and the miss is no later than
  the row's figure. Anything else fails the target.
- The row in signoff/pending is now ``clock-insertion`` with 364.5 ps.

Bad inputs
----------

``make own-verdict-cases`` runs the check loop of ``make signoff`` on the two clock checks with each figures file of
``tests/cases`` in place of the measurement, then the verdict with the rows of signoff/pending::

   clock_skew_over: clock-skew failed, not listed; own checks: fail
   clock_insertion_late: clock-insertion failed: 378.5 ps is over the listed 364.5 ps; own checks: fail
   clock_sink_missing: clock-insertion failed beyond its listed miss (the log gives 0 miss lines, not one); own checks: fail
   clock_listed: clock-insertion open: 364.5 ps, listed at 364.5 ps; own checks: open

The first three keep the insertion row in place. CI runs the target (9 of 9 on eddc138, 1,641 s on three cores
beside a twelve-thread build). A row without a figure (``clock-insertion  at SS against 350 ps``) ends
``clock-insertion failed: its row in signoff/pending gives no figure``, and a figures file with an unparsed line or
none at all fails ``clock_check.py``; these two were run by hand.

The whole ``make signoff`` recipe was also run in a scratch copy of the repository with an empty ``final.gds``, a
``signoff`` stand-in that prints ``SIGNOFF PASS sav: 28 passed``, no views and ``drc-markers`` replaced by ``true``,
because the real ones need a routed build. With the skew case it ended ``make signoff: fail`` (exit 2), with the late
insertion case the same, and with the listed case ``make signoff: open`` (exit 0). The same stand-ins on commit
f8b19dd, with ``clock-report`` replaced by a failing target, ended ``clock-report open`` and ``make signoff: open``.

Release build
-------------

Release 1.2's build was made again from a clone at its commit 5d0b69d with an empty build folder (``make eco
NUM_CORES=12 CPUS=0-11``, 18:40 to 23:06). Its ECO stage's incremental route (3182, 207, 164, 7, 4, 4, 0 markers) and
its hold pass (24, 2, 1, 0) ran as in the release. The measurement of commit eddc138 was run on its ``eco.odb`` by
hand (``CLOCK_DB`` and ``CLOCK_FIGURES`` set, twelve threads, 5 minutes 38 seconds), because HEAD's targets would
rebuild the ECO stage from the flow changed since the release. Then the two checks and the verdict ran as in ``make
signoff``, with ``CLOCK_FIGURES`` naming that file::

   corner slow sinks 13235 insertion 364.5 skew 36.2
   corner fast sinks 13235 insertion 273.5 skew 48.2

   clock-insertion fail
   clock-skew pass
   clock-insertion open: 364.5 ps, listed at 364.5 ps
   own checks: open

The figures equal those that ``clock-report`` gave on the release build (runs release-1.2 and signoff-13).

Not checked
-----------

The scratch runs of the ``make signoff`` recipe used stand-ins for the command, the views and ``drc-markers``, so
they show only the closing step. The release build's sign-off command and other own checks were not run again.

Closing run signoff-12 at commit 6e717c0, stopped in the ECO stage's resume
===========================================================================

The closing run of the fifth tree with the fixes of run eco-07: ``make signoff NUM_CORES=12 CPUS=0-11 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from a fresh clone at commit 6e717c0, started at 06:34 on 2026-12-28. The synthesis,
placement, scan and tree stages were taken from signoff-11's build folder, since their inputs are the same, so the
run began at the routing stage. It was stopped at 09:32, at the end of the session, while the ECO stage's resume was
running.

====================================  ==============  ======================================================
stage                                 time            result
====================================  ==============  ======================================================
routing, first detailed route         06:35 to 08:25  overflow 0 before and after repair; one marker, M3
                                                      spacing between VSS and ``net7131``, as in signoff-11
routing, second route with keep-out   08:25 to 08:45  one keep-out, ``net7131`` routed again in the same
                                                      session: two markers, both M3 spacing between VSS and
                                                      ``net7131`` at the same stack
ECO, balance and incremental route    08:45 to 09:27  target 361.6 ps, 140 of 145 taps trimmed, 362.0/41.6 ps
                                                      at SS; 25 kept nets rerouted for pin access, 2,408 nets
                                                      in all; markers 3142, 208, 165, 10, 5, 5, then 1 for
                                                      18 passes; no DRT-1231
ECO resume in a fresh session         09:27 to 09:32  stopped
====================================  ==============  ======================================================

::

   grid keep-outs: 1, nets of markers routed again: net7131
   detailed route violations after the second route: 2
   kept nets meeting a pin away from its access points: 25, clock nets 0
   markers after each pass: 3142, 208, 165, 10, 5, 5, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1

The pin access fix holds in a whole run: the ECO stage's incremental route passed its third pass without DRT-1231
and settled on its own. The routing stage's fix for the M3 marker does not: routed again in the same session as the
first route, ``net7131`` kept its via over the VSS stack and gained a second marker beside it, where the local check
of run eco-07, in a fresh session, cleared it. The one marker left in the ECO stage's route is that marker, so the
stage ended with exit 1 and the recipe went on to its resume. The cause of the difference between the same session
and a fresh one is not found; the next step is to run the marker route of the routing stage in a session of its own,
as the ECO stage's resume does.

Not reached: the rest of the ECO stage, the hold pass, the finishing stage, sign-off and the own checks.

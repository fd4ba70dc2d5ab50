Closing run signoff-13 at commit 70850ee, stopped in sign-off
=============================================================

The closing run of the fifth tree with both routing fixes: the ECO stage's reroute of off-access nets (commit
6e717c0) and the routing stage's marker route in a session of its own (commit 70850ee, ``flow/route_fill.tcl``).

Its first detailed route was not run again. ``flow/route_fill.tcl`` was run alone on run clock-06's ``route.odb`` with
its marker report, at three threads, because runs signoff-11 and signoff-12 had repeated that route exactly, one M3
marker included. Its ``final.odb`` then took the place of the routing stage's output in a copy of signoff-12's build
folder, with the routing stage's content stamp written for commit 70850ee, and ``make signoff NUM_CORES=12 CPUS=0-11
SIGNOFF_JOBS=12`` was started from a fresh clone at 14:29 on 2026-12-28. Synthesis, placement, scan and the tree
stage therefore come from signoff-11's build folder, and the routing stage from clock-06's, at the same inputs.

====================================  ==============  ======================================================
stage                                 time            result
====================================  ==============  ======================================================
marker route in its own session       10:51 to 11:42  three threads, one keep-out, ``net7131`` routed again:
                                                      markers 8, 2, 2, 2, 0; antennas 0; rows filled
ECO, balance and incremental route    14:29 to 15:00  target 361.6 ps, 140 of 145 taps trimmed, 178 delay
                                                      stages, 362.0/41.6 ps at SS and 269.5/45.5 ps at FF;
                                                      994 hold buffers; 25 kept nets rerouted for pin access,
                                                      2,409 nets in all; markers 3182, 207, 164, 7, 4, 4, 0;
                                                      no DRT-1231; the resume did not run
hold pass                             15:00 to 15:12  5 hold buffers, 9 kept nets rerouted for pin access;
                                                      markers 24, 2, 1, 0
finishing                             15:12 to 15:17  netlist, SPEF at both corners, GDS
sign-off and the own checks           15:17 to 15:59  stopped at the end of the session; 16 checks passed,
                                                      the rest not reached
====================================  ==============  ======================================================

::

   grid keep-outs: 1, nets of markers routed again: net7131
   detailed route violations after the second route: 0
   kept nets meeting a pin away from its access points: 25, clock nets 0
   markers after each pass: 3182, 207, 164, 7, 4, 4, 0
   repaired func  slow setup WNS    19.4 ps  hold WNS    15.6 ps
   repaired func  fast setup WNS   196.2 ps  hold WNS     8.8 ps
   repaired shift slow setup WNS    27.2 ps  hold WNS    29.6 ps
   repaired shift fast setup WNS   344.0 ps  hold WNS     9.6 ps

Both fixes hold in one run. In a session of its own the marker route cleared the M3 marker between the VSS stack and
``net7131``'s via in five passes, where the same route inside the routing session had left two (run signoff-12). The
ECO stage's incremental route then converged on its own to no marker in seven passes, with no DRT-1231, so neither
fallback of its recipe ran, and the hold pass routed its five buffers to no marker.

Sign-off had passed lock, size, structure, design, equiv, bench, coverage, gatesim, mutants, rtl, placement,
power, drc, crossings, lvs and grid when it was stopped. Not reached: routing, slack, electrical, clocks and ir, and
the own check drc-markers. Of the own checks, scan-shift, xcheck, latency (4 cycles for all 20 banks), slvt-share
(8.6% of 70,381 cells), check-floorplan and views passed, and clock-report failed as listed in signoff/pending:

::

   slow  sinks  13235  insertion  364.5 ps (limit 350)  skew   36.2 ps (limit 80)
   fast  sinks  13235  insertion  273.5 ps (limit 350)  skew   48.2 ps (limit 80)

The flow's own figures above stand in for the slack check, which did not run: setup +19.4 ps at SS and hold +8.8 ps
at FF in the functional mode after the hold pass, against +29.2 ps and +11.6 ps by sign-off in release 1.1.

The marker route ran at three threads and not at the twelve of a whole run, so a whole run at twelve threads can
route it differently.

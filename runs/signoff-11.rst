Closing run signoff-11 at commit b74f1dd, stopped in the ECO stage
==================================================================

The first whole run of the fifth clock tree (run clock-06): ``make signoff NUM_CORES=12 CPUS=0-7,12-14
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a fresh clone and an empty build folder at commit b74f1dd, started at
04:03 on 2026-12-28. The flow at that commit is the one of run clock-06's routing trial, and the run repeated that
trial exactly up to the ECO stage's stop:

==================================  ==============  ==========================================================
stage                               time            result
==================================  ==============  ==========================================================
synthesis to placement              04:03 to 04:30
scan stitching, clock tree          04:30 to 04:38  145 taps, 465 delay stages; 354.7 ps before balancing,
                                                    361.1 ps after the trim at SS
routing                             04:38 to 05:55  global route with overflow 0; detailed route ends with
                                                    one marker, M3 spacing between VSS and ``net7131``, as in
                                                    run clock-06
ECO                                 05:55 to 06:34  2,386 nets rerouted (369 clock nets); markers 3182, 209,
                                                    then DRT-1231 at ``g_host[1].u_bank.bank_data[52]/SI``,
                                                    as in run clock-06; stopped during the route started again
                                                    in the same session
==================================  ==============  ==========================================================

::

   [ERROR DRT-1231] Pin g_host\[1\].u_bank.bank_data\[52\]$_DFF_P_/SI does not have access point
   markers after each pass: 3182, 209
   nets of pins without access rerouted: 1 of 1, clock nets 0

The run was stopped by its process group at 06:34, once the causes of both faults were found on clock-06's databases
(run eco-07): the M3 marker, which the ECO stage's reroute of ``net7131`` draws again at the same place, would have
left the incremental route, its resume and the route of every net to end on it or to give up the kept clock wires.
The fixes were committed as 6e717c0, and the closing run was started again from there as signoff-12, with the
synthesis, placement, scan and tree stages taken from this run's build folder, since their inputs are the same.

Not reached: the ECO stage's result, the hold pass, the finishing stage, sign-off and the own checks.

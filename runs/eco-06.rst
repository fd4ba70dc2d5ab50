Resume of a failed incremental ECO route in a fresh session
===========================================================

On the routing trial of the fourth clock tree (run clock-05) the ECO stage's incremental route stopped on lost pin
access (DRT-1231) at the scan input of ``g_range[5].u_bank.bank_data[72]``, whose net had kept its wires. The stage
took the wires off that net and routed again in the same session, which stalled at 150 markers for 27 passes and
ended with exit 1; the recipe's fallback then rerouted every one of the 73,666 signal nets in a fresh session, the 2,177
clock nets among them, to no marker. The issue's aim is to keep every clock net's wires that the balance does not
change.

The trial
---------

From the database that the stalled route left (``eco_failed.odb``, 150 markers: 101 shorts, 54 of them on M2 and 47 on
M3, most against VSS or VDD, 21 end-of-line keep-outs, 15 metal spacings, 9 cut spacings, 3 end-of-line spacings, 1 cut
short), ``flow/eco_resume.tcl`` in a new session takes the wires off the nets of those markers and of the pin without
access, and routes them incrementally, with three threads on cores 12 to 14, from 18:39 to 19:17 on 2026-12-27:

::

   resume: 150 markers and 1 pins without access in the failed route
   nets rerouted: 154 of 73666 signal nets (154 had wires), clock nets 9
   markers after each pass: 1020, 83, 52, 11, 11, 0
   detailed route violations: 0
   nets without wires: 0
   antenna violations: 0

A first form of the same steps, without the pin of the log, had given the same marker counts with 153 nets.

Over the whole stage, the incremental route took the wires off 1,691 nets, 254 of the 2,177 clock nets among them
(those the balance changed and those of the routing stage's markers), and the resume 154 more, 9 of them clock nets;
every other net kept its wires.

Clock and timing after it
-------------------------

=============================================  ====================  ====================
                                               SS insertion / skew   FF insertion / skew
=============================================  ====================  ====================
balance's reading before the route (eco.log)   370.5 / 35.0 ps
after the resume (clock-report, extraction)    370.6 / 34.1 ps       276.0 / 49.9 ps
after the full-reroute fallback (clock-05)     369.9 / 35.7 ps       275.3 / 49.1 ps
=============================================  ====================  ====================

The clock after the resume equals the balance's reading within 0.1 ps, against the 2 ps aimed at; the fallback, which
reroutes the clock nets too, read 0.6 ps under it.

The hold pass on the extraction of the result split one scan-enable net (11 slew violations before, none after; run
hold-02), added four cells, rerouted 9 nets and raised the worst hold at FF from +4.8 ps to +12.7 ps in the functional
mode, with setup at +10.0 ps at SS.

The first start of the hold pass, with three threads, was ended by the machine's out-of-memory killer (20.6 GB)
during its detailed route, while the sign-off of run signoff-10 ran on the other cores. The pass and the finishing stage
were then run again alone with twelve threads, from 21:06 to 21:30: the same repair, 9 nets routed to no marker in
three passes (87, 1, 0), no antenna violation; on the finishing stage's extraction setup +10.0 ps at SS and hold
+12.8 ps at SS and FF, with no slew, capacitance or fan-out violator; clock-report on the result 370.6 ps and 34.1 ps
at SS (276.0 ps and 49.9 ps at FF), as before the pass.

The change
----------

The ECO recipe (``flow/backend.mk``) runs ``flow/eco_resume.tcl`` when the ECO stage fails, and the full reroute only
when the resume fails too; the stage deletes any earlier ``eco_failed.odb`` first, so that a resume reads only the
database of the route that just failed. On signoff-10's build the incremental route converged on its own (markers
1956, 168, 131, 6, 1, 1, 0), and neither fallback ran.

The cause of the lost access is still not proved; the resume makes it cost about 30 minutes on three threads instead
of a full reroute.

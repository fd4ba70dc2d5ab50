Incremental ECO stage on the routed database of signoff-04
==========================================================

The ECO stage of commit 8d63f4f extracts the routed database in a session of its own, repairs with the scan enable
free for slew, and then takes the wires off only the nets of new or resized cells and of the cells abutting them.
On lost pin access (DRT-1231) it takes the wires off the net of that pin and routes again, up to three times, and
falls back to a detailed route of every net if the incremental route stops or keeps markers. This trial ran the
stage as committed on the routing stage's database of run signoff-04, with four threads on cores 0 to 3, beside the
closing run.

The repair matched signoff-04's, with three more slew violations found once the scan enable was free::

   [INFO RSZ-0034] Found 18 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 18 nets.
   [INFO RSZ-0032] Inserted 565 hold buffers.
   [INFO RSZ-0032] Inserted 964 hold buffers.
   cells added or resized: 1552
   nets rerouted: 3842 of 72196

Unrouting the abutting cells' nets as well raised the rerouted nets from 1,429 (run eco-03) to 3,842, and the route
stopped on pin access three times, each time on a flop's scan-enable or data pin whose own net alone was unrouted:

=======  ==================================  =====================  =====================================
attempt  pass 0                              pass 1                 stop
=======  ==================================  =====================  =====================================
1        stopped at 30%                      not reached            ``key[5]`` SE, lane 0 context 5
2        12,870 markers, 16.9 min            3,604, 15.5 min        ``key[27]`` SE and ``mid[3]`` SE
3        13,352 markers, 17.0 min            4,090, 15.6 min        ``pre_key[60]`` D and ``next_bank[0]`` SE
=======  ==================================  =====================  =====================================

The trial was stopped after 1 hour 35 minutes, when the closing run's detailed route needed the memory. The
incremental route falls by a factor of three a pass, so it would likely converge if it were not restarted, but each
restart costs two passes. Since unrouting the one net of the pin did not give the router its access back, the stage
now unroutes the nets of the pin's cell and of its abutting cells on each stop (commit 0aef881). That change is not
yet tried. The closing run signoff-05 uses the stage of this trial and will meet the same stops, so its ECO is
expected to end in the fallback full reroute.

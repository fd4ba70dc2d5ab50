Closing run on main: stopped in the routing stage
=================================================

``make signoff NUM_CORES=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran from a fresh clone at commit
de568d9 with an empty build folder, the first whole run of main's rebuilt clock tree (attempt 2 of run clock-03), its
routing stage with the trunk rule kept through repair, and the 15% slew margin. It began at 11:01 and stopped at 12:30.
No GDS was written and the command did not run.

=====================  ==========  ===================================================================================
stage                  ended       result
=====================  ==========  ===================================================================================
synthesis, floorplan   11:05       as in every run since the freeze
placement, scan        11:26       17 chains
clock tree             11:31       setup +2.0 ps at SS, hold +4.4 ps at FF on placement estimates
global route           11:57       26 minutes, overflow 0; the router took the trunk rule off three feed nets
                                   (``clknet_feed_30_1``, ``clknet_feed_10_0``, ``clknet_feed_6_1``); setup -51.8 ps at
                                   SS, hold -2.2 ps at FF on the global routes
repair                 12:30       stopped: ``GRT-0232 Routing congestion too high`` after detailed placement, having
                                   taken the rule off 29 more trunk and feed nets
=====================  ==========  ===================================================================================

The router's congestion report at the stop names the trunk and feed nets near the clock pin at the top channel
(x 107 to 109 um, y 305 to 307 um), with usage 26 against a capacity of 22 tracks. The report went to the file of the
first global route, not to the file that the closing incremental call names, so the stop came in an incremental update
before that call; the incremental mode had been started without ``-allow_congestion``, and each ``global_route`` call
sets that option. Commit 439e281 starts the incremental mode with congestion allowed and prints the overflow after
repair. The trunk rule check (own check ``trunk-rule``) was listed as open, since the rule comes off feed nets under
congestion; after run route-03 the routing stage takes the rule off itself and the check gave way to a record of the
trunk's layers.

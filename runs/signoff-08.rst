Closing run on main, second try: stopped in the routing stage's hold repair
===========================================================================

``make signoff NUM_CORES=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` ran from a fresh clone at commit
439e281 with an empty build folder, the flow of signoff-07 with the incremental global route of the routing stage
started with congestion allowed. It began at 12:53 and was stopped by its process id at 14:45, in the routing stage's
hold repair. No GDS was written and the command did not run.

The stages through the clock tree repeated signoff-07 exactly (``cts.odb`` equal byte for byte), and so did the first
global route (13:45, overflow 0, the trunk rule off the same three feed nets; setup -51.8 ps at SS). With congestion
allowed the repair went on where signoff-07 had stopped: the slew repair inserted 109 buffers in 71 nets and resized 4
cells, and setup repair worked on 31 endpoints. The hold repair then ran at about 4.4 s per buffer: a trial of the
same stage on three threads inserted 41 hold buffers in 180 s, each insertion running the global router's congestion
iterations on the incremental routes (the stack stood in ``FastRouteCore::run`` under ``updateDirtyRoutes`` from
``RepairHold::makeHoldDelay`` at every sample). signoff-05's routing stage inserted 2,850 hold buffers at the same
margin, which at that rate takes about 3.5 hours, so the run was stopped.

The overflow that the router keeps iterating on lies along the top channel, where the trunk and the feeds leave the
clock pin on M6 under the trunk rule: the congestion report of the first global route lists ``clknet_trunk_0``,
``clknet_feed_14_0`` and ``clknet_feed_0_0`` at y 306.7 um from x 32 um to x 98 um with usage 39 against a capacity of
22, and other feeds (``clknet_feed_21_1`` at 7 against 13) over the macros' edges. The trials that follow this run are
recorded in route-03.

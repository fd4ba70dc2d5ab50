Routing stage trials: the trunk rule and the repair's incremental global route
==============================================================================

After signoff-07 stopped with ``GRT-0232`` and signoff-08's hold repair ran at about 4.4 s per buffer, the routing
stage of commit 439e281 was tried on the clock-tree database of signoff-08 (equal byte for byte to signoff-07's) with
one change each, on three threads, stopped before detailed routing. The clock figures are the own check
``clock-report`` on each trial's first global route (``CLOCK_PARASITICS=global_route``) over the 13,235 flop and SRAM
clock pins. The hold repair rate is the number of hold buffers inserted in 120 s, counted with a debugger breakpoint on
``RepairHold::makeHoldDelay``; at every sample the repair stood in the global router's ``updateDirtyRoutes``.

.. list-table::
   :header-rows: 1

   * - trial
     - trunk rule in the routing stage
     - first global route
     - setup at SS on it
     - insertion / skew at SS (FF)
     - hold repair
   * - signoff-08
     - as built: M6/M7 double spacing, M4/M5 0.6 um
     - 26 min, overflow 0, rule off 3 feeds
     - -51.8 ps
     - 403.2 / 39.7 ps (280.2 / 39.7)
     - 4.4 s a buffer
   * - t1
     - as built, the incremental route at 5 congestion iterations
     - stopped after 32 min, its log not flushed past the first global route
     - not measured
     - not measured
     - not measured
   * - t2
     - off the feed nets, kept on trunk, branch and splitter nets
     - 3.5 min, overflow 0
     - -22.0 ps
     - 429.3 / 58.7 ps (300.1 / 52.7)
     - 3.1 s a buffer
   * - t3
     - off every trunk, branch, splitter and feed net before global route
     - 3.5 min, overflow 0
     - -19.9 ps
     - 441.2 / 55.8 ps (316.9 / 69.8)
     - 0.8 s a buffer
   * - t4
     - as t2, with t1's congestion iterations
     - 3.4 min, overflow 0
     - -22.0 ps
     - as t2
     - 3.2 s a buffer
   * - t5
     - M6/M7 double spacing only, M4/M5 at the default spacing
     - 2.8 min, overflow 0
     - -22.5 ps
     - 440.2 / 54.9 ps (316.1 / 68.9)
     - 2.8 s a buffer
   * - t6
     - as built through the first global route, then off every trunk net before repair
     - 26.7 min, overflow 0, rule off 3 feeds
     - -51.8 ps
     - 403.2 / 39.7 ps (as signoff-08: same routes)
     - 3.0 s a buffer

Any net under the rule slows every incremental update of the repair three to six times, whether or not it holds
overflow (t5 has none). The rule's gain is its layer: with the 0.6 um spacing on M4 and M5 the router keeps the trunk
and feeds on M6 and M7, which is worth about 38 ps of insertion and 16 ps of skew at SS; double spacing on M6 and M7
alone gains nothing (t5 against t3).

t3 ran to the end of its repair in 50 minutes: slew repair 54 buffers in 29 nets, 595 hold buffers in the shift mode
and 2,527 in the functional mode, overflow 0 after the closing incremental route, then setup +15.0 ps and hold
+30.9 ps at SS, setup +215.8 ps and hold +13.1 ps at FF on the global routes.

Taking the rule off after the first global route (t6) does not help: the repair's updates run at 3.0 s a buffer, as
under the rule, so the slowdown goes with the routes made under the rule rather than with the rule on the database's
nets; what inside the router makes those updates slow was not found. The routing stage now takes the rule off before its global route, as t3 does, and the ECO stage starts its
incremental global route with congestion allowed, as the routing stage does. The tree stage keeps the rule for its
balancing route, so the tree is balanced on routes that the routing stage no longer gives: skew 55.8 ps rather than
39.7 ps at SS on the global route, inside the 80 ps limit, and insertion 441.2 ps rather than 403.2 ps.

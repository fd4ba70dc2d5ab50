Routing stage of commit 1f89eb0, routed
=======================================

``make signoff NUM_CORES=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` at commit 1f89eb0, started at 16:14 in
the build folder of signoff-08, whose stamps matched through the clock-tree stage, so the run began at the routing
stage. It is a continuation and not the closing run; this record gives its routing stage, the first detailed route of
the rebuilt clock tree.

- Global route: 2 min 53 s, overflow 0, setup -19.9 ps at SS and hold -8.3 ps at FF on the global routes, as trial t3
  of run route-03.
- Repair on the global routes (16:18 to 17:04): slew, setup, and 595 hold buffers in the shift mode and 2,527 in the
  functional mode; overflow 0 after the closing incremental route; setup +15.0 ps at SS, hold +13.1 ps at FF.
- Detailed route (17:05 to 17:39, twelve threads): 22,839 markers after the first pass, 0 at the end; no antenna
  violation.
- Trunk layers (``trunk_layers.txt``): 77 trunk, branch, splitter and feed nets, all routed; 547.0 of 6,487.4 um of
  their wire on M6 and M7, the rest mostly on M4.
- On the routing stage's extraction, before the ECO stage: setup +8.4 ps at SS, hold -39.2 ps at FF (total
  -2,486.0 ps), 49 slew violations; the ECO stage repairs these.
- Own check ``clock-report`` on the routed database (``route.odb``, its own extraction), over the 13,235 flop and SRAM
  clock pins: insertion 435.3 ps and skew 122.4 ps at SS, 310.6 ps and 89.2 ps at FF; the 744 clock gates lead their
  registers by 19.0 to 51.9 ps at SS.

The routed skew is more than twice the 55.8 ps read at global route: the tree was balanced on a route under the trunk
rule, which kept the trunk and feeds on M6 and M7, and the routing stage now puts most of that wire on M4. The
spread of the routed arrivals over the taps has not been analysed yet.

The run's ECO stage then repaired 1,877 cells (added or resized), took the wires off 71,072 signal nets and routed them
again to 0 markers (first pass 23,560) by 18:41. Its timing after the ECO, the finishing stage and the sign-off were
not reached before the session ended.

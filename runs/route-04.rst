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

The routed skew is more than twice the 55.8 ps read at global route. Run clock-04 compares the tap arrivals of this
routed database with those of its global route: below the taps the two agree within 13 ps, while the extraction reads
the trunk and feed wires at about half the estimate's delay, so the taps arrive 1.9 to 74.1 ps earlier routed, the far
taps most, and one tap 10.7 ps later.

The run's ECO stage then repaired 1,877 cells (added or resized), took the wires off 71,072 of 72,944 signal nets and
routed them again to 0 markers (first pass 23,560) with no antenna violation by 18:29. The finishing stage wrote the
GDS at 18:33; on its own extraction setup is +30.3 ps at SS and hold +0.9 ps at FF (+27.2 ps at SS), under the 5 ps of
hold margin kept for flat chip timing. The sign-off started at 18:33 and passed lock, size, structure, design, equiv,
bench and coverage, and the own checks scan-shift and xcheck, before the session ended and stopped it; its other checks
have no result.

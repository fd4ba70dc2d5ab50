Clock trunk from the northwest pin
==================================

The stock tree of runs cts-01 and route-02 missed every clock target: a mean arrival of 428 ps and 122 ps of skew at
SS after routing, and 150 ps of slew at 288 clock pins at TT against the 60 ps bar. This run replaced it with a trunk
built by ``flow/cts.tcl`` (commit 9c6f4bc) on the scan-stitched placement of run flow-04, with three threads.

The trunk starts with an SLVT BUFx16f at the ``core_clk`` pin, 20 um from the northwest corner, runs east in the
channel above the top row to the spine and down the spine, with stages at most 90 um apart. The 14,051 sinks are
split into 16 taps of about 400, each fed from the trunk stage that reaches it first by a stage-delay estimate, with
repeaters at most 110 um apart, and the builder makes each tap's tree (``-clk_nets``). Early taps then get delay
buffers until they are within 10 ps of the latest::

   clock gates: 58, clones added: 686
   tap delay buffers: 89
   gate delay buffers: 3
   [INFO RSZ-0032] Inserted 2458 hold buffers.

With each clock gate under one tap, as planned, the gate's own clock pin came 90 to 220 ps ahead of its registers,
which the 80 ps skew limit cannot absorb. Each gate was therefore made an SLVT ICGx5 and cloned once for every 10 or
so of its registers, and the clones became leaves of the register tree. This departs from the plan's clock section.

=====================================================  ==================  ===================
figure (SS unless stated, placement estimate)          stock tree          trunk
=====================================================  ==================  ===================
insertion delay, limit 350 ps                          532.6 ps            437.4 ps
skew over every sink, limit 80 ps                      222.4 ps            74.9 ps
skew on global-route parasitics                        not measured        89.6 ps
FF insertion and skew                                  355.3 / 158.0 ps    305.5 / 58.7 ps
worst TT clock-pin slew, pins over 60 ps               204.8 ps, 273       60.4 ps, 4
port register farthest from the mean                   25.8 ps             45.5 ps
hold buffers added in the stage                        6,427 (cts-01)      2,458
SS setup WNS and FF hold WNS after repair              not repaired        +25.1 / +7.3 ps
=====================================================  ==================  ===================

The stock figures are the builder's tree on the same input before repair. The TT slew and port figures come from a
scratch script, not from the sign-off command.

Insertion still misses by about 87 ps. The latest tap lies in the east near rb6 and rb7, and every other tap is
delayed to match it, so the fix is a faster path to the far taps (the trunk on M6 and M7, which the M5 estimate does
not credit), not more balancing. The row-gap branches of the plan were not built; most feeds start from the top
channel. The tree was not routed in this run, and the shift mode and the equivalence of the cloned gates were not
checked here.

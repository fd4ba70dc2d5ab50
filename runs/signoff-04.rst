Second make signoff: registers as written, clock trunk, current ECO
===================================================================

This run took the register changes of commit feb6b48, the clock trunk of run cts-02, the routing repair margins of
commit 8ac7ada and the ECO stage of run signoff-03 to a GDS and a whole sign-off. Synthesis and placement were made
first in an empty build folder (``make synth`` and ``make place`` on one core, commit feb6b48), then
``make signoff NUM_CORES=7 CPUS=8-14 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record`` ran in the same folder at commit
96e2cda and reused them, since their inputs had not changed. The stream fix of commit 63eeb5a was pulled in before
the final stage began, and the pending list of commit ef11374 a few minutes after the sign-off command had started.

Flow
----

=====================================  ==============  ==============  ===============
stage                                  SS setup WNS    SS hold WNS     FF hold WNS
=====================================  ==============  ==============  ===============
placement (ideal clocks)               +52.9 ps        +29.2 ps        +10.2 ps
clock trunk (estimate, after repair)   -1.6 ps         +17.7 ps        +2.9 ps
global route                           -27.7 ps        +5.5 ps         -4.2 ps
after repair on global route           +13.0 ps        +23.0 ps        -3.2 ps
routed, before the ECO                 -12.5 ps        -25.4 ps        -21.8 ps
after the ECO                          +14.2 ps        +29.9 ps        +5.7 ps
=====================================  ==============  ==============  ===============

Synthesis gave 56,859 cells (57,234 before the register changes). Placement setup fell from +132.8 ps to +52.9 ps
with the state machines kept in their RTL encoding and every flop kept apart. The trunk stage cloned the 58 clock
gates (686 clones) and added 117 tap delay buffers and 2,791 hold buffers. The first detailed route ended with one
marker after 46 minutes (peak 18.9 GB). The ECO stage repaired 51 slew misses and every hold miss, rerouted all
69,216 signal nets and ended with no marker after 40 minutes (peak 27.5 GB)::

   [INFO RSZ-0032] Inserted 565 hold buffers.
   [INFO RSZ-0032] Inserted 964 hold buffers.
   cells added or resized: 1549
   after  slow  setup WNS    14.2 ps  TNS      0.0 ps  hold WNS    29.9 ps  TNS      0.0 ps
   after  fast  setup WNS   198.4 ps  TNS      0.0 ps  hold WNS     5.7 ps  TNS      0.0 ps
   after  slew violations 19, capacitance violations 0

Own checks
----------

==================  ===================================================================================
check               result
==================  ===================================================================================
scan-shift          pass: 17 chains, 13,306 flops, 850 shift cycles
xcheck              pass
clock-report        fail: insertion 458.9 ps and skew 106.7 ps at SS, 316.3 ps and 82.7 ps at FF
latency             pass: 4 cycles for all 20 banks, every stage with positive slack at SS
slvt-share          pass: 8.6% of 68,798 cells
check-floorplan     pass: utilization 45.97% on the frozen outline, 13,306 scan flops, signal layers M2 to M7
views               built
==================  ===================================================================================

Against the stock tree of run signoff-03 (520.0 ps and 238.6 ps at SS), the trunk cuts insertion by 61 ps and skew
by 132 ps, and hold repair in the tree stage by about half, but misses both limits. The latest sinks are the far
taps in the east and west, whose feeds start from the top channel.

Sign-off
--------

The checks of the command:

=============================  =====================================================================
check                          result
=============================  =====================================================================
lock, design, bench            pass, 595 verdicts per 1,000 cycles
coverage, mutants, gatesim     pass
size, structure, equiv         pass
rtl                            pass on every item (12,797 registers proved before routing, the rest equal
                               over random cycles); the row left over from route-02 then fails as stale
crossings, placement, grid     pass
lvs                            pass, with the stream fix of commit 63eeb5a
power, ir, macros, corners     pass; static drop 0.93% on VDD and 1.26% on VSS
parasitics, sdc, exceptions    pass
constrained                    pass
slack                          pass in both modes at SS, TT and FF; the stale row then fails
clocks                         pass (clock-pin slew at TT, port registers near the mean); the stale row then fails
electrical                     open: 18 pins over the 320 ps slew limit at SS (worst 334.1 ps), 4 at FF, all scan
                               enable pins of cloned clock gates
drc                            fail: V1.M2.EN.2 49,032, M3.S.6 3,636, M2.S.6 697, V1.S.3 73, M4.S.2 4, M2.S.2 3
routing                        fail: 43,080 markers from the checker run afresh (Min_Area 34,257, Corner_Spacing
                               8,799, 23 end-of-line, 4 spacing)
=============================  =====================================================================

The pending list that the command read was the one of the run's start (commit 96e2cda), so the rows for the RTL
comparison, slack and clocks, written for earlier layouts, fail as stale on this layout, where those checks pass.

The slew misses are on the scan enable, whose net the ECO stage repairs only with the enable held constant by case
analysis, so the 686 clock-gate clones that the trunk added on it were never buffered. The DRC and routing markers
come from the ECO stage, which wrote its database after ``extract_parasitics`` had stripped the router's
minimum-area patches (136,440 patches in the routing stage's DEF, none in the ECO stage's), as found on run
signoff-03 and fixed in commit eb6ddd9 after this run's ECO stage had run.

A routing check of the command alone on the routing stage's database of run signoff-03, which still holds its
patches (``signoff run --only routing`` with that database as ``eco.odb``), finds nothing: the pending row for
routing then fails as stale, and no rule fails. The routing markers of both runs therefore come from the lost
patches. The DRC deck was not run on that database.

``make signoff`` ended after 3 hours 59 minutes (with the earlier synthesis and placement, about 5 hours)::

   SIGNOFF FAIL sav (not signed off): 22 passed; failed: rtl, routing, drc, slack, clocks; open: electrical
   clock-report open
   make signoff: fail

The run wrote runs/signoff.csv (``--record``): setup slack +14.2 ps, hold slack +5.7 ps, 130.2 mW.

Clock tree, sixth attempt: lines from the root, stopped at the budget
=====================================================================

The fifth tree reads 362.0 ps of insertion at SS after the ECO stage's balance on its routing trial (run clock-06),
12.0 ps over the limit. Its far taps take long feeds of lightly loaded buffers, but each feed leaves a loaded node of
the trunk, so the first half of the distance is still covered at the loaded rate. This attempt was to reach the far
regions by lines: chains of SLVT BUFx16f stages that drive only their own wire and the next stage, from the end of the
root's wire along the channel and down to a hub at a group of far taps, where splitters feed the taps. It was bounded
by three gates, in order: a budget from measured stage delays of at most 325 ps at SS, reviewed before anything was
built; at most 335 ps and 80 ps of skew on the routing stage's global route; at most 350 ps and 80 ps after the ECO
stage's balance on a routing trial. It stopped at the first gate, and no tree with lines was built.

Measurement
-----------

``scripts/chain_delay.tcl`` reads every trunk, branch, splitter and feed buffer of the tree on a routed database and
its extraction, at SS with the 5% late derate, and gives each stage's wire to its farthest load and its delay to the
latest load. On a placed database without a tree it fails (``FAIL no stage of the tree``). On release 1.1's
database (``clock-07/release-1.1_stages.txt``):

::

   chain  80-90  um:  16 stages, mean wire  85.0 um, mean delay  32.4 ps, 0.381 ps/um
   chain  90-100 um:   9 stages, mean wire  95.4 um, mean delay  34.8 ps, 0.365 ps/um
   hub fan-out  6:   7 stages, delay  27.0 to  30.7 ps, mean  28.7 ps
   clkbuf_trunk_1                     trunk        4    88.1     47.9    38.5    43.6   0.437
   clkbuf_trunk_2                     trunk        6    98.3     86.4    44.2    60.7   0.450
   clkbuf_trunk_3                     trunk        6    98.0    130.5    54.3    83.4   0.554

A chain stage is a feed buffer with one BUFx16f at the end of its wire. On the routing trial of the fifth tree
(``clock-07/clock-06_stages_summary.txt``) the same kind of stage reads 30.7 ps at 80 to 90 um and 29.4 ps at 90 to
100 um. The taps' own delays, from the tap's input to its latest register, come from ``scripts/tap_arrivals.tcl`` on
release 1.1 (30 to 86 ps; 63.0 to 76.4 ps for the latest taps at the east end of the lower row gap).

Budget and review
-----------------

The first budget put the root, with eight inputs at the end of its 88 um wire, at 38.0 ps, each input at the
driver's Liberty slope, and took the 63.0 ps tap at the east hub; it came to 318.7 ps. A fresh review of the changed
clock section against the requirements and the plan, before the tree was built, found five faults (design review
cases C36 to C40). The two of high severity were that an input at the end of a wire costs about 1.4 ps on release
1.1's own stages and not 0.8 ps, because the wire's 1.0 to 1.3 kohm lies in front of it, and that the east hub also
serves a tap of 71.5 ps. The review also found that the lines' figures were means where insertion is set by the
latest line, and that the stage file printed transitions 1e12 too large (fixed before this record).

With those corrections, and a structure that keeps the root's loads down to trunk stage 1, its splitter and one
shared line head, the path to tap 122 at the east end of the lower row gap reads:

===============================================  =========  =========
stage                                            added, ps  arrival
===============================================  =========  =========
port and input wire                              11.3       11.3
root, three inputs at the end of 88 um           38.0       49.3
five line stages over 432 um                     162.0      211.3
slower edge into the first line stage            2.0        213.3
four line heads at the top of the spine          5.6        218.9
three more splitters at the hub                  4.2        223.1
splitter at the hub, taps within 60 um           42.0       265.1
tap 122 (tap buffer, clone, registers)           71.5       336.6
===============================================  =========  =========

The gate is 325 ps, and the budget misses it by 11.6 ps at mean stage delays. With the latest of six five-stage
lines drawn from the measured stages (about 173 ps) and release 1.1's slowest splitter to a tap at 60 um (62.1 ps), it
reads about 368 ps. Without any input at a fork or hub beyond the next stage it would still read 323.4 ps, so the
wire and the fan-out stages alone leave no room: a BUFx16f chain on M6 and M7 costs 0.365 to 0.381 ps/um, 162 ps from
the fork to the hub, and the splitter, tap and clone below the hub another 113.5 ps.

Result
------

The attempt stopped at its first gate, by 11.6 ps. The tree stays the fifth tree, and ``flow/cts.tcl`` is unchanged.
The best figure remains the fifth tree's 362.0 ps and 41.6 ps at SS after the ECO stage's balance on its routing
trial, and 369.3 ps in release 1.1 (signoff/pending). The specification gives the line budget and its deciding
figure (section Lines from the root).

Not done, because the attempt stopped: the tree stage and global route with lines, the routing trial, the hold
buffer counts, the clock power and ``trunk_layers.txt`` of a tree with lines. The lever that the budget leaves is wire
of lower resistance: M6 and M7 take only the minimum width of 0.032 um or 0.16 um and more, by the kit's width
table, and wider clock wires have not been routed or extracted in this flow.

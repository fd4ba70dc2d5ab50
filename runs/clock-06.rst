Clock tree, fifth attempt: feeds planned on measured arrivals
=============================================================

The fourth tree reads 369.3 ps of insertion at SS in signoff-10, after the ECO stage's balance to a target of
364.1 ps, the latest tap as it arrives without its delay chain. This run found what sets that target, tried
seven changes to the tree at the tree stage, and kept the one that moved it: a second plan of the feeds on the
arrivals that the tree's own global route measures. Every trial started from signoff-10's scan-stitched placement
(``scan.odb``, byte for byte that of the release 1.1 build) and ran the tree stage alone on three threads, up to the
database before repair.

What sets the target
--------------------

``scripts/tap_arrivals.tcl`` on signoff-10's final netlist and extraction (``clock-06/signoff-10_taps.txt``) gives
for each of the 145 taps its feed's arrival, its chain, and its latest sink. Two taps set the target: tap 119 at
the east end of the lower row gap (feed 301.7 ps, then 63.0 ps from its input to a flop behind a clone of 15
registers) and tap 40 beside the spine just above that gap (feed 290.8 ps, then 73.4 ps behind a gate of 23
registers). Nine more lie between 343.5 and 349.8 ps, all below the lower row gap or at the south end of the spine.
A tap's own delay from its input to its latest sink ranges from 30 to 86 ps, 59.5 ps on average, and the clone
groups that k-means makes for about 10 registers hold 1 to 38.

On the tree stage's global route, the nodes of the far path arrive well behind the stage model that planned the
feeds:

==========================  ===========  ===========
node (stage input)          model, ps    route, ps
==========================  ===========  ===========
trunk stage 1               65.3         54.1
trunk stage 2               97.6         98.7
trunk stage 3               131.3        149.2
trunk stage 4, lower gap    165.4        201.3
branch east, stage 1        196.5        247.2
branch east, stage 2        227.7        289.0
==========================  ===========  ===========

A loaded stage costs 42 to 52 ps against the model's 31 to 34, because each wire carries the next stage, the
node's splitter, two splitters at its thirds and, at a row gap, two branch stages.

Trials
------

Latest tap before balancing and the sinks after the trim pass, at SS on the tree stage's global route:

=====  ==========================================================================  ======  ======  ===========
trial  change against the committed tree                                           taps    before  after trim
=====  ==========================================================================  ======  ======  ===========
0      none (flow/cts.tcl of commit 36efc58; after trim from signoff-10)          145     373.7   379.1
1      ICGx8DC clones, groups of about 10 and at most 12; BUFx16f leaves of 20     184     416.4   422.0
2      trial 1 with ICGx5 clones                                                   186     418.2   422.7
4      clone groups split above 15 registers                                       158     377.3   383.6
3      no splitters at the thirds of a wire, six feeds a splitter                  145     482.9   490.6
6      trial 3 with twelve feeds a splitter                                        145     398.8   404.2
7      no thirds; a node buffer at each stage drives up to four splitters          145     371.7   376.4
5      feeds planned again on measured arrivals, taps ordered by own delay         145     376.4   381.5
8      feeds planned again as the least bound that every tap meets                 145     354.7   361.1
9      trial 8 planned a third time                                                145     354.4   359.6
10     trial 8 with clone groups split above 15 registers                          158     362.0   368.4
11     trial 8 as first committed (commit 1f062bd), second plan's nets unrouted    145     351.3   355.8
12     trial 8 as committed (commit 20a9a02)                                       145     354.7   361.1
=====  ==========================================================================  ======  ======  ===========

More clones or leaves make more taps, and more taps need more splitters on the trunk and branch wires, which costs
the far taps more than the leaves gain; ICGx8DC also puts 5.9 fF on the tap for each clone against 2.2 fF for
ICGx5. Without the splitters at the thirds of each wire, the nodes run out of feeds: taps at the west end were fed
from east nodes over 250 to 350 um (trial 3), and with twelve feeds a splitter the taps in the spine between the
gaps took feeds of 100 to 156 um with two buffers (trials 6 and 7). Node buffers (trial 7) brought the south end of
the spine 17 to 75 ps earlier, but not the east end of the lower row gap, and a node buffer costs as much load on the
wire as the splitter it replaces.

The change kept
---------------

The first plan takes the taps in order of their own estimate and gives each the earliest node by the stage model.
The second plan (``flow/cts.tcl``, section feed plan on measured arrivals) routes the first plan's tree, measures
each node's arrival and each tap's own delay, and finds by bisection the least bound on feed estimate plus own delay
that every tap can meet under a node's limits of six feeds and 200 um of direct wire. Taps with the fewest nodes
within the bound choose first, each the nearest such node. Ordering by own delay alone, with the earliest node
for each (trial 5), left the SRAM taps of the top row, whose own delay is the least, to take the last free nodes
over 110 to 155 um. With the bound, the taps at the east end of the lower row gap are fed from the upper row gap and
the top channel over 160 to 319 um of lightly loaded feed buffers, and the latest taps become those at the west end
of the lower row gap, fed directly there:

::

   feed plan on measured arrivals: latest tap estimated at 316.5 ps
   tap 119: fed at trunk_3 over 267 um with 3 buffers, estimate 247 ps, own delay 62 ps
   tap 122: fed at trunk_2 over 319 um with 4 buffers, estimate 221 ps, own delay 83 ps
   tap   6: fed at branch_1_west_1 over 42 um with 0 buffers, estimate 249 ps, own delay 66 ps
   before balancing: spread of tap latest 226.0 ps, sinks 128.7 to 354.7 ps
   after trim: spread of tap latest 10.8 ps, sinks 328.8 to 361.1 ps
   delay stages: 465

The estimate stays about 38 ps under the route, evenly over direct and buffered feeds, so the plan's order holds; a
third plan on the second plan's arrivals gained 0.3 ps (trial 9). The tree has 30 splitters and 465 delay stages,
against 29 and 713.

The first commit of the change (trial 11) gave the second plan's nets the names of the first plan's, and the tree
stage, which added each net to the router's list once by name, never routed them. The tree stage then read the new
feeds without wire and gave the west taps about two delay stages too many. The routing stage's global route found
it: 406.2 ps of insertion and 77.7 ps of skew at SS (``scripts/clock_report.tcl`` on the guides), the latest sinks
behind tap 0 with twelve delay stages. The list is now kept by net id (commit 20a9a02), and the tree stage reads
the same as the trial that gave the nets other names.

Global route
------------

The tree stage with its repair and the routing stage up to its global route, on three threads, from the same
placement. The own check ``clock-report`` on the guides and ``scripts/tap_arrivals.tcl`` on the same estimate, at the
routing stage's global route of every net before its repair; the ECO stage will balance to the latest tap as it
arrives without its delay chain.

=====================================  ====================  ====================
figure                                 fourth tree           fifth tree
=====================================  ====================  ====================
insertion, skew at SS                  389.4 ps, 40.6 ps     363.6 ps, 35.1 ps
insertion, skew at FF                  287.0 ps, 52.5 ps     269.9 ps, 46.6 ps
latest tap without its chain at SS     377.7 ps (tap 119)    361.7 ps (tap 107)
setup, hold at SS before repair        -10.1 ps, -7.3 ps     -3.8 ps, -8.6 ps
global route overflow                  0                     0
hold buffers of the tree stage         4,588                 4,822
=====================================  ====================  ====================

The fifth tree is 25.8 ps earlier at SS and keeps its balance from the tree stage (361.1 ps after the trim) to the
global route of every net. The latest sinks are an SRAM clock pin of range bank 6 and the learn unit's registers.
The tree stage's hold repair added 234 buffers more, since the long feeds leave less of the tree common to the paths
between their taps and the others. On the fourth tree the ECO stage's balance on the routed extraction ended 20.1 ps
under its global route (369.3 ps in signoff-10); the same step would put the fifth tree at 343.5 ps, but that
holds only once routed.

Routing trial
-------------

The routing stage and the ECO stage on twelve threads from the tree stage's database above, by hand as
``flow/backend.mk`` runs them. A copy of the routing stage on eight threads, started seven minutes earlier in the
same folder, ran beside it for its first 20 minutes and was ended before its detailed route; the stage's log
interleaves both.

The routing stage's global route had no overflow again after its repair. Of the 9,978 um of trunk, branch, splitter and feed wire on its 133 nets, 9,835 um lie on M6 and M7 once routed (``trunk_layers.txt``), against 12,574 of 12,979 um on 176 nets for the fourth tree. Its detailed route went from 24,006 markers
to 3 in nine passes and then held at one or two for 40 more, and the stage ended with one marker, an M3 spacing
between VSS and a signal net (``route_drc.rpt``), where signoff-10 reached none in 15 passes. The ECO stage reroutes
the nets it changes; whether that marker clears is for its route to show.

The ECO stage's balance on the extraction of the routed wires:

::

   before   slow  clock insertion  361.6 ps  skew   66.2 ps
   clock balance: sinks 295.4 to 361.6 ps at SS as extracted, skew 66.2 ps
   clock balance: chains measure 1.095 of their nominal delay, target 361.6 ps without chains
   clock balance: taps trimmed 140 of 145, stages laid 178, taken out 0
   balanced slow  clock insertion  362.0 ps  skew   41.6 ps
   balanced fast  clock insertion  269.5 ps  skew   45.5 ps

=====================================  =========================  =========================
figure at SS                           fourth tree (signoff-10)   fifth tree
=====================================  =========================  =========================
routed, before the ECO stage           391.4 ps, 74.5 ps          361.6 ps, 66.2 ps
latest tap without its chain, routed   364.1 ps                   361.6 ps
balanced by the ECO stage              369.3 ps, 34.7 ps          362.0 ps, 41.6 ps
ECO hold buffers, shift and func       248, 400                   284, 710
=====================================  =========================  =========================

The fifth tree's latest tap without its chain reads 361.6 ps routed, the same as on the global route (361.7 ps),
where the fourth tree's fell by 13.6 ps from its global route (377.7 ps) to its routed extraction; which of the
fifth tree's taps set the routed target, and why they did not gain as the fourth tree's did, is not yet measured
(review case C32). The balance lays 178 stages, against 69, because the routed sinks spread from 295.4 to 361.6 ps,
against 328.8 to 361.1 ps after the tree stage's trim. After the balance the fifth tree would read 362.0 ps at SS, 7.3 ps earlier than the fourth tree's 369.3 ps and 12.0 ps over the limit, and it needs 346 more
hold buffers in the ECO stage.

The ECO stage then changed 1,254 cells and took the wires off 2,386 of 73,865 signal nets, 369 of the 1,994 clock
nets among them. Its incremental route read 3,182 and 209 markers and stopped in its third pass on lost pin access,
as in run clock-05:

::

   [ERROR DRT-1231] Pin g_host\[1\].u_bank.bank_data\[52\]$_DFF_P_/SI does not have access point
   markers after each pass: 3182, 209
   nets of pins without access rerouted: 1 of 1, clock nets 0

The routing trial was stopped at the end of its session, during the second route of that ECO stage, and was not
continued. Not measured on the fifth tree therefore: the rest of the ECO stage's route (in the same session, then by
the resume in a fresh session if that fails), its hold pass, the finishing stage, the own check clock-report on the
rerouted database and the clock power on the workload. The cause of the lost pin access is taken up on this trial's
databases in run eco-07, and the tree is followed by the sixth attempt (run clock-07). The fifth tree is not in a
release.

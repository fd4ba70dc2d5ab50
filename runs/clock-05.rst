Clock tree, fourth attempt
==========================

Release 1.0 reads 368.1 ps of insertion at SS after the ECO stage's balance, 18.1 ps over the limit. Its tree stage
balanced on the estimate with the trunk held on M6 and M7 by a spacing rule, the routing stage took the rule off and
routed most of the trunk and feeds on M4 and M5, and the extraction read those wires at 68% to 75% of the estimate's
capacitance, so the balance did not hold (run clock-04). Its trunk stages drove seven to ten feeds each, fifteen feeds
ran side by side down the spine from the top channel, and three buffers sat below each tap. This run rebuilt the tree
to the rewritten clock section of the specification and judged it at the tree stage and on the routing stage's global
route. Every trial started from release 1.0's scan-stitched placement (``scan.odb``) and ran ``flow/cts.tcl`` on
eight threads, or three for the last ones.

Changes
-------

- Trunk and branch stages drive only their wire and the inputs along it. Each node (a stage's place or a third of the
  wire into it) has one splitter on that wire, which serves at most six feeds and starts them at the depth of the
  stage beside it. The first branch stage sits beside the trunk stage at its gap, on the same wire.
- A feed to a tap in the spine may run at most one stage in each direction. Feeds to the outer columns run over the
  macros from early nodes.
- Taps have at most 12 leaves and drive them directly, so two buffers sit below each tap instead of three. Each SRAM
  clock pin has a tap of its own.
- The tree above the leaves routes on M6 and M7 by the global router's clock layer range in the tree, routing and ECO
  stages; the leaf nets are typed as signal nets. The trunk rule is gone from both stages.
- Delay chains mix SLVT and LVT BUFx6f stages, and a tap buffer may be LVT as a half step (review case C23).
- The ECO stage's balance (``flow/clock_balance.tcl``) sets whole chains by the same rule.

Trials
------

Arrivals are the late latency of the rising edge of ``core_clk`` at SS on a global route of the tree alone, the
latest tap before balancing and the sinks after the trim pass.

=====  ===========================================================================  ==========  ==================
trial  structure                                                                    before, ps  after trim, ps
=====  ===========================================================================  ==========  ==================
1.0    release 1.0: trunk stages drive their feeds; tap, level-1 and leaf            390.6       359.6 to 397.1
1      splitter after each trunk stage, nearest node within 110 um, 16 leaves       423.8       to 431.1
3      first branch stage 40 um from the spine; earliest node; spine feed rule      401.6
4      a branch stage drives its first three feeds itself                           382.7
5      splitters on the incoming wire (forks), any number                           409.7
9      forks at stages and thirds, one splitter of 4 feeds, 60 um direct            419.3
11     forks, three splitters of 4 feeds                                            409.5
12     forks, one splitter of 6 feeds, 60 um direct                                 375.4       to 382.7
13     trial 12 with strict 12-leaf taps and SLVT/LVT chains                        373.6       348.3 to 381.7
14     trial 13 with taps hung on the last wires, 120 um direct wire a splitter     396.8
15     trial 13 with an LVT tap as half step, 200 um direct wire a splitter         373.7       346.4 to 379.1
=====  ===========================================================================  ==========  ==================

Trials 2, 6 to 8 and 10 varied the same choices (branch buffers beside the gap stage, two splitters a node, the
nearest node instead of the earliest) and came out between 404 and 422 ps. The trials that add a stage to every feed
(1, 3) or load the trunk wires with many splitters (5, 11) come out later;
the feed must start at the stage's depth, and the trunk's wires must carry few inputs. Trial 15 is the committed
tree. Its latest taps lie at the east end of the lower row gap and at the south end of the spine. Across the trials
the latest tap moved between those regions and the west end of the lower row gap, within about 25 ps, which is the
spread that fan-out and distance leave (specification, section Insertion budget).

Counts
------

========================  ===========  ========
buffers of the tree       release 1.0  trial 15
========================  ===========  ========
trunk and branch stages   5            11
splitters                 0            29
feed buffers              72           136
tap buffers               31           145
level-1 buffers           161          0
leaves and SRAM leaves    320          318
delay stages              331          713
all                       920          1,352
========================  ===========  ========

The clock gates and their 686 clones are the same. On the tree stage's databases at TT, with the placement estimate
and the timer's default activity (the clocks at their frequency, data at its default toggle rate), OpenSTA's clock
group reads 14.4 mW for release 1.0's tree and 16.8 mW for trial 15. The workload's figure for release 1.0 on its
sign-off extraction is 11.8 mW, so the new tree's would be about 2 mW higher on the same reading; that waits for the
release run. The 145 small taps each carry a chain, so delay stages doubled.
The tree stage's hold repair on the placement estimate inserted 4,588 buffers, against 2,838 for release 1.0's tree:
the small taps share less of the tree, and the 5% derates act on the unshared part.

Global route
------------

Both trees on the routing stage's global route of every net (the release 1.0 tree without its rule and with the
clock range of M4 to M7, as its routing stage ran it), insertion and skew over the 13,326 flop and SRAM clock pins:

======================  ==================  ==================
figure                  release 1.0 tree    trial 15
======================  ==================  ==================
insertion, skew at SS   441.2 ps, 55.8 ps   389.4 ps, 40.6 ps
insertion, skew at FF   316.9 ps, 69.8 ps   287.0 ps, 52.5 ps
======================  ==================  ==================

The latest sink's clock path at SS, arrival at each input in ps:

========================================  =======  ==============================================  =======
release 1.0 tree                          arrival  trial 15                                        arrival
========================================  =======  ==============================================  =======
clkbuf_trunk_0                            12.6     clkbuf_trunk_0                                  12.8
clkbuf_trunk_1                            61.4     clkbuf_trunk_1                                  54.1
clkbuf_trunk_2                            117.6    clkbuf_trunk_2                                  98.7
clkbuf_feed_30_0 to _30_2                 155.5    clkbuf_trunk_3                                  149.2
clkbuf_tap_30                             295.8    clkbuf_split_trunk_4                            201.8
1 delay stage                             339.9    4 delay stages (3 LVT)                          255.1
clkbuf_level_30_0                         361.4    clkbuf_tap_111                                  334.1
gate clone (ICGx5)                        388.1    gate clone (ICGx5)                              358.2
``g_range[4].u_bank.bank_data[11]``        441.2    ``u_learn_unit.host_high_q[124]``               389.4
========================================  =======  ==============================================  =======

The new latest sink carries four delay stages, so at the full global route it is not the latest tap of the tree
stage's own route: routing every net moved that tap by about 10 ps against the others.

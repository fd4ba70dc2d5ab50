Clock tree, fourth attempt
==========================

Release 1.0 reads 368.1 ps of insertion at SS after the ECO stage's balance, 18.1 ps over the limit. Its tree stage
balanced on the estimate with the trunk held on M6 and M7 by a spacing rule, the routing stage took the rule off and
routed most of the trunk and feeds on M4 and M5, and the extraction read those wires at 68% to 75% of the estimate's
capacitance, so the balance did not hold (run clock-04). Its trunk stages drove seven to ten feeds each, fifteen feeds
ran side by side down the spine from the top channel, and three buffers sat below each tap. This run rebuilt the tree
to the rewritten clock section of the specification and judged it at the tree stage, on the routing stage's global
route and on one routing trial through the ECO stage. Every trial started from release 1.0's scan-stitched placement (``scan.odb``) and ran ``flow/cts.tcl`` on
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
- The ECO stage's balance (``flow/clock_balance.tcl``) trims a tap that lies more than 3 ps from its target with the
  fewest changes of the same kinds (commit 15ca750).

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

Routing trial
-------------

Trial 13's tree (trial 15 without the LVT half step and the 200 um limit, which came after the routing trial was
started) went through ``flow/route.tcl`` of commit 2e1c22c on eight threads (13:08 to 14:47), then through the ECO
stage, its hold pass and the finishing stage on twelve threads, all by hand as ``flow/backend.mk`` runs them.

The routing stage's global route had no overflow and read setup -5.6 ps and hold -7.2 ps at SS before its repair,
against -19.9 ps and +20.9 ps for release 1.0's; the repair inserted 2,823 hold buffers (3,122 in release 1.0), and
the detailed route reached no marker after 23,664, 4,554 and 3,847 markers in its first passes. Of the 12,945 um of
trunk, branch, splitter and feed wire, 12,631 um lie on M6 and M7 (``trunk_layers.txt``). The own check
``clock-report`` on the routed database, by its own extraction:

==================  ===========================  ===========================
corner              release 1.0, routed          trial 13, routed
==================  ===========================  ===========================
SS                  435.3 ps, skew 122.4 ps      381.8 ps, skew 65.6 ps
FF                  310.6 ps, skew 89.2 ps       276.0 ps, skew 54.4 ps
==================  ===========================  ===========================

The insertion at SS equals the tree stage's 381.7 ps, so the balance made on the estimate held once routed; the skew
did not, because a group of taps came 15 to 30 ps earlier routed than on the tree's own global route.

The ECO stage's balance read the taps without their chains at 363.1 ps at the latest, trimmed 121 of the 145 taps
(52 with one SLVT stage laid, 46 with an LVT tap buffer alone, 12 with both, 11 with a stage taken out, 9 of them with an LVT tap buffer as well) and predicted
370.5 ps and 35.0 ps at SS before the reroute. Its incremental route took the wires off 1,691 nets (254 of them clock
nets: those of the 67 tap buffers whose threshold voltage changed and of the stages laid and taken out). The detailed route read 2,432 and 164
markers, then stopped in its third pass on lost pin access::

   [ERROR DRT-1231] Pin g_range\[5\].u_bank.bank_data\[72\]$_DFF_P_/SI does not have access point
   nets of pins without access rerouted: 1 of 1, clock nets 0

The pin's net (the output of the routing stage's hold buffer ``hold30498``) had kept its wires, as in runs eco-03,
eco-04 and signoff-05. The route started again in the same session reached 150 markers in its fifth pass and kept
them to its thirtieth (101 shorts, most of them with VDD or VSS), and the stage stopped with exit 1, as it must. The
recipe in ``flow/backend.mk`` now runs the stage again in a fresh session with every signal net rerouted when the
incremental route fails (review case C27), and that is what this trial ran next.

The stage in a fresh session with every net rerouted made the same balance and repair (858 cells added or resized,
38 of them for slew and 687 hold buffers), took the wires off all 73,666 signal nets and routed them to no marker in
15 passes (23,562, 4,464, 3,967, 144, 24, 15, 15, 1, ... 0), with no antenna violation. The hold pass then found
+5.2 ps of hold at FF in the functional mode, inserted 3 buffers and routed their 6 nets, which gave +11.6 ps; setup
at SS read +7.1 ps on that extraction. The own check ``clock-report`` on the rerouted database, by its own
extraction:

==================  ===========================  ===========================
corner              release 1.0, after its ECO   trial 13, after its ECO
==================  ===========================  ===========================
SS                  368.1 ps, skew 44.4 ps       369.9 ps, skew 35.7 ps
FF                  265.0 ps, skew 51.2 ps       275.3 ps, skew 49.1 ps
==================  ===========================  ===========================

The balance predicted 370.5 ps and 35.0 ps at SS, and the routed tree read 369.9 ps and 35.7 ps, so on this tree the
ECO stage's balance holds once routed within 1 ps. The fourth tree does not lower the insertion: the latest tap as it
arrives without its chain is at 363.1 ps routed, against 348.0 ps for release 1.0's tree (run clock-04). That tree's
feeds left the earliest trunk stages and ran as far as 250 um in parallel, each a chain of lightly loaded buffers,
and most of its wire lay on M4 and M5, which the extraction reads at 68% to 75% of the estimate's capacitance; the
fourth tree fans out along a trunk whose wires carry the splitters and branch stages, on M6 and M7, where the
extraction reads about what the estimate does. It keeps a lower skew and a balance that holds from the tree stage
through the ECO stage, and the insertion stays listed with release 1.0's figure as the best.

The finishing stage's report on that database lists 19 pins over the slew limit of 320 ps, all of them test enables
(SE) of the clones of the data gates of hb4 and hb6, up to 347.9 ps, on one scan-enable net of 44 loads driven by a
BUFx16f that the repair had placed (``wire31175``). Release 1.0's worst slew was 291 ps, so the reroute of this
database moved that net over the limit. The hold pass now repairs slew as well, with the scan enable free; run again
on this database it found the net (``Found 1 slew violations``) and did not split its loads, inserted 3 hold buffers
and left the 19 pins as they were. Sign-off would fail its slew check on them, so release 1.1 needs that net split
before it starts.

The one-off scripts gave on this database: every bank's read returns in 4 cycles with positive slack at every stage at
SS (``scripts/bank_latency.tcl``), the floorplan note's script of commit 15ca750 writes its tables for the 145 taps,
and the port registers of the core clock lie within 15.3 ps of the mean clock arrival at SS and 19.3 ps at FF (18.0 ps
and 14.7 ps for release 1.0 by the same script, against the sign-off clock check's window of 50 ps).

Not run on these databases: sign-off and the views. The port registers' spread and the per-bank latency were
measured with one-off scripts only, and the clock power on the workload waits for the release run.

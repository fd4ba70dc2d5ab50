Clock arrivals routed against global route, and the clock balance on the extraction
====================================================================================

Analysis on the databases of run route-04 (commit 1f89eb0), and a trial of the ECO stage's clock balance of commit
c648e25 on the same routed database. Arrivals are the late latency of the rising edge of ``core_clk`` at SS, from
OpenSTA in OpenROAD with the flow's SS libraries: on ``global_route.odb`` (after the routing stage's repair) from the
estimate on the global-route guides with the platform's layer RC, and on ``route.odb`` from the extraction that the own
check ``clock-report`` wrote of that database. The scripts were one-off and are not kept.

Taps
----

Tap input arrival on the global route and routed, its change, and the delay from the tap input to the tap's latest
sink on each (ps). Location is the tap buffer's origin (um).

====  =======  ======  ======  ======  ======  ======  ======
tap   x, y     GR in   routed  change  GR      routed  routed
                       in              below   below   latest
====  =======  ======  ======  ======  ======  ======  ======
0     60,113    308.9   266.0   -42.9   103.7    99.5   365.6
1     35,300    343.1   326.2   -16.9    52.7    48.8   375.0
2     74,142    289.6   250.4   -39.2   122.4   114.4   364.9
3     107,228   329.1   292.6   -36.5    69.3    70.5   363.1
4     106,130   290.3   271.9   -18.4   128.4   125.7   397.6
5     167,59    332.4   330.5    -1.9    87.4    84.2   414.7
6     166,46    350.6   361.3   +10.7    77.6    74.1   435.3
7     162,154   321.1   309.3   -11.8   103.4   103.9   413.2
8     187,148   325.1   273.1   -52.0    99.0    96.9   370.0
9     158,80    328.6   297.3   -31.3    84.9    82.9   380.2
10    162,130   320.4   301.5   -18.9   100.4    98.0   399.4
11    185,126   321.6   269.4   -52.2   107.9   106.3   375.7
12    158,234   313.0   283.5   -29.5    95.6    92.7   376.2
13    165,174   324.5   274.6   -49.9    96.8    93.5   368.1
14    151,110   304.6   294.0   -10.6   120.1   118.4   412.4
15    179,82    332.6   291.3   -41.3    96.0    94.4   385.8
16    179,21    343.0   291.8   -51.2    83.1    84.9   376.6
17    201,79    324.2   284.9   -39.3   106.7   105.8   390.7
18    226,143   311.4   271.0   -40.4   111.3   110.1   381.2
19    231,112   323.0   286.6   -36.4   108.0   106.9   393.5
20    182,235   313.2   262.2   -51.0   100.8    90.8   353.0
21    204,201   334.6   328.1    -6.5    82.1    79.7   407.8
22    191,48    336.6   288.0   -48.6    89.2    86.2   374.2
23    196,172   323.0   270.7   -52.3    98.5    95.5   366.2
24    218,173   328.9   279.8   -49.1    91.5    92.4   372.3
25    233,170   332.4   289.5   -42.9    98.2    97.0   386.5
26    277,251   274.6   219.9   -54.7   148.1   135.2   355.1
27    211,14    335.4   310.1   -25.3    87.4    85.2   395.3
28    212,40    352.2   317.0   -35.2    80.9    75.5   392.5
29    225,71    318.7   282.2   -36.5   115.9   114.4   396.6
30    302,117   295.8   221.7   -74.1   145.4   135.6   357.3
====  =======  ======  ======  ======  ======  ======  ======

Below the taps the two agree within 13 ps. Above them the extraction reads every trunk and feed stage faster: the wire
delay of a trunk stage falls from 19 to 21 ps to 9 to 12 ps, that of a 100 um feed from 19 to 21 ps to 10 to 13 ps,
and each stage's cell delay by 3 to 5 ps, as its load falls. The resistance agrees (a 97 um M4 feed extracts to
1,901 ohm, 19.5 ohm/um, against the estimate's 20.3), and the capacitance does not: of eight trunk and feed nets of
80 to 98 um on M4 or M5, five extract to 6.1 to 8.1 fF of wire and three to 10.4 to 17.2 fF, against 15 to 18 fF in
the estimate, whose layer values are the platform's correlation over signal nets. The spread most likely follows the
neighbouring wires, whose coupling the extraction counts; that was not looked at net by net. The error grows with the number of stages in front of
a tap, so the far east taps (26, 30) come 55 to 74 ps earlier routed and taps beside the trunk 2 to 19 ps; tap 6 comes
10.7 ps later, behind the one trunk stage (trunk 4) whose routed wire is slower (27.4 ps against 19.9). The balance
made on the estimate is therefore undone by the extraction: 435.3 ps and 122.4 ps routed.

Clock balance on the extraction
-------------------------------

The ECO stage of commit c648e25 sets the delay stages again from the routed extraction before its repair
(``flow/clock_balance.tcl``). Trial on ``final.odb`` and ``final.spef`` of route-04, stopped after the balance, eight
threads:

- sinks 313.0 to 435.3 ps as extracted; 331 delay stages of 15.9 ps mean; latest group without its stages 348.0 ps;
- a first version with one stage delay for the whole tree left tap 1 (15 stages of about 14 ps) 29 ps early; with
  each chain's own stage delay, the step sets 9 stages in and takes 91 out;
- after the step, with the changed nets on no extraction: tap latest arrivals 338.8 to 358.9 ps, sinks 305.7 to
  358.9 ps, skew 53.2 ps. The rest of the skew lies inside taps (up to 36.7 ps in tap 14), between leaves of one
  level-1 buffer, which delay stages do not reach.

The whole ECO stage of commit c648e25 then ran on the same database on three threads (19:29 to 21:25): after the
balance it repaired slew with 30 buffers and hold with 234 buffers in the shift mode and 664 in the functional mode,
found no setup violation, changed 943 cells in all, took the wires off 70,981 of 71,920 signal nets and routed them
again to 0 markers (first pass 23,507), with no antenna violation. The own check ``clock-report`` on its database
(its own extraction), over the 13,235 flop and SRAM clock pins:

======  =========  =======  =========================================
corner  insertion  skew     latest sink
======  =========  =======  =========================================
SS      366.6 ps   42.1 ps  ``g_range[2].u_bank.bank_data[51]``
FF      265.0 ps   50.7 ps  ``g_lane[1].u_lane.g_context[5].lo[1]``
======  =========  =======  =========================================

Skew is inside its 80 ps limit at both corners, against 122.4 ps at SS before; insertion is 16.6 ps over the 350 ps
limit at SS, against 435.3 ps before. The latest sinks lie 18.6 ps after the balance's target of 348.0 ps, from the
rounding to whole stages and the reroute. The clock gates lead their registers by 18.8 to 56.9 ps at SS.

Supply pins of the tree's buffers
---------------------------------

``signoff run signoff/sav.toml --only grid,lvs`` on route-04's ECO database and GDS (three jobs, 21:31 to 21:45): lvs
passes (7 of 7 items), and grid fails on one item: 878 supply pins on no net of their kind, the VDD and VSS pins of the
439 trunk, feed, tap and delay buffers. The tree stage marks these dont-touch, and ``global_connect`` skips
dont-touch instances (``ODB-0383``, one warning for each in the routing and ECO stages' logs), so their supply pins
were never tied in the database, although the rails reach them in the layout. Commit f8b993f frees every dont-touch
instance while the ECO stage ties the supply pins and holds it again afterwards; on the ECO database of the trial above
it ties the 357 tree buffers there, and no instance is left with a supply pin on no net.

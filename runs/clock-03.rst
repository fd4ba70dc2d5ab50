Clock tree rebuilt to the budget
================================

Run signoff-04 missed both clock limits at SS (insertion 458.9 ps, skew 106.7 ps over the flop and SRAM clock pins).
Its latest sink was not in a far bank: it sat under tap 7 near the pin, which tap balancing had delayed by nine BUFx6f
stages (137 ps) on the placement estimate of clock wires, the cause that review case C7 names. The tree was rebuilt
to the budget of the specification (section Clock tree) and to review cases C6 to C14, in three attempts, each on
the scan-stitched placement of signoff-04 and judged with the own check at the tree stage (placement estimate) and on
a global route of the whole block (before its repair). No detailed route was run.

All three attempts build the levels below each tap in the stage itself (BUFx12f leaves of about 20 registers, every
gate clone and every SRAM clock pin on a leaf of its own, about 8 leaves on each level-1 BUFx16f), so the tree
builder makes only the mgmt_clk tree. Taps and level-1 buffers are balanced with BUFx6f stages of about 14 ps at SS,
rounded to the nearest stage, on a global route of the core_clk tree alone, with one trim pass. Trunk, branch, feed,
tap and delay buffers and their nets are dont_touch, and the scan enable stays free.

- Attempt 1 (commit 01dc740): the structure above, with a trunk rule of minimum width and double spacing. A 100 um
  M6 wire extracts at 11.9 ohm/um at both 0.032 and 0.16 um width, so the extraction gives wider wires no credit
  (case C6). The global router still put the trunk on M4 and M5.
- Attempt 2 (commit 5b1bc4b): the rule takes 0.6 um of spacing on M4 and M5, which costs more tracks than a
  global-routing cell holds and keeps the router on M6 and M7; row-gap branches; taps split at 64 leaves. In the
  global-route database all 77 trunk nets carry the rule, with guides of 1,836 um on M6 and 4,478 um on M7 against
  about 130 um each on M4 and M5.
- Attempt 3 (commit 11eaca9): each feed drops to its tap in the nearest column that no macro covers (case C14), a
  trunk stage with several feeds drives one splitter buffer, and taps split at 40 leaves.

=====================================  ===============  ===============  ===============  ===============
figure at SS (FF)                      signoff-04       attempt 1        attempt 2        attempt 3
=====================================  ===============  ===============  ===============  ===============
tree stage: insertion                  437.4 (cts-02)   428.1 (298.3)    423.7 (299.2)    390.3 (277.9)
tree stage: skew                       74.9 (cts-02)    53.4 (39.4)      52.2 (58.1)      44.2 (54.9)
global route: insertion                not measured     447.6 (309.2)    403.2 (280.2)    not measured
global route: skew                     89.6 (cts-02)    53.2 (42.1)      39.7 (39.7)      not measured
routed and extracted                   458.9 / 106.7    not routed       not routed       not routed
gate lead over its registers           19.2 to 51.8     18.8 to 49.5     18.8 to 49.5     18.8 to 49.3
hold buffers of the tree stage         2,458            3,096            2,838            2,807
=====================================  ===============  ===============  ===============  ===============

The latest sink at global route, attempt 2 against signoff-04 (SS, 5% late derate; signoff-04 extracted, attempt 2
on the global-route estimate), in ps:

===============  ==============================  =============  =======  =========================================  =============  =======
stage            signoff-04                      wire + cell    arrival  attempt 2                                  wire + cell    arrival
===============  ==============================  =============  =======  =========================================  =============  =======
port             ``core_clk``                    11.3           11.3     ``core_clk``, M5 5 um                      12.6           12.6
root             clkbuf_trunk_0 (BUFx16f)        0.0 + 23.0     34.3     clkbuf_trunk_0 (BUFx16f)                   0.0 + 29.0     41.6
trunk            clkbuf_trunk_1 (BUFx16f)        9.3 + 30.0     73.6     clkbuf_trunk_1, M6 89 um                   14.6 + 33.6    89.7
feed             clkbuf_feed_7_0, _7_1           27.1 + 72.3    172.9    clkbuf_feed_10_0 to _10_2, M4 to M7        27.3 + 74.6    191.6
delay stages     9 BUFx6f                        157.8          330.7    7 BUFx6f                                   110.7          302.3
tap              clkbuf_tap_7 (BUFx16f)          0.4 + 17.8     348.9    clkbuf_tap_10 (BUFx16f)                    0.5 + 18.7     321.5
levels           2 BUFx16f, 1 BUFx8              67.6           416.5    1 BUFx6f delay, 1 BUFx16f level-1          39.4           360.9
gate             clock gate clone (ICGx5)        0.8 + 35.9     453.2    clock gate (ICGx5)                         2.2 + 36.0     399.1
register         ``key[63]`` of lane 0            5.6            458.9    ``bank_data[152]`` of host bank 2          4.1            403.2
===============  ==============================  =============  =======  =========================================  =============  =======

Attempt 3's global route did not finish. With the feeds gathered into the macro-free columns, the router kept
congestion: after 75 minutes on four threads it had run its 30 extra iterations several times, each ending by
dropping the rule on one more feed net (8 by then, against 3 in attempt 2, whose global route reached no overflow
in 55 minutes on one thread). Attempt 2 is therefore the tree of the flow, and attempt 3 is kept only in this record.

Skew is inside its limit at every stage judged. Insertion still misses by about 50 ps at global route, and the limit
is set by the slowest taps before balancing (391 ps in attempt 2, 361 ps in attempt 3 on the tree's own route),
since every other tap is delayed up to them:

- trunk stages that drive seven to ten feeds cost 34 to 47 ps each, against about 30 ps in the budget;
- the tap, level-1 and clone stages cost 95 to 110 ps together, against 68 ps in the budget;
- the global router drops the rule on a congested net (``Disabled NDR`` on clknet_feed_10_0, which then ran on M4
  and M5);
- without width credit the budget keeps only about 8 ps of margin (case C6).

The trunk rule slows the global route about five times (43 minutes against 8 on one thread in attempt 2). Whether the
0.6 um spacing on M4 and M5 routes clean in detailed routing, the hold buffers of the routing stage's repair and the
port-register window of case C13 are not yet known. The routing stage now writes every trunk net's rule and layer use
to ``trunk_rule.txt`` (own check ``trunk-rule``); on the routed database of signoff-04, whose routing stage took the
rules off, it lists 41 of 41 trunk nets without the rule and fails. The closing run signoff-05 uses the tree of
signoff-04, since it started before these attempts.

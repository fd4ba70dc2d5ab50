Probe wire-02: coupling between neighbouring feeds slows the tree's chain stages
===============================================================================

Run wire-01 read 0.313 ps/um for the minimum-width chain of its probe at 94 um stages, where the chain stages of
release 1.1 read 0.381 ps/um at 80 to 90 um and 0.365 ps/um at 90 to 100 um in run clock-07. This run compares the
two routes stage by stage without routing anything again. The tree's side is release 1.1's routed database after
the ECO stage with its extraction at SS (``eco.odb`` and ``final_slow.spef`` of its build), the one clock-07
measured, and its 25 chain stages are the feed buffers that drive 80 to 100 um of wire to one BUFx16f. The probe's
side is wire-01's routed database and extraction (``probe.odb``, ``probe.spef``), stages 4 to 6 of the
minimum-width chain. Timing is at SS with the functional constraints and the 5% late derate, as in
``scripts/chain_delay.tcl``, which this run reproduces to within 0.1 ps. Resistance and capacitance come from the
SPEF, and the Elmore delay is taken to the load's input with its 2.34 fF. It ran at three threads on 2026-12-28 on
commit 49ff7f1 with ``scripts/net_layers.tcl`` and ``scripts/wire_probe.tcl`` as changed here.

Comparison
----------

========================================  ==========================  ==========================
per stage, mean                           release 1.1, 25 stages      probe, stages 4 to 6
========================================  ==========================  ==========================
pin distance                              88.7 um (80.5 to 99.8)      94.4 um
routed length against pin distance        100.1%                      99.8%
wire on M6 and M7                         36% and 62%                 1% and 99%
vias                                      17.8 (10 to 40)             12
non-default rule                          none                        none
driver and load                           SLVT BUFx16f, one input     SLVT BUFx16f, one input
input transition                          25.7 ps (18.7 to 53.9)      26.2 ps
resistance                                1344 ohm, 15.1 ohm/um       1355 ohm, 14.4 ohm/um
capacitance to ground                     6.3 fF                      7.9 fF
coupling capacitance                      5.9 fF (0 to 18.4)          0.0 fF
total wire capacitance                    0.137 fF/um                 0.084 fF/um
Elmore delay of the wire                  13.6 ps                     8.5 ps
stage delay                               33.3 ps, 0.375 ps/um        29.4 ps, 0.311 ps/um
========================================  ==========================  ==========================

Each probe wire is one M6 stub and one straight M7 run with a stack of six vias at each end. The tree's wires
change layer more often. Three with 38 to 40 vias step down to M5 for about 2 um, and one runs 19.6 um on M5, but
their resistance per micrometre is within 5% of the probe's. Without its coupling the tree's wire reads 7.6 ps by Elmore, below the
probe's 8.5 ps at its longer stages.

Cause
-----

The tree's chain stages carry the coupling capacitance of neighbouring clock wires, and the probe's do not. Feeds
that leave the same part of the trunk in the same direction are laid by the router on adjacent M6 or M7 tracks.
Nineteen of the 25 stages have more than 1 fF to another feed, and 143 of their 148 fF of coupling is to other
feeds. The worst pair is feed 18 and feed 10 from the splitter at trunk stage 1, which share 10.6 fF over about
89 um of M7. The timing counts coupling as capacitance to ground, and each stage gains about 1.0 ps for each fF of
it (correlation 0.98 over the 25 stages). The probe's chains run 1.0 to 1.5 um apart along the die edge and carry
under 0.1 fF from stage 3 on.

To measure it, the coupling capacitors of the 25 nets were taken out of a copy of ``final_slow.spef``, and each
stage's input was held at the probe's transition with ``set_assigned_transition`` at 26.1 ps:

===================================  ================  ================  ==============================
case                                 80 to 90 um (16)  90 to 100 um (9)  change a stage
===================================  ================  ================  ==============================
as extracted                         32.4 ps, 0.381    34.9 ps, 0.365
input held at 26.1 ps                32.5 ps, 0.382    35.1 ps, 0.368    +0.1 ps
input held, coupling taken out       27.6 ps, 0.325    29.0 ps, 0.304    -5.3 ps, 4.8 ps of it in wire
probe, stages 4 to 6 at 94.4 um      29.4 ps, 0.311
===================================  ================  ================  ==============================

Without coupling the tree's stages fall on the probe's own slope of 0.19 ps per micrometre of stage (29.4 ps at
94.4 um, 32.9 ps at 113 um), which gives 27.6 ps at 85.0 um and 29.6 ps at 95.4 um. What is left of the 80 to
90 um figure is the shorter stage, since the buffer's own delay is spread over less wire. Input transition, layers,
vias, routed length, load and driver together account for under 0.5 ps a stage. Held at the same input, the stages
spread from 25.7 to 31.1 ps without coupling, against 28.0 to 44.1 ps with it.

A line that keeps clear of other long clock wires on M6 and M7 would therefore read 0.322 ps/um at 86.4 um stages,
from both the probe's slope and a fit to the decoupled stages, 139.1 ps over the 432 um of the sixth tree's line
in place of 162.0 ps. Its budget at mean stage delays then comes to 313.7 ps against the gate of 325 ps
(specification, section Lines from the root).

Other findings
--------------

The extraction gives the probe's 0.16 um wires the resistance and capacitance of minimum-width wire. On M7, 93 um
reads 1164 ohm and 7.96 fF at 0.16 um (``probe_net_wide100_4``) and 1163 ohm and 7.91 fF at 0.032 um
(``probe_net_min100_4``), although the database holds the wires at 0.16 um. Wire-01 therefore compared stage
lengths and not widths, and its 7% per micrometre at 112 um comes from the longer stage alone.

Net ``probe_net_wide100_1``, of type clock and with the wide rule, was routed on M2 for 92.3 um, outside the
clock layer range. It reads 2780 ohm and a stage of 41.7 ps. The first stage of each chain is slow because the
root's net, with seven inputs, gives it a transition of 73 ps, which adds 6.4 ps to the buffer's own delay.

Layer report
------------

The probe's layer report was empty because the extraction reorders each net's wire into long paths with the
vias inside them, and the report's decoder started a new wire at every via. On ``probe.odb`` as routed the old
decoder reads 92.9 um of M7 for ``probe_net_min100_4``, and after ``extract_parasitics`` it reads nothing. The
decoder now keeps the point before a via as the start of the next segment, in ``scripts/net_layers.tcl``, which
``scripts/wire_probe.tcl`` sources. The report gives each net's rule, pin distance, routed length, length on each
layer and via count, and the probe fails when a net has no wire or less than half its pin distance of it.

The probe's timing and report, run again from its extraction on ``probe.odb`` without routing, give stage lines
identical to wire-01's and:

::

   probe_net_min100_4 rule none pins 94.3 um wire 93.9 um M3:0.3 M4:0.0 M5:0.0 M6:0.7 M7:92.9 um vias 12
   probe_net_wide100_1 rule wide_line pins 92.6 um wire 92.3 um M2:92.3 um vias 2
   probe_net_wide140_4 rule wide_line pins 113.2 um wire 112.7 um M3:0.3 M4:0.0 M5:0.0 M6:0.5 M7:111.9 um vias 12

With the wire of ``probe_net_min100_4`` cut to 10 um of M7 after its timing, the same run ends with exit code 1:

::

   probe_net_min100_4 rule none pins 94.3 um wire 10.0 um M7:10.0 um vias 0  FAIL under half the pin distance
   FAIL probe nets without a wire or with under half their pin distance: 1

On its own, ``LAYERS_DB=... LAYERS_NETS="..." openroad -exit scripts/net_layers.tcl`` lists the 25 chain nets with
the same lengths on release 1.1's ``route.odb``, ``final.odb`` and ``eco.odb``, and on its ``global_route.odb``,
which has no detailed wire, it fails every net (``clknet_feed_0_0 rule none pins 85.6 um no wire  FAIL``, exit
code 1).

Not checked
-----------

No line or feed with a spacing rule has been routed, so the isolation that the budget assumes is taken from the
probe's chains and from the tree's feeds that happen to run alone (``clknet_feed_0_0``, ``clknet_feed_4_1``,
``clknet_feed_11_0``, ``clknet_feed_50_0``). The timing counts coupling at its full value, and neighbouring feeds
that switch together would see less of it in silicon, which no analysis here models. The hub splitter of 62.1 ps
that the latest-line estimate uses was not examined for coupling. Wider clock wires cannot be judged on this
extraction while it ignores the width. ``flow/route_fill.tcl`` decodes the trunk layers
with the old decoder, which is correct only because it reads the router's wires before any extraction.

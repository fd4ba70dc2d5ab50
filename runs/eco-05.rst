Incremental reroute in the ECO stage
====================================

Release 1.0's ECO stage took the wires off 70,981 of 71,920 signal nets and routed them again. That took 51 minutes
at twelve threads, moved the clock arrivals that the balance had set on the extraction, and left no wire of the
routing stage for a later metal-only change. This run tries the stage with the incremental route as its default on
release 1.0's routing database (``final.odb``, its extraction and its empty marker report), with four threads on cores
8 to 11. The stage then ran ``flow/extract.tcl`` and ``flow/hold.tcl`` as the ``make`` recipe runs them.

Lost pin access
---------------

The incremental route of runs eco-03, eco-04 and signoff-05 stopped with DRT-1231 on six pins, all SE or D pins of
SDFHx1_ASAP7_75t_L flops placed MX, whose nets had kept their wires. On eco-04's database before its detailed route,
none of these flops had moved, and the first of them (``g_lane[0].u_lane.g_context[5].key[5]``) had no new cell in
its own row within 1.5 um, only hold buffers in the rows above and below. ``pin_access`` run again on that database
gave every pin an access point, and gave the 225,724 pins on kept nets the same preferred access points that the
routing stage had stored, so the pins had not lost their access points. The SE pin of that flop contains an M2
strap of about 1 um joining its two M1 parts. The access points lie at the ends of the strap, and the kept wire lands
on the strap. The likely stop is a routing window that holds part of such a pin but not its access point, where the
router rips up the kept net because it shares a marker with a rerouted one. That fits the pins and passes seen, but
it was not confirmed in the router's source.

The old incremental mode made those rip-ups frequent. It took the wires off every net of every cell abutting a new
one, which raised the rerouted nets from 1,429 to 3,842 in eco-04 and the first pass to 12,870 markers, with clock
nets of flops beside hold buffers among them. It also missed the nets that the balance rewires when it removes a delay
stage, since those reach no new or resized cell. Such a net kept its wire to the removed stage's input, and the
stage's check for nets without wires could not see it.

The stage now records the pins of every signal net before the balance and the repair. It takes the wires off a net
only when the net is new, its pins differ afterwards, or it reaches a new or resized cell. Every other net keeps its
wires, clock nets included. On DRT-1231 the nets of the reported pins lose their wires and the route runs again, with
three attempts in all. After the route the stage compares every kept clock net's wire shapes with those it started
from. ``ECO_ROUTE=full`` remains as the fallback for a database on which the incremental route stops the stage. The
hold pass uses the same selection.

Results
-------

From the stage's log::

   before   slow  clock insertion  435.3 ps  skew  122.4 ps
   balanced slow  clock insertion  358.9 ps  skew   53.2 ps
   cells added or resized: 943
   nets rerouted: 1918 of 71918 signal nets (981 had wires), clock nets 71 of 1593
   markers after each pass: 4063, 274, 161, 8, 3, 3, 0
   detailed route violations: 0
   nets without wires: 0
   antenna violations: 0

The 71 clock nets are the 57 whose pins the balance changed, the 9 new delay-stage nets, and the 5 clock nets of 6 flops
that ``repair_design`` resized from SDFHx1_ASAP7_75t_L to SDFHx2_ASAP7_75t_R. DRT-1231 did not occur. Clock figures are
the late latency of ``core_clk`` over the 13,235 flop and SRAM clock pins, from ``scripts/clock_report.tcl`` on
``eco_routed.odb``. Slack is the hold pass's reading of ``eco_routed.spef``, and release 1.0's slack is its
finishing stage's on the same kind of extraction.

=================================  ======================  ======================
figure                             release 1.0 (full)      this run (incremental)
=================================  ======================  ======================
threads                            12                      4
signal nets rerouted               70,981                  1,918 (981 with wires)
clock nets rerouted                every one               71 of 1,593
markers after each pass            23,380, 4,490, 3,866,   4,063, 274, 161, 8,
                                   141, ... 22 passes      3, 3, 0
stage run time                     51 min                  57 min
pin access                         2 min                   8 min
detailed route                     38 min                  36 min
detailed route, processor time     6 h 13 min              2 h 15 min
peak memory                        22.5 GiB                19.3 GiB
setup WNS, SS, functional          +19.5 ps                +16.7 ps
hold WNS, FF, functional           +0.3 ps                 +2.3 ps
hold WNS, FF, shift                +3.6 ps                 +2.9 ps
clock insertion and skew, SS       368.1 ps, 44.4 ps       366.7 ps, 43.2 ps
clock insertion and skew, FF       265.0 ps, 51.2 ps       259.9 ps, 45.8 ps
=================================  ======================  ======================

Before the stage the tree read 435.3 ps and 122.4 ps at SS, and 310.6 ps and 89.2 ps at FF. Right after the balance,
with its changed nets not yet extracted, the stage read 358.9 ps and 53.2 ps at SS, and 258.7 ps and 51.3 ps at FF.

Of the 1,584 clock nets present both before and after, 1,520 have exactly the wire shapes of the routing stage. Of the
64 others, 62 are nets the stage rerouted. The router took up two kept nets all the same (``clknet_leaf_2_6`` and
``g_lane[0].u_lane.entry_clk_2``). This was found by a comparison outside the stage, because the stage's own check used
a wire length that reads as a pointer in Tcl and flagged every clock net. The check now compares wire shapes. Run alone
on ``final.odb``, it found no change against itself, and exactly the one clock net whose wire was then removed.

The 555 sinks whose whole clock path kept its wires arrive within 0.05 ps of the routing stage's extraction at SS and
at FF. The other 12,680 sinks lie below a clock net that was rerouted, and there the routed figures differ from
the balance's reading by 7.8 ps of insertion at SS (1.2 ps at FF) and 10.0 ps of skew (5.5 ps at FF). That reading
counts the changed nets with their pin loads only, so the 2 ps aim is met for the kept paths and for the insertion at
FF, but not for the insertion at SS or the skew at either corner. The kept clock nets also gain or lose coupling from
rerouted neighbours: 1,217 of 1,446 compared have their extracted capacitance within 1%, and a few short delay-stage
nets change by up to 22%.

The extraction of ``eco_routed.odb`` took 1 minute. The hold pass then read it, found hold under its 8 ps margin at FF
in both modes, and repaired it to +9.1 ps in the functional mode and +10.7 ps in the shift mode with 4 buffers, setup
unchanged. It routed their 8 nets, none of them a clock net, to no marker in four passes (3, 6, 10, 0), with no
antenna violation and no net without wires. The pass took 47 minutes, 30 of them in the detailed route, and peaked at
19.2 GiB.

Open and unchecked
------------------

- The cause of DRT-1231 was narrowed but not proved, and it did not recur. The retry on it was not exercised here, so
  a stage that meets it still spends a whole restart per stop.
- The balance's reading leaves its own changed nets without wire, which is why the SS insertion after the route is
  7.8 ps above it. An estimate of those nets' wires was not tried.
- Peak memory was 19.3 GiB at four threads, in the first two passes of the detailed route. Those two passes each
  covered the whole block (17 and 15 minutes), as in a full route, so the incremental route saves processor time
  rather than memory.
- The stage's form after the run differs in its clock-wire check and its comments. The check was tried alone as above,
  and the whole stage was not run again with it.
- The finishing stage, the sign-off and the GDS were not run on these databases.

Closing run at commits c648e25 and f8b993f
==========================================

``make signoff NUM_CORES=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a fresh clone and an empty build
folder at commit c648e25 (the ECO stage's clock balance on the extraction), started at 19:28.

Synthesis through routing
-------------------------

Synthesis, floorplan, grid and placement took 30 minutes, scan stitching and the tree 10, and the routing stage 84
(20:08 to 21:32). The tree stage's database is byte for byte that of signoff-08 and route-04, whose inputs had the same
content, so the routing stage repeated route-04: global route with overflow 0, repair, detailed route to 0 markers.

The ECO stage started at 21:33 and set the same delay stages as the trial of run clock-04 (9 in, 91 out). At 21:47 it
was stopped by pid: sign-off's grid check on route-04's ECO database had meanwhile found the supply pins of the tree's
dont-touch buffers on no net (run clock-04), which this run's ECO database would have repeated. Commit f8b993f ties
them in the ECO stage, which is the only change; ``make signoff`` was then started again at f8b993f in the same build
folder at 21:48, and since every stamp through the routing stage matched the content of its inputs at that commit, it
began at the ECO stage. The run is therefore one clean run through routing at c648e25 and a continuation from the ECO
stage at f8b993f, not a single clean run at one commit.

ECO stage and sign-off at f8b993f
---------------------------------

The ECO stage (21:48 to 22:25) set the same stages as the trial (9 in, 91 out), repaired slew with 30 buffers and 6
resized cells and hold with 234 buffers in the shift mode and 664 in the functional mode, found no setup violation,
took the wires off 70,981 of 71,920 signal nets and routed them again to 0 markers in nine passes (first 23,507), with
no antenna violation; it tied the supply pins of 357 dont-touch instances. On the finishing stage's extraction, setup
is +21.3 ps at SS and hold +1.1 ps at FF.

The sign-off started at 22:29. By 23:03 it had passed lock, size, structure, design, equiv, bench (16 of 16),
coverage, gatesim (24 of 24), mutants, rtl, placement and drc (no marker in a judged rule on 256 of 1,280 windows),
and failed lvs on one item:

::

   fail opens: 3 of 71920 nets open: clknet_delay_eco_0 (clkbuf_delay_eco_0/Y on M1 at 151.724 302.094 um does not
   reach clkbuf_level_12_0/A), clknet_delay_eco_1 (... does not reach clkbuf_tap_30/A), clknet_delay_eco_4 (...
   does not reach clkbuf_level_24_2/A)

Three of the nine new delay-stage nets had no wire and no global-route guide in the ECO database. The balance had made
them before the router's incremental mode started; the ECO's reroute takes the wires off every signal net, which marks
each for the router, but these had no wire to take off, and nothing else changed them, so the router never saw them
and counted no marker on them. The own checks had given: scan-shift, xcheck, latency (4 cycles for all 20 banks),
slvt-share, check-floorplan and views pass; clock-report fails on insertion only, 366.6 ps and 42.1 ps at SS, 265.0 ps
and 50.7 ps at FF, as in the trial of run clock-04. The sign-off was stopped by pid at 23:04, its remaining checks
without result.

Commit fd6a42a applies the balance inside the incremental mode, so that the router routes every net it makes, and
fails the ECO stage on any net of two or more pins without wires (``flow/unrouted_nets.tcl``; it fails on this
attempt's ECO database with the three nets and passes on route-04's). ``make signoff`` was started again at fd6a42a
in the same build folder at 23:04 and began at the ECO stage.

ECO stage and sign-off at fd6a42a
---------------------------------

The ECO stage (23:04 to 23:51) planned the same stages (9 in, 91 out), applied them in the incremental mode and made
the same repair (30 slew buffers, 6 resized cells, 234 and 664 hold buffers, 943 cells in all); it took the wires off
70,981 of 71,920 signal nets and routed them again to 0 markers in 22 passes (first 23,380, then 4,490, 3,866, 141,
and one marker from the 16th to the 21st), with no antenna violation and no net of two or more pins without wires; it
tied the supply pins of 357 dont-touch instances. The finishing stage wrote the GDS at 23:55; on its extraction setup
is +19.5 ps at SS and hold +0.3 ps at FF.

Own checks beside the sign-off: scan-shift (17 chains, 13,306 flops, 850 shift cycles), xcheck, latency (4 cycles for
all 20 banks, every station with positive slack at SS), slvt-share (8.6% of 68,429 cells) and check-floorplan
(45.97%) pass; clock-report fails on insertion only and is listed in signoff/pending:

======  =========  =======  =========================================
corner  insertion  skew     latest sink
======  =========  =======  =========================================
SS      368.1 ps   44.4 ps  ``g_range[2].u_bank.bank_data[51]``
FF      265.0 ps   51.2 ps  ``g_lane[1].u_lane.g_context[5].lo[1]``
======  =========  =======  =========================================

Worst paths of each mode at SS and FF on ``final_slow.spef`` and ``final_fast.spef`` with ``final.v``, from
``make timing-excerpts``' script, are in ``signoff-09/``: setup +26.7 ps at SS in the functional mode
(``lease_data[94]`` to ``u_learn_unit.cmd_ready``), hold +0.3 ps at FF in the functional mode on a scan input
(``g_range[2].u_bank.bank_data[99]``/SI) and +3.6 ps at FF in the shift mode on ``we_in`` of host bank 0. Both hold
figures are under the 5 ps kept for flat chip timing.

The sign-off (23:55 to 01:32, twelve jobs) gave ``SIGNOFF PASS sav: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, and ``make signoff`` ended ``open`` on the listed clock-report row; drc-markers
found no failed rule. From its report:

=========================================  ===================================================================
check                                      result
=========================================  ===================================================================
routing                                    pass: 0 of 71,918 signal nets open, 0 shorts, 0 rule violations
drc                                        pass: no marker in a judged rule (256 of 1,280 windows); 164,084
                                           markers in the 18 rules that stock blocks break too
lvs                                        pass: 0 of 71,920 nets open, 0 shorts; GDS and database agree
grid                                       pass: 0 supply pins on no net
slack                                      pass in both modes at SS, TT and FF: setup +26.1 ps at SS
                                           (``lease_data[94]`` to ``u_learn_unit.cmd_ready``), output setup
                                           +46.6 ps (``verdict_data[26]``), hold +0.3 ps at FF
                                           (``g_range[2].u_bank.bank_data[99]``/SI)
electrical                                 pass at every corner: worst slew 291 ps (limit 320), worst
                                           capacitance 13.4 fF (limit 23.04)
clocks                                     pass: clock-pin slew 58.1 ps at TT (limit 60), port-register skew
                                           15.8 ps at SS (limit 50)
ir                                         pass: 1.58% on VDD, 1.24% on VSS (limit 3%)
power                                      pass: 130.7 mW on the workload at TT
bench, coverage, mutants                   pass: 16 of 16; lines 99.4%, branches 99.1%; mutants 93.3% and
                                           90.0%
equiv, rtl, gatesim, crossings, structure  pass
=========================================  ===================================================================

Figures written by ``--record`` are in ``runs/signoff.csv``. The clock-pin slew at TT (58.1 ps against 60 ps) is the
tightest margin of the clocks check. Hold at FF (+0.3 ps, a scan input of range bank 2) is under the 5 ps kept for flat
chip timing; the ECO stage repairs hold to 15 ps on its own parasitics, and the reroute after it takes most of that.

This run is not release 1.0: it is a continuation from the ECO stage, and a whole ``signoff run --release`` after it
(about 97 minutes here) did not fit in the session. The release needs one clean ``make signoff`` at the commit of the
fixed ECO stage, then ``signoff run signoff/sav.toml --release``.

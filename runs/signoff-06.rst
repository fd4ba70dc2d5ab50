Closing run, continued: routing, DRC and LVS pass
=================================================

The closing run signoff-05 stopped in its ECO stage. This run continued it from its routing stage with a fresh ECO
stage, at branch commit 392ac51: the flow of commit 15e8732 with the ECO stage of main (a full reroute on the
incremental guides, in a session that runs no incremental route), the own DRC marker check, and a pending list that
held the clock check and a DRC row for the command's window edges. Synthesis, placement, scan, the tree and the routing
stage were taken from signoff-05's build folder after each stage's stamp was checked against the content of its inputs
at this commit, so ``make signoff NUM_CORES=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` started at the ECO
stage. It began at 08:48 and ended at 10:40, with nothing changed during the run.

The ECO stage repaired the same 1,552 cells as signoff-05, took the wires off all 70,645 signal nets and routed them
again; the stage took 38 minutes on twelve threads::

   nets rerouted: 70645 of 72196
   Number of violations = 23543, 4463, 4015, 143, 19, 10, 10, 6, 6, 3, ... 1, 0
   detailed route violations: 0
   antenna violations: 0

The command's verdict was ``SIGNOFF FAIL sav (not signed off): 27 passed; failed: electrical``:

=========================================  ===================================================================
check                                      result
=========================================  ===================================================================
routing                                    pass: no open, short or rule violation on 72,194 signal nets
drc                                        pass: no marker in a judged rule (256 of 1,280 windows)
lvs                                        pass
slack, corners                             pass in both modes at SS, TT and FF: setup 12.0 ps at SS, hold 7.6 ps at FF
clocks                                     pass: clock-pin slew 51.8 ps at TT, port-register skew 43.1 ps at SS
ir                                         pass: 0.93% on VDD, 1.27% on VSS
power                                      130.2 mW on the workload run at TT, of which the macros take 102.9 mW
electrical                                 fail: 5 pins over the 320 ps slew limit at SS, 4 at TT, 11 at FF, worst 333.3 ps
=========================================  ===================================================================

The electrical misses are the test-enable pins of the clones of two clock gates (host banks 4 and 6), whose
test-enable net repair had left inside its 5% margin before the full reroute lengthened it. The routing and ECO
stages now repair slew with a 15% margin (commit 4f2aa17). The pending list of this run had no row for them, and its
DRC row found nothing failing under it, so it is dropped from the list of main. The drc check passed although 53
markers of V1.M2.EN.2, M2.S.2, M2.S.6 and M4.S.2 lay in the first 109 windows; the command left them out as rules that
stock blocks break too (164,578 markers in 18 such rules), so the own check ``drc-markers`` had no failed rule to
judge and passed.

Own checks: scan shift through 17 chains of 13,306 flops, the reset simulation, per-bank latency (four cycles for all
20 banks, every stage with positive slack on the extraction), SLVT share (8.6% of 68,801 cells), floorplan (45.97%
starting utilization), the views and the DRC marker check pass. The clock check fails as listed: insertion 459.8 ps
and skew 107.5 ps at SS over the flop and SRAM clock pins, 316.8 ps and 82.9 ps at FF, with the tree of signoff-04.
The worst paths of each mode at SS and FF on this run's SPEF are in ``runs/signoff-06/``.

Not done in this run: the rebuilt clock tree of run clock-03 and the return-stations parameter, both committed after
the run's branch point, and a release run.

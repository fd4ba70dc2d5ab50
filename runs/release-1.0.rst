Release 1.0 at commit e85fff3
=============================

Release 1.0 is commit e85fff3. Its run is ``make signoff NUM_CORES=12 CPUS=0-11 SIGNOFF_JOBS=12
SIGNOFF_FLAGS=--record`` from a fresh clone and an empty build folder at that commit, started at 02:04:43 on
2026-12-27, with nothing pulled in or changed in the clone during the run, and then ``signoff run signoff/sav.toml
--release`` on the same build.

The build
---------

==================================  ==============  ==========================================================
stage                               time            result
==================================  ==============  ==========================================================
synthesis                           02:04 to 02:07
floorplan, taps, grid               02:07 to 02:11
placement                           02:11 to 02:36  45.97% starting utilization
scan stitching, clock tree          02:36 to 02:44  17 chains
routing                             02:44 to 04:23  global route with overflow 0; repair; detailed route to 0
                                                    markers in 23 passes (first 22,839)
ECO                                 04:23 to 05:15  balance on the extraction: 9 delay stages in, 91 out; 30
                                                    slew buffers and 6 resized cells; 234 hold buffers in the
                                                    shift mode and 664 in the functional mode (943 cells);
                                                    wires taken off 70,981 of 71,920 signal nets and routed
                                                    again to 0 markers in 22 passes (first 23,380); no antenna
                                                    violation; no net of two or more pins without wires; supply
                                                    pins of 357 dont-touch instances tied
finishing (netlist, SPEF, GDS)      05:15 to 05:19  setup +19.5 ps at SS, hold +0.3 ps at FF on its extraction
==================================  ==============  ==========================================================

The routing stage took 16 minutes longer than in signoff-09, with the trials of run hold-01 on three other cores beside it.
Every database through the routing stage is byte for byte that of signoff-09, and the ECO stage's DEF and the
finishing stage's figures equal signoff-09's: the flow repeats exactly at twelve threads, and the commits since
signoff-09's ECO stage changed only documents and records. This run is the single clean run at one commit that
signoff-09 was not.

Sign-off in make signoff
------------------------

The command ran from 05:19 to 07:06 with twelve jobs, the project's own checks beside it:

::

   scan-shift pass
   xcheck pass
   clock-report fail
   latency pass
   slvt-share pass
   check-floorplan pass
   views pass
   drc-markers pass
   SIGNOFF PASS sav: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   clock-report open
   make signoff: open

Its report gives the same 97 figures as signoff-09's but the simulation time, and the same item texts but the paths
of the build folder:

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

``--record`` wrote ``runs/signoff.csv`` with the same 16 figures as signoff-09's.

The own check clock-report fails on insertion only and is listed in signoff/pending:

======  =========  =======  =========================================
corner  insertion  skew     latest sink
======  =========  =======  =========================================
SS      368.1 ps   44.4 ps  ``g_range[2].u_bank.bank_data[51]``
FF      265.0 ps   51.2 ps  ``g_lane[1].u_lane.g_context[5].lo[1]``
======  =========  =======  =========================================

The latency check gives four cycles for all 20 banks, every station with positive slack at SS on the extraction (the
seven-cycle bound holds for every bank); scan-shift 17 chains of 13,306 flops; slvt-share 8.6% of 68,429 cells;
check-floorplan 45.97%.

Products of the release build
-----------------------------

From the release build, with the project's scripts on three other cores: the worst setup and hold path of each mode at
SS and FF on ``final_slow.spef`` and ``final_fast.spef`` with ``final.v`` (``scripts/worst_paths.tcl``), in
``release-1.0/``; the floorplan note's measured tables (``scripts/bank_latency.tcl``, ``scripts/floorplan_note.tcl``)
and the routed picture (``flow/layout_picture.py``). Each is identical to the one committed from signoff-09, and so are
the view arcs that ``make views`` wrote in the run (integration notes, section Hand-off views):

=============  ======  ===========================================================================
mode, corner   slack   path
=============  ======  ===========================================================================
func, SS       +26.7   setup, ``lease_data[94]`` to ``u_learn_unit.cmd_ready``
func, FF       +0.3    hold, scan input of ``g_range[2].u_bank.bank_data[99]``
shift, FF      +3.6    hold, ``we_in`` of host bank 0
=============  ======  ===========================================================================

The worst hold at FF (+0.3 ps in the functional mode, +3.6 ps in the shift mode) is under the 5 ps kept inside the
block for flat chip timing. Run hold-01 took it to +8.4 ps on this same ECO database with a hold pass that is not in
this release (commit 0f38222).

The release run
---------------

``signoff run signoff/sav.toml --release -j 4 --out <own folder>`` on the same build, from the same clone, started at
05:20 once the GDS was written, beside the sign-off of ``make signoff`` so that both would land in the session; it read
the build only, and ended at 07:16:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sav: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report is marked as a release, and its 97 figures equal those of the run in ``make signoff`` but the simulation
time; the record check found the run's figures within 2% of ``runs/signoff.csv``. No item is open in the release bars.
The project's own list keeps one open row, the clock insertion delay of the own check clock-report, which is not a
check of the command.

Release 1.0 therefore is signed off by the command (``SIGNOFF PASS`` in both runs) and ends ``open`` in ``make
signoff`` on the clock insertion delay only: 368.1 ps at SS against the 350 ps of the requirements, after three
attempts at the tree (run clock-03) and the ECO stage's balance on the extraction (runs clock-04, signoff-09). The hold
slack at FF kept for flat chip timing (5 ps) is not met in the release (+0.3 ps).

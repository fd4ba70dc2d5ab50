Release 1.2 at commit 5d0b69d
=============================

Release 1.2 is commit 5d0b69d, tagged ``release-1.2``. Its run is ``make signoff NUM_CORES=12 CPUS=0-11
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a fresh clone and an empty build folder at that commit, started at
16:17:27 on 2026-12-28, with nothing pulled in or changed in the clone during the run, and then ``signoff run
signoff/sav.toml --release`` on the same build. It carries the fifth clock tree (feeds planned a second time on
measured arrivals, run clock-06), the routing stage's marker route in a session of its own (``flow/route_fill.tcl``),
and the ECO stage's reroute of kept nets that meet a pin away from its access points (run eco-07), on the RTL,
outline and pin edges of releases 1.0 and 1.1.

The build
---------

==================================  ==============  ==========================================================
stage                               time            result
==================================  ==============  ==========================================================
synthesis                           16:17 to 16:19
floorplan, taps, grid               16:19 to 16:23
placement                           16:23 to 16:42  45.97% starting utilization
scan stitching, clock tree          16:42 to 16:49  17 chains; 145 taps, 30 splitters, 465 delay stages;
                                                    4,822 hold buffers
routing                             16:49 to 18:00  global route with overflow 0; repair: 57 slew buffers,
                                                    400 and 5 hold buffers; detailed route to 1 marker (M3
                                                    spacing between VSS and ``net7131``)
marker route and fill               18:00 to 18:14  one grid keep-out, ``net7131`` routed again in a session
                                                    of its own: markers 8, 2, 2, 2, 0; no antenna
                                                    violation; rows filled
ECO                                 18:14 to 18:33  balance on the extraction: sinks from 295.4 to 361.6 ps at
                                                    SS, target 361.6 ps, 140 of 145 taps trimmed, 178 stages
                                                    laid, none taken out; 362.0 ps and 41.6 ps at SS, 269.5
                                                    ps and 45.5 ps at FF; 1,254 cells added or resized (284
                                                    and 710 hold buffers); wires taken off 2,409 of 73,865
                                                    signal nets, 25 of them kept nets that meet a pin away
                                                    from its access points, and 369 of the 1,994 clock nets;
                                                    routed incrementally to 0 markers (3182, 207, 164, 7, 4,
                                                    4, 0) with no lost pin access; no antenna violation
hold pass                           18:33 to 18:52  no slew violation; worst hold at FF from +6.6 to +8.8 ps
                                                    in the functional mode and from +6.6 to +9.6 ps in the
                                                    shift mode, 5 buffers; 9 kept nets rerouted for pin
                                                    access; markers 24, 2, 1, 0
finishing (netlist, SPEF, GDS)      18:52 to 18:56  setup +19.4 ps at SS, hold +8.8 ps at FF on its extraction
==================================  ==============  ==========================================================

The routing stage's first route ends in the same database as run clock-06's routing trial, one M3 marker
included, and the marker route at twelve threads writes a ``final.odb`` byte for byte that of the closing run
signoff-13, whose marker route ran at three threads. From there the ECO stage's DEF, the final netlist, the body of
the SPEF and the reports of the ECO, hold and finishing stages equal signoff-13's. Neither fallback of the ECO recipe
ran: the incremental route converged on its own with no DRT-1231, so no resume in a fresh session and no route of
every net. The fixes of runs eco-07 and signoff-13 have thus been through one whole run at twelve threads.

Sign-off in make signoff
------------------------

The command ran from 18:56 to 20:17 with twelve jobs, the project's own checks beside it:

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

=========================================  ===================================================================
check                                      result
=========================================  ===================================================================
routing                                    pass: 0 of 73,870 signal nets open, 0 shorts, 0 rule violations
drc                                        pass: no marker in a judged rule (256 of 1,280 windows); 165,665
                                           markers in the 18 rules that stock blocks break too
lvs                                        pass: 0 of 73,872 nets open, 0 shorts; GDS and database agree
grid                                       pass: 0 supply pins on no net
slack                                      pass in both modes at SS, TT and FF: setup +26.6 ps at SS
                                           (``lease_data[94]`` to the learn unit's ``cmd_ready``), output
                                           setup +25.4 ps (``verdict_data[26]``); hold +8.8 ps at FF
                                           (``g_range[7].u_bank.bank_data[18]``/SI) in both modes, +14.7 ps
                                           at TT, +15.6 ps at SS
electrical                                 pass at every corner: worst slew 278 ps (limit 320), worst
                                           capacitance 13.3 fF (limit 23.04)
clocks                                     pass: clock-pin slew 49.9 ps at TT (limit 60), port-register skew
                                           13.2 ps at SS, 17.7 ps at FF (limit 50)
ir                                         pass: 1.48% on VDD, 1.73% on VSS (limit 3%)
power                                      pass: 132.4 mW on the workload at TT
bench, coverage, mutants                   pass: 16 of 16; lines 99.4%, branches 99.1%; mutants 93.3% and
                                           90.0%; 595 verdicts per 1,000 cycles
equiv, rtl, gatesim, crossings, structure  pass
=========================================  ===================================================================

``--record`` wrote ``runs/signoff.csv``. The own check clock-report is the one open row of signoff/pending, so ``make
signoff`` ends ``open`` and not ``fail``.

The release run
---------------

``taskset -c 12-14 signoff run signoff/sav.toml --release -j 3 --out <own folder>`` on the same build, from the same
clone, started at 18:57 once the GDS was written, beside the sign-off of ``make signoff``; it read the build only, and
ended at 20:37:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sav: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report is marked as a release, nothing is listed as not run, and every item's text equals that of the run in
``make signoff`` but for the paths of its own folder; the record check found its figures within 2% of
``runs/signoff.csv``. No item is open in the release bars. The project's own list keeps one open row, the clock
insertion delay of the own check clock-report, which is not a check of the command.

Release 1.2 is therefore signed off by the command (``SIGNOFF PASS`` in both runs) and ends ``open`` in ``make
signoff`` on the clock insertion delay only, 364.5 ps at SS against 369.3 ps in release 1.1. Against release 1.1 it
holds 8.8 ps of hold at FF in both modes (release 1.1: 11.6 and 13.5 ps), over the 5 ps kept for flat chip timing, and
3.8 ps less setup at SS (+25.4 ps on the output ``verdict_data[26]``, against +29.2 ps on a clock gate clone's
enable).

The clock
---------

The own check clock-report, on the routed database with its own extraction:

======  =========  =======  ==========================================
corner  insertion  skew     latest sink
======  =========  =======  ==========================================
SS      364.5 ps   36.2 ps  ``g_host[6].u_bank.bank_data[28]``
FF      273.5 ps   48.2 ps
======  =========  =======  ==========================================

The insertion delay is 14.5 ps over the limit of 350 ps and stays listed in signoff/pending; against release 1.1 it is
4.8 ps shorter and the skew 2.2 ps wider at SS. The ECO stage's balance read 362.0 ps before the reroute, so the
routed extraction adds 2.5 ps. The latest sink's clock path at SS (``release-1.2/clock_path.txt``,
``scripts/clock_path.tcl``): port 11.3, trunk stages 33.8, 73.5, 108.1 and 160.1, branch stage east of the lower row
gap 214.3, splitter 267.5, one delay stage laid by the ECO stage's balance 305.0, tap 329.7, clock gate
clone of host bank 6 (12 flops) 363.4, flop 364.5 ps. The sixth attempt (run clock-07) stopped at its budget before a
tree was built, so the fifth tree is the release's.

Clock tree power on the workload at TT, from the per-instance table of sign-off's power item
(``scripts/clock_power.py``, ``release-1.2/clock_power.txt``):

=======================  ===============  ===============
                         release 1.1      release 1.2
=======================  ===============  ===============
core_clk tree buffers    1,410, 13.51 mW  1,239, 12.26 mW
of them delay stages     771, 3.21 mW     643, 2.71 mW
clock gates              744, 1.18 mW     744, 1.18 mW
=======================  ===============  ===============

Own checks and products
-----------------------

The latency check gives four cycles for all 20 banks, every station with positive slack at SS on the extraction (the
seven-cycle bound holds for every bank); scan-shift 17 chains of 13,306 flops; slvt-share 8.6% of 70,381 cells;
check-floorplan 45.97%; xcheck pass; views pass; drc-markers pass.

From the release build, with the project's scripts on four other cores beside the sign-off: the worst setup and hold
path of each mode at SS and FF on ``final_slow.spef`` and ``final_fast.spef`` with ``final.v``
(``scripts/worst_paths.tcl``, in ``release-1.2/``), the floorplan note's measured tables (``scripts/bank_latency.tcl``,
``scripts/floorplan_note.tcl``), the routed picture (``flow/layout_picture.py``), the clock path and the clock power.

=============  ======  ===========================================================================
mode, corner   slack   path
=============  ======  ===========================================================================
func, SS       +22.3   setup, ``verdict_data[26]``
func, SS       +15.6   hold, scan input of ``g_lane[0].u_lane.g_context[2].key[17]``
func, FF       +189.9  setup, ``verdict_data[26]``
func, FF       +8.8    hold, scan input of ``g_range[7].u_bank.bank_data[18]``
shift, SS      +486.6  setup, ``u_core_rst_sync.stage1_q``
shift, SS      +21.6   hold, ``u_desc_ingress.capture_data[89]``
shift, FF      +655.9  setup, ``u_core_rst_sync.stage1_q``
shift, FF      +9.6    hold, scan input of ``u_verdict_egress.spare_data[6]``
=============  ======  ===========================================================================

On the project's extraction the output ``verdict_data[26]`` reads +22.3 ps at SS, 3.1 ps less than sign-off's +25.4
ps on its own extraction of the same database; both are positive. The hold figures agree with sign-off's to 0.1 ps.

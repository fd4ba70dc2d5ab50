Release 1.1 at commit 36efc58
=============================

Release 1.1 is commit 36efc58, tagged ``release-1.1``. Its run is ``make signoff NUM_CORES=12 CPUS=0-11
SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a fresh clone and an empty build folder at that commit, started at
21:50:15 on 2026-12-27, with nothing pulled in or changed in the clone during the run, and then ``signoff run
signoff/sav.toml --release`` on the same build. It carries the fourth clock tree with the ECO stage's balance that
trims it, the ECO stage's incremental reroute, its hold pass with the load split, the late and early timing views, and
the corrected scan-shift check, on the RTL, outline and pin edges of release 1.0.

The build
---------

==================================  ==============  ==========================================================
stage                               time            result
==================================  ==============  ==========================================================
synthesis                           21:50 to 21:51
floorplan, taps, grid               21:51 to 21:54
placement                           21:54 to 22:14  45.97% starting utilization
scan stitching, clock tree          22:14 to 22:20  17 chains; 145 taps, 713 delay stages; 4,588 hold buffers
routing                             22:20 to 23:27  global route with overflow 0; repair: 45 slew buffers, 415
                                                    and 2,410 hold buffers; detailed route to 0 markers
ECO                                 23:27 to 23:50  balance on the extraction: sinks from 316.9 to 391.4 ps at
                                                    SS, target 364.1 ps, 110 of 145 taps trimmed, 69 stages
                                                    laid, 11 taken out; 819 cells added or resized; wires taken
                                                    off 1,613 of 73,690 signal nets, 246 of the 2,165 clock nets
                                                    among them, routed incrementally to 0 markers with no lost
                                                    pin access; no antenna violation
hold pass                           23:50 to 00:07  no slew violation; worst hold at FF from -5.3 to +11.6 ps in
                                                    the functional mode; rerouted to 0 markers
finishing (netlist, SPEF, GDS)      00:07 to 00:10  setup +29.2 ps at SS, hold +11.6 ps at FF on its extraction
==================================  ==============  ==========================================================

Every database through the routing stage is byte for byte that of signoff-10, and so are the ECO stage's DEF, the
final netlist, the body of the SPEF (its header carries the date) and every report of the ECO, hold and finishing
stages: the flow repeats exactly at twelve threads, and the commits after signoff-10's change none of the stages'
databases. Neither fallback of the ECO recipe ran.

Sign-off in make signoff
------------------------

The command ran from 00:10 to 01:41 with twelve jobs, the project's own checks beside it:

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

Every figure of its report equals signoff-10's but the simulation time:

=========================================  ===================================================================
check                                      result
=========================================  ===================================================================
routing                                    pass: 0 of 73,694 signal nets open, 0 shorts, 0 rule violations
drc                                        pass: no marker in a judged rule (256 of 1,280 windows); 166,714
                                           markers in the 18 rules that stock blocks break too
lvs                                        pass: 0 of 73,696 nets open, 0 shorts; GDS and database agree
grid                                       pass: 0 supply pins on no net
slack                                      pass in both modes at SS, TT and FF: setup +29.2 ps at SS (a payload
                                           clock gate clone's enable in lane 0), output setup +34.1 ps
                                           (``verdict_data[26]``), hold +11.6 ps at FF
                                           (``g_range[3].u_bank.bank_data[126]``/SI), +17.7 ps at TT, +22.7 ps
                                           at SS
electrical                                 pass at every corner: worst slew 289 ps (limit 320), worst
                                           capacitance 12.8 fF (limit 23.04)
clocks                                     pass: clock-pin slew 52.1 ps at TT (limit 60), port-register skew
                                           14.6 ps at SS, 17.3 ps at FF (limit 50)
ir                                         pass: 1.85% on VDD, 1.72% on VSS (limit 3%)
power                                      pass: 133.5 mW on the workload at TT
bench, coverage, mutants                   pass: 16 of 16; lines 99.4%, branches 99.1%; mutants 93.3% and
                                           90.0%; 595 verdicts per 1,000 cycles
equiv, rtl, gatesim, crossings, structure  pass
=========================================  ===================================================================

``--record`` wrote ``runs/signoff.csv`` equal to signoff-10's. The own check clock-report is the one open row of
signoff/pending, so ``make signoff`` ends ``open`` and not ``fail``.

The release run
---------------

``taskset -c 12-14 signoff run signoff/sav.toml --release -j 3 --out <own folder>`` on the same build, from the same
clone, started at 00:11 once the GDS was written, beside the sign-off of ``make signoff``; it read the build only, and
ended at 01:55:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sav: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report is marked as a release, and its figures equal those of the run in ``make signoff``; the record check found
them within 2% of ``runs/signoff.csv``. No item is open in the release bars. The project's own list keeps one open
row, the clock insertion delay of the own check clock-report, which is not a check of the command.

Release 1.1 is therefore signed off by the command (``SIGNOFF PASS`` in both runs) and ends ``open`` in ``make
signoff`` on the clock insertion delay only. Against release 1.0 it holds 11.6 ps of hold at FF in the functional
mode and 13.5 ps in the shift mode, over the 5 ps kept for flat chip timing (release 1.0: +0.3 ps), its ECO stage
rerouted 1,613 nets instead of 70,981 and kept the wires of 1,919 clock nets, and its timing views read every compared
arc within 0.05 ps of flat timing with the derates at SS and FF (release 1.0: 13.6 to 24.8 ps kinder).

The clock
---------

The own check clock-report, on the routed database with its own extraction:

======  =========  =======  =========================================
corner  insertion  skew     latest sink
======  =========  =======  =========================================
SS      369.3 ps   34.0 ps  ``g_range[4].u_bank.bank_data[11]``
FF      274.4 ps   48.5 ps
======  =========  =======  =========================================

The ECO stage's balance read 369.3 ps and 34.7 ps at SS before the reroute, so the routed figure holds within 0.1
ps. The insertion delay is 19.3 ps over the limit of 350 ps and stays listed in signoff/pending with release 1.0's
368.1 ps as the best figure of the four attempts in releases. The latest sink's clock path at SS
(``release-1.1/clock_path.txt``, ``scripts/clock_path.tcl``): port 11.3, trunk stages 33.8, 73.7, 111.9 and 158.7,
branch stage at the lower row gap 215.8, splitter 264.6, one delay stage 292.7, tap 316.6, clock gate clone of range
bank 4 (20 flops) 360.1, flop 369.3 ps. A fifth attempt, after this release, is in run clock-06.

Clock tree power on the workload at TT, from the per-instance table of sign-off's power item (``scripts/clock_power.py``):

=======================  ===============  ===============
                         release 1.0      release 1.1
=======================  ===============  ===============
core_clk tree buffers    838, 10.67 mW    1,410, 13.51 mW
of them delay stages     249, 1.18 mW     771, 3.21 mW
clock gates              744, 1.15 mW     744, 1.18 mW
=======================  ===============  ===============

Own checks and products
-----------------------

The latency check gives four cycles for all 20 banks, every station with positive slack at SS on the extraction (the
seven-cycle bound holds for every bank); scan-shift 17 chains of 13,306 flops; slvt-share 8.8% of 70,205 cells;
check-floorplan 45.97%; xcheck pass; views pass, every compared arc of the late and early views within 0.05 ps of
flat timing at SS and FF; drc-markers pass.

From the release build, with the project's scripts on four other cores: the worst setup and hold path of each mode at
SS and FF on ``final_slow.spef`` and ``final_fast.spef`` with ``final.v`` (``scripts/worst_paths.tcl``, in
``release-1.1/``), the floorplan note's measured tables (``scripts/bank_latency.tcl``, ``scripts/floorplan_note.tcl``),
the routed picture (``flow/layout_picture.py``), the clock path and the clock power. Each is identical to the one
committed from signoff-10.

=============  ======  ===========================================================================
mode, corner   slack   path
=============  ======  ===========================================================================
func, SS       +29.2   setup, enable of a payload clock gate clone of lane 0, context 3
func, SS       +22.7   hold, scan input of ``g_lane[1].u_lane.g_context[8].key[63]``
func, FF       +197.6  setup, ``verdict_data[26]``
func, FF       +11.6   hold, scan input of ``g_range[3].u_bank.bank_data[126]``
shift, SS      +480.0  setup, ``u_core_rst_sync.stage1_q``
shift, SS      +27.2   hold, ``u_desc_ingress.capture_valid``
shift, FF      +651.1  setup, ``u_core_rst_sync.stage1_q``
shift, FF      +13.5   hold, scan input of ``g_lane[0].u_lane.g_context[7].modem[2]``
=============  ======  ===========================================================================

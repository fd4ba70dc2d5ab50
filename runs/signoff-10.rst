Closing run signoff-10 at commit cb0da72
========================================

The first whole run of the flow as changed after release 1.0: the fourth clock tree with the ECO stage's balance that
trims it (run clock-05), the ECO stage's incremental reroute (run eco-05), its hold pass with the load split (runs
hold-01 and hold-02), and timing views that carry the derates. It was started as the run of release 1.1: ``make signoff
NUM_CORES=12 CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` from a fresh clone and an empty build folder at commit
cb0da72, at 17:40:48 on 2026-12-27, with nothing pulled in or changed in the clone during the run, and then ``signoff run
signoff/sav.toml --release`` on the same build. Its own check scan-shift failed on a race of the zero-delay simulation
that the fourth tree exposed (run scan-shift-02), so ``make signoff`` at this commit does not pass, and the run is
recorded as a closing run and not as release 1.1.

The build
---------

==================================  ==============  ==========================================================
stage                               time            result
==================================  ==============  ==========================================================
synthesis                           17:40 to 17:42
floorplan, taps, grid               17:42 to 17:44
placement                           17:44 to 17:59  45.97% starting utilization
scan stitching, clock tree          17:59 to 18:04  17 chains; 145 taps, 713 delay stages; 4,588 hold buffers
routing                             18:04 to 19:01  global route with overflow 0; repair: 45 slew buffers, 415
                                                    and 2,410 hold buffers; detailed route to 0 markers in 15
                                                    passes (first 23,551)
ECO                                 19:01 to 19:18  balance on the extraction: sinks from 316.9 to 391.4 ps at
                                                    SS, target 364.1 ps (the latest tap without delay stages),
                                                    110 of 145 taps trimmed, 69 stages laid, 11 taken out; 35
                                                    slew buffers, 5 resized cells, 248 hold buffers in the
                                                    shift mode and 400 in the functional mode (819 cells);
                                                    wires taken off 1,613 of 73,690 signal nets, 246 of the
                                                    2,165 clock nets among them, routed incrementally to 0
                                                    markers in seven passes (1956, 168, 131, 6, 1, 1, 0) with no
                                                    lost pin access; 1,919 clock nets kept their wires, 3 of
                                                    them rerouted by the router all the same; no antenna
                                                    violation
hold pass                           19:19 to 19:33  no slew violation, so no load split; worst hold at FF from
                                                    -5.3 to +11.6 ps in the functional mode with 4 cells; 8
                                                    nets routed to 0 markers in two passes (42, 0)
finishing (netlist, SPEF, GDS)      19:33 to 19:36  setup +29.2 ps at SS, hold +11.6 ps at FF on its extraction;
                                                    no slew, capacitance or fan-out violator
==================================  ==============  ==========================================================

The backend took 1 hour 56 minutes, against 3 hours 15 minutes for release 1.0, whose ECO stage rerouted every signal
net. Neither fallback of the ECO recipe ran.

Sign-off in make signoff
------------------------

The command ran from 19:36 to 20:53 with twelve jobs, the project's own checks beside it:

::

   scan-shift fail
   xcheck pass
   clock-report fail
   latency pass
   slvt-share pass
   check-floorplan pass
   views pass
   drc-markers pass
   SIGNOFF PASS sav: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   scan-shift failed, not listed
   clock-report open
   make signoff: fail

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
electrical                                 pass at every corner: worst slew 289 ps (limit 320, a test enable of
                                           a clock gate clone of host bank 6), worst capacitance 12.8 fF (limit
                                           23.04)
clocks                                     pass: clock-pin slew 52.1 ps at TT (limit 60), port-register skew
                                           14.6 ps at SS, 17.3 ps at FF (limit 50)
ir                                         pass: 1.85% on VDD, 1.72% on VSS (limit 3%)
power                                      pass: 133.5 mW on the workload at TT
bench, coverage, mutants                   pass
equiv, rtl, gatesim, crossings, structure  pass
=========================================  ===================================================================

``--record`` wrote ``runs/signoff.csv``: against release 1.0, setup slack 29.2 ps (26.1), hold slack 11.6 ps (0.3),
cell area 11,202.8 um2 (11,023), wire length 1.294 m (1.289) and power 133.5 mW (130.7); the other figures are the
same.

The release run
---------------

``signoff run signoff/sav.toml --release -j 4 --out <own folder>`` on the same build, from the same clone, started at
19:37 once the GDS was written, beside the sign-off of ``make signoff``; it read the build only, and ended at 21:00:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sav: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report is marked as a release, and its figures equal those of the run in ``make signoff``; the record check found
them within 2% of the ``runs/signoff.csv`` that ``make signoff`` had just written.

The clock
---------

The own check clock-report, on the routed database with its own extraction:

======  =========  =======  =========================================
corner  insertion  skew     latest sink
======  =========  =======  =========================================
SS      369.3 ps   34.0 ps  ``g_range[4].u_bank.bank_data[11]``
FF      274.4 ps   48.5 ps
======  =========  =======  =========================================

The ECO stage's balance read 369.3 ps and 34.7 ps at SS for the nets it changed before their route; the routed figure
equals it within 0.1 ps, against the 2 ps aimed at. Against release 1.0 (368.1 ps and 44.4 ps) the insertion is 1.2 ps
later and the skew 10.4 ps smaller; the limit of 350 ps stays open (signoff/pending).

The latest sink's clock path at SS (``scripts/clock_path.tcl``, in ``signoff-10/clock_path.txt``), output arrival of
each stage in ps: port 11.3, trunk stages 33.8, 73.7, 111.9 and 158.7, branch stage at the lower row gap 215.8,
splitter 264.6, one delay stage 292.7, tap 316.6, clock gate clone of range bank 4 (20 flops) 360.1, flop 369.3. The
branch stage (57.1 ps, 30.1 fF) and the splitter (48.9 ps) are the slowest stages; the clone with its 20 flops costs
43.5 ps and 9.2 ps of wire.

Clock tree power on the workload at TT, from the per-instance table of sign-off's power item (``scripts/clock_power.py``):

=======================  ===============  ===============
                         release 1.0      signoff-10
=======================  ===============  ===============
core_clk tree buffers    838, 10.67 mW    1,410, 13.51 mW
of them delay stages     249, 1.18 mW     771, 3.21 mW
clock gates              744, 1.15 mW     744, 1.18 mW
=======================  ===============  ===============

The fourth tree costs 2.84 mW more on the workload, 2.02 mW of it in its delay stages.

Own checks and products
-----------------------

The latency check gives four cycles for all 20 banks, every station with positive slack at SS on the extraction (the
seven-cycle bound holds for every bank); slvt-share 8.8% of 70,205 cells; check-floorplan 45.97%; xcheck pass; views
pass, every compared arc of the late and early views within 0.05 ps of flat timing at SS and FF.

The worst setup and hold path of each mode at SS and FF on ``final_slow.spef`` and ``final_fast.spef`` with
``final.v`` (``scripts/worst_paths.tcl``, in ``signoff-10/``):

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

The worst hold at FF is +11.6 ps in the functional mode and +13.5 ps in the shift mode, over the 5 ps kept inside the
block for flat chip timing (release 1.0: +0.3 ps and +3.6 ps).

The floorplan note's tables and picture (``doc/floorplan.rst``) come from this build, made with the note and picture
scripts of commit 97c559d, which add the table of timing repair buffers and draw the branches and feed nets of the new
tree.

Scan shift
----------

The own check scan-shift failed: chain 3 was right to position 94 and wrong from position 95 on, because in the
zero-delay simulation the flop at position 95 is clocked through 16 cells against 10 for the flop before it and took
its new bit. The check was changed to give the flop models a clock-to-output delay (commit 1696b41, run
scan-shift-02); on this build the changed check passes for all 17 chains of 13,306 flops, and still fails on swapped
flops. ``make signoff`` at cb0da72 ends ``fail`` because scan-shift is not listed in signoff/pending, and it is not
listed, because the fault was in the check, not in the block.

Release 1.1 is therefore still to be cut, from a commit with the changed check. Since the flow repeats exactly at
twelve threads and the commits after cb0da72 change the stages only in a comment of the ECO stage and in the ECO
recipe's fallback, which runs only when the incremental route fails (it did not here), its build is expected to equal
this one.

First make signoff from a clean checkout
========================================

``make signoff NUM_CORES=8 CPUS=0-7 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran in a fresh clone with an empty
build folder. It started at commit 743c390 (stock clock tree, port buffers in placement). The ECO stage of commit
aac7f4f, which only replaces ``flow/eco.tcl``, was put in the clone while the run was routing, before the ECO stage
began, so the run is that of commit aac7f4f: every earlier stage had the same inputs at both commits. The RTL and
synthesis are those of the freeze (commit 89fa757), before the register changes of commit feb6b48.

Flow
----

===============================  ==============  ==============  ===============
stage                            SS setup WNS    SS hold WNS     FF hold WNS
===============================  ==============  ==============  ===============
placement (ideal clocks)         +132.8 ps       +27.6 ps        +10.4 ps
clock tree (stock, estimate)     +3.9 ps         +8.1 ps         +7.9 ps
global route                     -5.0 ps         -43.3 ps        -41.2 ps
after repair on global route     +11.0 ps        +4.6 ps         -5.3 ps
routed, before the ECO           +4.6 ps         -21.7 ps        -15.4 ps
after the ECO                    -31.4 ps        +7.5 ps         -20.4 ps
===============================  ==============  ==============  ===============

Global route had no overflow, and the detailed route ended with no marker after 31 minutes (peak 18.7 GB). The
ECO stage repaired 100 slew misses and every hold miss with 15 ps of margin, in both modes::

   [INFO RSZ-0038] Inserted 66 buffers in 57 nets.
   [INFO RSZ-0032] Inserted 1224 hold buffers.
   [INFO RSZ-0032] Inserted 2978 hold buffers.
   cells added or resized: 4273
   nets rerouted: 68711
   detailed route violations: 0

The full reroute that follows the repair moved slack by up to 40 ps: the learn unit's ready flops went from
+4.6 ps to -31.4 ps, and nine hold paths at FF ended 20 ps short. The stage therefore ends with no marker in the router's own count but does not converge in
timing, and its repair needs a second, local round that keeps the wires (the next work).

Sign-off
--------

The command ended with ``SIGNOFF FAIL sav (not signed off): 21 passed; failed: routing, drc, lvs, electrical; open:
rtl, slack, clocks``, and ``make signoff`` with ``clock-report failed, not listed`` and ``make signoff: fail`` after
3 hours 33 minutes. The checks:

=============================  =====================================================================
check                          result
=============================  =====================================================================
lock, design, bench            pass, 595 verdicts per 1,000 cycles
coverage, mutants, gatesim     pass
size, structure, equiv         pass
crossings, placement, grid     pass
power, ir, macros, corners     pass; the static drop meets 3% with the macros' stated power
parasitics, sdc, exceptions    pass
constrained                    pass
electrical                     pass; the pending row left over from route-02 then fails as stale
rtl                            open: 6,233 registers unmatched (synthesis before commit feb6b48)
slack                          open: SS setup -23.3 ps (2 endpoints), FF hold -20.4 ps (9), TT hold -2.9 ps (1)
clocks                         open: TT clock-pin slew 137.4 ps at 252 pins, one port register 51.6 ps off the mean
lvs                            fail: 18 M2 wire strips missing from the GDS (KLayout joins short-ended wires)
drc                            fail: six rules that stock blocks keep, 55,000 markers in the spine
routing                        fail: 44,307 markers from the checker run afresh (Min_Area, Corner_Spacing)
scan-shift (own)               pass: 17 chains, 13,380 flops
xcheck (own)                   pass
clock-report (own)             fail: insertion 520.0 ps, skew 238.6 ps at SS; 354.8 ps, 167.4 ps at FF
latency (own)                  pass: 4 cycles for all 20 banks, every stage with positive slack at SS
slvt-share (own)               pass: 14.2% of 73,893 cells
check-floorplan (own)          pass: utilization 46.00%, 13,380 scan flops, signal layers M2 to M7
views                          built: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC
=============================  =====================================================================

Two lines of the command::

   fail setup/func/SS: -0.023316 ns (at least 0), lease_data[95] to u_learn_unit.cmd_ready$_SDFF_PN0_/D; 2 of 30258 endpoints miss
   fail hold/func/FF: -0.020448 ns (at least 0), u_learn_unit.op_word_q[72]$_DFF_P_/QN to u_ctl_regs.cmd_data[96]$_SDFFE_PN0P_/SI; 9 of 30256 endpoints miss

The LVS miss was in the streaming, not the layout: where a wire's first or last segment is shorter than its
extension, KLayout's DEF reader joins the wire into one path whose inner points lose their extension. The stream
script now adds back each segment of such a path (commit 63eeb5a), which covers all 18 places on this layout and
changes nothing else.

The routing check finds minimum-area and corner-spacing markers that the router's own final count (0) did not show,
and the DRC deck finds V1 enclosure and corner-spacing markers in the spine. The routing stage's database holds
138,551 minimum-area patches, and the ECO stage's none: ``extract_parasitics`` strips the patches from the wires it
reads, and the ECO stage wrote its database after its last extraction. A count on the routed database before and
after the call::

   final.odb: rects 138551
   after check_antennas: rects 138551
   after fill: rects 138551
   after extract: rects 0

The stage now writes its database before extracting (commit eb6ddd9). The run wrote runs/signoff.csv
(``--record``).

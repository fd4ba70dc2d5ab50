Incremental ECO with the router's patches kept
==============================================

Runs eco-01 and eco-02 stopped because the detailed route on top of the existing wires started with about 900,000
markers. Run signoff-03 then showed that ``extract_parasitics`` strips the router's minimum-area patches from the
wires in memory, and the ECO stage extracted before its repair. The incremental route therefore started on wires
without their patches. This run tried the incremental route again on the routed database of run signoff-04 (before
its ECO), with a scratch copy of the ECO stage that reads a SPEF written by a separate session instead of
extracting, and that takes the wires off only the nets whose pins changed. Six threads.

The repair was the same as in signoff-04 (1,549 cells added or resized), and 1,429 nets were rerouted. One untouched
net lost its pin access next to a new cell, and its wires were taken off for a second route, as the tool notes
advise::

   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.g_context\[5\].key\[5\]$_DFF_P_/SE does not have access point
   nets without pin access rerouted: 1

=====================================  ===========================  ===========================
figure                                 eco-02 (patches stripped)    this run
=====================================  ===========================  ===========================
markers at 20% of the first pass       898,004                      606
markers after the first pass           not reached                  3,895
markers after the second pass          not reached                  1,201
=====================================  ===========================  ===========================

During the third pass a second untouched net lost its pin access (``u_learn_unit.op_word_q[46]$_DFF_P_/D``), and
the route started again from its first pass, which counted 3,509 markers at 80% when the run was stopped at the end
of the session. The route falls where it had diverged, so the incremental ECO can keep the wires of every untouched
net, and with them the slack that a full reroute moved by up to 40 ps, but each pin-access stop costs a restart.
The route had not ended, so its timing and the sign-off checks on it were not measured. Next: the ECO stage takes its
parasitics from a separate extraction and reroutes only the touched nets, with the pin-access retry.

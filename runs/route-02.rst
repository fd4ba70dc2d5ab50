Second full pass: per-bank stations to a routed database
========================================================

This pass took the placement of run flow-04 (commit 89fa757, per-bank station rows) through the back-end stages
with eight threads: ``make final BUILD=build/flow-r2 BUILD_BACKEND=build/backend-r2``, with the scan stitching fix of
the same session. The ECO stage was left out, because its detailed route diverged in run eco-01; the routed and
filled database was streamed as it stood (``flow/finish.tcl`` and ``flow/stream.py`` run by hand on a copy of
``final.odb`` as ``eco.odb``).

The detailed router ended clean::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 04:07:32, elapsed time = 00:34:21, memory = 21510.18 (MB), peak = 23270.81 (MB)

===========================  ================  ================
figure                       route-01b         route-02
===========================  ================  ================
placement                    flow-02           flow-04
SS setup WNS (extracted)     -16.8 ps          -15.9 ps
SS setup TNS                 -36.5 ps          -15.9 ps
SS hold WNS                  -31.8 ps          -23.4 ps
FF hold WNS                  -25.3 ps          -23.1 ps
router markers               1                 0
global route overflow        0                 0
instances without fill       86,608            90,355
===========================  ================  ================

The one setup miss at SS is the enable of one context's clock gate in lane 1
(``g_lane[1].u_lane.g_context[5].u_payload_gate.u_icg/ENA``, -15.9 ps). The hold misses are on three address pins
of rb4 (-23.1 ps) and on scan-in pins of bank return registers (-17.1 ps), where the clock arrives at the macro
and the flops later than at the stations. These are the work of the ECO stage, which must first route without
diverging.

The clock tree is the stock one of run cts-01 and misses its targets in the same way; the planned trunk from the

The routed layout is ``doc/images/sav_routed.png``.
northwest corner is not built yet.

Probe wire-01: clock chains of 0.16 um wires on M6 and M7
=========================================================

``scripts/wire_probe.tcl`` adds three chains of SLVT BUFx16f stages to release 1.1's routed database (``route.odb``
of its build), driven from the root's net and laid as an L along the north edge and down the east edge. One chain has
minimum-width wires at about 94 um stages, two have a non-default rule of 0.16 um width and 0.064 um spacing on M6 and
M7, at about 94 and 112 um stages. The chains' nets are typed as clock nets, so that the global router keeps them to
the clock layers M6 and M7. The script routes them incrementally, extracts the whole block and reads the stage delays
at SS with the functional constraints. It ran at three threads from 14:56 to 15:50 on 2026-12-28, commit 70850ee with
the script as committed after it, and an earlier run of the same commands gave the same delays.

::

   markers: 0
   min100     total  561.4 um   185.6 ps  0.331 ps/um
   wide100    total  561.7 um   203.7 ps  0.363 ps/um
   wide140    total  562.2 um   179.9 ps  0.320 ps/um

=============================  ===============  ================  ====================
chain                          stage length     stages 4 to 6     per micrometre
=============================  ===============  ================  ====================
minimum width                  93.4 to 93.7 um  29.3 to 29.5 ps   0.313 to 0.315 ps/um
0.16 um                        93.6 to 93.9 um  29.3 to 30.2 ps   0.313 to 0.322 ps/um
0.16 um, longer stages         112.0 to 112.3   32.7 to 33.1 ps   0.291 to 0.295 ps/um
=============================  ===============  ================  ====================

The wide wire gains nothing at the same stage length and about 7% per micrometre at 112 um stages. Applied to the
sixth tree's line (specification, section Lines from the root), this is about 11 ps, which would bring its budget at
mean stage delays to the gate of 325 ps with no margin, so no tree was built from it.

Not checked: the layer report of the probe's wires came out empty for the minimum-width chain and near zero for the
wide ones, so the layers that the router gave them are not confirmed. The first stages of each chain are slower
(36.6 to 42.0 ps) behind the root's net, and the minimum-width chain reads 0.313 ps/um against 0.365 to 0.381 ps/um
for the chains of the tree measured in run clock-07; neither difference is explained.

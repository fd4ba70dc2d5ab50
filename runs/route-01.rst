First route
===========

The first route starts from the first clock tree (cts-01). Signals and clocks route on M2 to M7, and M8 and M9 carry
only the grid. The global router derates M2 by 0.5, M3 by 0.35 and M4 to M7 by 0.2, which leaves room for pin access
on the two lowest layers while the placement estimate used at most 23% of M3.

Global route
------------

The router needed all 30 of its extra iterations and ended without overflow::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   Total         12822501       2299854           17.94%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:07:34

On the global routes, SS setup fell from +5.9 ps after the tree to -42.4 ps. The worst endpoint was
``u_verdict_egress.spare_data[0]``, and the worst hold endpoint ``we_in`` of the host bank 2 SRAM. Repair on the global
routes, with the tree's non-default rules taken off first, fixed 66 setup and 290 hold endpoints.

===========================  ===============  ==============
item                         global route     after repair
===========================  ===============  ==============
SS setup WNS                 -42.4 ps         -3.0 ps
SS setup TNS                 -1,354 ps        -3.0 ps
SS hold WNS                  -16.7 ps         -2.8 ps
FF hold WNS                  -17.3 ps         -12.1 ps
buffers added                                 151 (slew), 306 (hold)
===========================  ===============  ==============

The last figures are taken after legalization and the incremental global route, which is why they are worse than the
repair's own end (+1.3 ps setup, +5.0 ps hold).

First attempt
-------------

The first attempt stopped after this repair, before any database was written, because the detailed router no longer
takes its layer options::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

The layers now come from ``set_routing_layers`` alone, and the database is saved after the repair on the global routes.

Detailed route and fill
-----------------------

The detailed router took 44 minutes on six threads (17.4 GB at its peak). It fell from 23,928 markers after the first
pass to one by the 21st iteration, and that one stayed to the 64th::

   violation type: Metal Spacing
   	srcs: net:VSS net:net7000
   	bbox = (164.9520, 158.1890) - (164.9700, 158.2030) on Layer M3

=======================  ==============
item                     value
=======================  ==============
wire length              1,311,021 um
vias                     868,167
router markers           1
antenna violations       0
standard cells           65,914
SLVT share               8.7%
=======================  ==============

Fill then stopped, because the rows hold cells of three Vt and each needs fillers of its own::

   [ERROR DPL-0050] No fillers found for RVTN.

The stage now places FILLER and FILLERxp5 of L, R and SL. The fill was rerun on route.odb alone.

Timing on the extracted routes
------------------------------

The final netlist and the SPEF were written from the filled database, and the SPEF was read back for each corner.

=======================  ==============  ==============
item                     SS              FF
=======================  ==============  ==============
setup WNS                -16.8 ps        +150.5 ps
setup TNS                -36.5 ps        0
hold WNS                 -31.8 ps        -25.3 ps
=======================  ==============  ==============

The setup misses are four clock-gate enables in lane 0 (``g_context[7].u_payload_gate`` the worst). Of the ten worst hold
misses, seven are SI pins of host bank return registers, two are learn unit registers and one is the write enable of
the ``g_range[4]`` SRAM. The
report also lists pins over their slew limit (up to 377 ps against 320 ps).

The project's clock check on the routed database, with the extraction read back for each corner:

=======  ==============  ==========  ==========
corner   insertion       skew        limits
=======  ==============  ==========  ==========
SS       511.3 ps        240.9 ps    350, 80
FF       346.4 ps        164.7 ps    350, 80
=======  ==============  ==========  ==========

A first reading of the same check, with ``extract_parasitics`` alone and no SPEF read back, gave 304 ps at SS, so
that session had annotated only one corner. The check and the ECO stage now read the SPEF for each corner.

ECO attempt
-----------

The ECO stage was started on final.odb with the SPEF read back for each corner. Its repair fixed the four setup
endpoints (+9.2 ps on its own estimate), buffered 32 nets for slew and added 707 hold buffers, and 724 nets lost their
wires. Its detailed route then diverged, and it was stopped by hand::

   Completing 40% with 2048209 violations.

The cause was not found. The router had new guides for the 724 nets only, and how it treats the kept wires of the other
nets in that case was not checked. eco.odb is for now a copy of final.odb, and final.gds, final.v and the SPEF come from
it.

Open
----

The last setup, hold and slew misses and the spacing marker stand until the ECO routes cleanly. The clock limits are
missed as after the tree. The kit's DRC deck and the LVS trace have not been run on final.gds.

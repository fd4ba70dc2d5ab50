Lost pin access in the ECO stage's route, and the routing stage's M3 marker
==========================================================================

The ECO stage's incremental route stopped on lost pin access in runs clock-05 and clock-06, and on run clock-06's
routing trial the routing stage ended with one M3 spacing marker where signoff-10 had none. Both were traced on the
databases of that trial (``route.odb``, ``final.odb`` and ``eco_global_route.odb``, the last written by the ECO stage
just before its detailed route), with four threads on cores 8 to 11 on 2026-12-28.

::

   [ERROR DRT-1231] Pin g_host\[1\].u_bank.bank_data\[52\]$_DFF_P_/SI does not have access point
   markers after each pass: 3182, 209

Lost pin access
---------------

The pin is the scan input of an SDFHx1 placed MX at (188.082, 129.330) um; its net ``_13030_`` kept its wire. Around
the flop the three databases were compared with odb, and none of the suspected changes is there:

========================================  ===================================================================
candidate                                 finding
========================================  ===================================================================
new or resized cell beside the flop       none within 3 um; the nearest new cell is a delay stage 1.4 um west,
                                          behind another flop; only fillers were removed
legalized move                            the flop and every neighbour keep origin and orientation
kept wire, via or patch on the pin        the 157 shapes within 0.3 um of the pin are the same in all three
the pin's net unrouted beside kept ones   ``_13030_`` and its neighbours all kept their wires
========================================  ===================================================================

The pin access data did not change either: the same access pattern and preferred access point in all three, and
the ECO stage's own pin access step reports no pin without access.

The pin is an M2 strap from x = 188.549 to 188.672 um, with access points at 188.577, 188.613 and 188.649 um. The
kept wire reaches it as two paths that meet at x = 188.670 um, 2 nm inside the strap's end:

::

   M2 (188.649, 129.483) to (188.670, 129.483)    starts at an access point
   M2 (188.670, 129.483) to (189.225, 129.483)    starts 2 nm inside the end of the strap

The gcells are 0.570 um wide, and 188.670 um is the line between columns 330 and 331. The detailed router works in
windows of seven gcells, shifted by two and five gcells in its second and third passes, and 331 = 7 x 48 - 5 is a
window edge of the third pass. The window east of that edge holds the second path and 2 nm of the strap but none of
the pin's access points, so when it rips the net up it cannot connect the pin again, and the route stops in its third
pass. The offsets are taken from where the stops occurred and not from the router's source, but every point below
agrees with them.

A scan for kept wires with a point on a pin in a gcell that holds none of that pin's access points finds, on
``eco_global_route.odb``:

==============  ==========  ==========  ============================================================
run             nets found  clock nets  pin of the recorded stop
==============  ==========  ==========  ============================================================
clock-06        24          0           ``g_host[1].u_bank.bank_data[52]/SI``, among them
clock-05        23          0           ``g_range[5].u_bank.bank_data[72]/SI``, among them
==============  ==========  ==========  ============================================================

All are scan-input (19) and scan-enable (5) straps of SDFHx1 flops, and every point lies on a gcell line whose column
is 2 or 5 modulo 7, the window edges of the third and second passes.

The fix takes the wires off these nets with the changed ones, in the ECO stage and in its hold pass
(``off_access_nets`` in ``flow/eco_route.tcl``), so that the router connects them again at an access point. The scan
reads every access point of every cell pin in all its patterns; it cannot read the router's patches, so it can miss
a net but does not add one whose access points are all in the point's gcell. It takes about 90 s. From clock-06's
``eco_global_route.odb`` with the change (four threads, the first 40 minutes beside another run on the same cores):

===============================  ==========================================  ======================================
figure                           clock-06 as recorded                        with the change
===============================  ==========================================  ======================================
nets rerouted                    2,386                                       2,410 (24 more, no clock net)
markers after each pass          3182, 209, stop on DRT-1231                 3192, 210, 166, 9, 5, 5, then 1 for 18
DRT-1231                         third pass                                  none
time                                                                         94 s selection and global route,
                                                                             46 min detailed route
===============================  ==========================================  ======================================

The one marker left is the routing stage's own M3 marker below, drawn again at the same place.

The M3 marker
-------------

::

   violation type: Metal Spacing
   	srcs: net:VSS net:net7131
   	bbox = (154.1520, 154.9970) - (154.1700, 155.0110) on Layer M3

The VSS shape is the M3 landing of a grid via stack from the M2 rail at y = 154.980 um to the M9 strap, whose M3 bar
spans x = 154.095 to 154.465 um and reaches y = 154.997 um. ``net7131`` is a branch of the scan enable. It leaves the
SE strap of ``g_host[1].u_bank.bank_data[193]`` with a VIA23 at (154.161, 155.025), whose M3 enclosure starts 14 nm
above the bar, where M3 needs 18 nm. In release 1.1 the flop, stack and net are the same, but the net left the strap
on M2 to x = 154.629 um, east of the stack; in clock-06 that M3 track is taken by two other nets, and the router went
up over the stack and kept the marker from pass 29 to its last pass. The ECO stage reroutes the nets of the routing
stage's markers, but a route of ``net7131`` alone put the via back at the same point.

The routing stage therefore, when markers remain after its detailed route, keeps each grid shape of a marker out by
the layer's spacing, takes the wires off the markers' signal nets, routes again and removes the keep-outs. In a
local check from ``route.odb`` in a fresh session, with an M3 keep-out of nearly the same extent, the route went 8, 2,
2, 2, 0 markers in 42 minutes on four threads, and the via moved to (154.017, 155.025), 69 nm clear of the stack. On
``route.odb`` the stage's selection picks exactly that keep-out and ``net7131``.

Not checked here
----------------

- The whole ECO stage with the change from ``final.odb``, its hold pass and the clock figures after it: these are in
  the closing run signoff-12, which left the M3 marker (run signoff-12).
- The routing stage with the change: its second route runs in the same session as the first, where the local check
  ran it in a fresh one (closing run signoff-12).
- DRT-1231 itself was not produced again from the same database: a reproduction was ended in its second pass for lack
  of memory, with its first two passes equal to the recorded ones. The closing run signoff-11 produced it again at
  the same pin and pass (run signoff-11).

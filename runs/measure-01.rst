Measurement measure-01: where release 1.2 spends its cells and power
====================================================================

Release 1.2 (commit 5d0b69d) left 17,209 repair buffers among its 70,381 routed cells and drew 132.4 mW on the
workload. These tables take that apart on the release's own build, with no change to it, so that each recovery
measure can be costed before anything is built. Each table is written by a script of its own, which fails on a
missing input, an unparsed value or an empty result (``scripts/power_classes.py`` was seen to fail on a row with
an unparsed power and on a table without its ``total_w`` column):

.. list-table::
   :header-rows: 1

   * - table
     - script
     - input
   * - ``measure-01/power_classes.txt``
     - ``scripts/power_classes.py``
     - sign-off's per-instance power table and report
   * - ``measure-01/scan_hops.tsv``, ``measure-01/scan_hops_summary.txt``
     - ``scripts/scan_hops.tcl``
     - ``final.v``, ``final_fast.spef``, chain file
   * - ``measure-01/tap_stages.tsv``
     - ``scripts/tap_stages.tcl``
     - ``final.v``, both SPEFs, ``eco.def``
   * - ``measure-01/port_registers.txt``
     - ``scripts/port_registers.tcl``
     - ``eco.odb``, ``final_slow.spef``

The scan hop table keeps, for each of the 13,306 hops, its chain and position (the flops are those of the chain
file at that position), whether launch and capture share a leaf, a tap or neither, the skew between the two clock
arrivals, the hold buffers on the hop, its hold slack at FF in shift mode and the slack without those buffers.
``scripts/delay_cells.tcl`` times the kit's hold buffers against BUFx2 on a scan input.

Power
-----

Sign-off's ``power_mw`` adds the stated power of each macro to the macros' own Liberty power, so the 132.4 mW is
102.9 mW of macros (56.5 mW from their Liberty views and 46.4 mW stated) and 29.4 mW of standard cells. The cells
are what a layout can change, and 4.4 mW of them must go to reach 128.0 mW.

::

   class                                cells  internal switching  leakage    total  share
   clock tree, delay                      643     2.142     0.553    0.010    2.705   9.2%
   clock tree, leaf                       298     2.150     1.959    0.012    4.121  14.0%
   clock tree, tap                        145     1.210     1.530    0.005    2.744   9.3%
   clock tree, all parts                 1255     7.016     5.222    0.035   12.273  41.7%
   clock gates                            744     0.755     0.390    0.036    1.181   4.0%
   hold buffers                          8509     0.224     0.184    0.001    0.409   1.4%
   placement repair buffers              6778     0.321     2.065    0.013    2.399   8.2%
   registers                            13306     9.266     0.678    0.036    9.980  33.9%
   logic                                37850     1.539     1.295    0.079    2.913   9.9%
   cells, all classes                   70381                                29.426

The clock tree is the largest class, ahead of the registers, whose 9.98 mW is almost all the internal power of
13,199 LVT SDFHx1 flops at their clock pins. The 8,509 hold buffers draw 0.41 mW, so they cost cells far more than
power, and the 643 delay stages of BUFx6f draw 2.7 mW, 4.2 uW each.

Scan hops
---------

::

   relation     hops hold_buffers buffered_hops no_buffer_needed buffered_not_needed worst_without
   leaf         5472          148           148           5472                148           9.7
   tap          4335         1703          1690           4286               1641          -0.6
   taps         3482         5167          2540           1704                762         -47.4
   port           17           20             9             11                  3         -32.4

7,038 of the hold buffers sit on scan hops. A hop between two leaves of one tap needs at most 0.6 ps more than it
has without a buffer, and no hop whose capture clock is no later than its launch needs one (1,195 hops, 15.1 ps at
worst without buffers). The 1,641 buffers on tap hops that the final extraction shows as unneeded were laid by repair on earlier,
estimated timing; which pass laid them was not traced. The slack without buffers is an estimate that errs low: without them the launching flop drives
more wire (2.2 ps more clock to QN on a buffered hop on average). The shift mode is timed with the scan enable held
at the flops' SE pins, because with it held at the port OpenSTA's own session propagates no clock through a clone
whose test enable is then constant, and 8,159 endpoints, among them the scan inputs of every gated register, go
untimed. Sign-off times them (its worst shift hold path of release 1.2 ends at a gated bank register), and so does
this table; the shift excerpts of ``scripts/worst_paths.tcl`` do not, which is listed as a weakness.

Delay stages
------------

Each tap was taken alone and its stages removed from the tap buffer outwards while its launched paths to other
taps kept 5 ps of hold at FF in both modes and its captured paths 15 ps of setup at SS. 167 of the 643 stages could
go, 75 of them in front of register taps, which are held by hold (a median of 15.4 ps to other taps at FF), and 92
in front of SRAM taps, which launch with 139 to 185 ps. Within the 80 ps skew limit, 139 stages (0.62 mW) remain
removable. The hold slack between taps is what hold repair made with the stages in place, so fewer stages would
cost hold buffers.

Port registers
--------------

::

   group         dir ports regs  distance um           port slack  register slack
   desc_in       in     98   98     1.9   15.3   55.8      352.4      139.9
   lease_in      in     97  142    51.8   73.2  104.3       26.6      176.6
   verdict_out   out    33   33   227.7  233.2  237.6       25.4       34.5
   verdict_ready in      1   70   228.4  235.0  249.7       34.5       25.4

The verdict output registers sit in the spine at x 157 to 165 um, 227 to 234 um west of the east edge, and not at
the east end of their row gap as the specification says. Each output path carries 3 or 4 buffers and 243 to 326 um
of wire.

Not checked
-----------

The slack without hold buffers does not re-time the flop with its new load. The tap stage counts use late
arrivals, about 10% above the early ones that hold launch and setup capture see, so they err low. None of these
tables has been made on a build other than release 1.2's.

Timing-driven placement
=======================

This pass placed the RTL as it stood after the SEC-DED modules were rewritten, with the same floorplan and grid as the
first pass.

======================  ==========
item                    value
======================  ==========
cells                   54,560
flops                   12,736
buffers                 5,416
clock gates             58
SLVT share              13.1%
standard-cell area      7,429 um2 (Liberty), 8,119 um2 (LEF)
die                     389.826 x 311.850 um
utilization at start    46.02%
======================  ==========

Cause and fix
-------------

In the first pass the timing-driven placement after the scan swap never ran::

   [INFO GPL-0156] Identified all instances as placed. Skipping incremental mode

The incremental mode skips a design whose cells are all placed, which every cell is after the first global placement.
The second pass now starts Nesterov placement from those places (``-skip_initial_place -timing_driven``), and repairs
the design inside its timing iterations.

The early sign-off check on the global placement then showed two faults in the constraints. The hold false paths into
the first synchronizer stages also covered the stage's own synchronous reset, a path inside one clock, so each
exception now starts at the foreign clock. Every port needs a driver, and a delay in both modes, that a
``[[timing.port]]`` entry gives. The locked limits give them for the four stream groups in ``func`` only, so the
block's own sign-off configuration must add entries for ``core_clk``, ``mgmt_clk``, both resets and ``scan_*`` in
both modes, and for the stream groups in ``shift``. With such entries, the early run passed lock, placement,
constrained, exceptions and sdc::

   PASS  constrained  19 of 19 items passed, 65 s
   PASS  exceptions   3 of 3 items passed, 65 s
   PASS  sdc          21 of 21 items passed, 66 s

Results
-------

=====================  ==============  ==============
figure                 first pass      this pass
=====================  ==============  ==============
SS setup WNS           0.0 ps          +58.0 ps
SS setup TNS           0               0
FF setup WNS           +228.2 ps       +222.3 ps
FF hold WNS            +10.0 ps        +10.0 ps
repair buffers         7,530           8,340
instances              82,797          78,176
global route overflow  not measured    0
=====================  ==============  ==============

The ten worst setup paths at SS run from the ``verdict_ready`` input to the verdict output registers
(``u_verdict_egress.verdict_data[1]``, +58.0 ps, and ``spare_data[5]``). Global routing, with the ideal ``core_clk``
net left out, needed ten extra iterations and ended without overflow::

   M3             2475784        563002           22.74%             0 /  0 /  0
   Total         13258285       2084192           15.72%             0 /  0 /  0

The two passes ran on different RTL, so the change in WNS is not all due to placement.

Failed or unchecked
-------------------

The report step stopped on a garbled flag (STA-0563) because the script changed on disk while the run was still reading it. The
figures above come from the same report commands run afterwards on the saved ``placed.odb``, and a full rerun of
``make place`` (flow-03) gave the same figures. Hold was repaired against
ideal clocks, and the shift mode was not timed in the flow. Most bank logic sits in the spine rather than in the pin
channels beside its macros.

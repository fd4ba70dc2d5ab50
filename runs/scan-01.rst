Scan chains stitched by location
================================

The chains were stitched on the timing-driven placement, where every flop is already its scan twin and each SI pin
still joins the flop's own D net.

Chains
------

The 12,643 core_clk flops are cut into 16 strips of equal count from west to east, one chain to a strip. A chain runs
down the west half of its strip and back up the east half, taking four flops at a time across, so that both ends lie
toward the scan pins on the north edge. The 93 mgmt_clk flops form chain 16 alone. Every synchronizer's first stage is
followed in its chain by the second stage that it drives, so its output still feeds only that flop and no chain ends on
it. The RTL's tie cell on ``scan_out`` was removed, its 17 port buffers now take the chain ends, and each ``scan_in``
got a new input buffer.

::

   removed tie cells: 1
   chain lengths: 790 790 791 790 790 790 790 791 790 790 790 790 790 791 790 790 93
   flop-to-flop scan wiring: 38294 um

==========================  ============
item                        value
==========================  ============
chains on core_clk          16, 790 or 791 flops
chains on mgmt_clk          1, 93 flops
flop-to-flop wiring         38,294 um
HPWL after stitching        1,119,069 um (+3.3%)
legalization displacement   0.4 um at most
==========================  ============

Unchecked
---------

No shift simulation has been run on the chain list yet. The chains invert at every stage, because the scan flop has
only QN.

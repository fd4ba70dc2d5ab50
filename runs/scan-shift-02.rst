Scan shift with a clock-to-output delay in the flop models
==========================================================

In the closing run signoff-10 (commit cb0da72), the own check scan-shift failed on the routed netlist of the fourth
clock tree: chain 3 was right up to position 94 and wrong from position 95 on, 400 mismatches in all. Sign-off's timing
of the shift mode, with its hold checks at SS, TT and FF, was met on the same build.

Cause
-----

The check simulates the netlist in Icarus with the kit's cell models, which have no delay, and the clock tree in this
simulation has none either. Every clock pin sees the edge at the same time, but in an order set by the number of cells
on its path. The flop at position 94, ``g_host[2].u_bank.bank_data[38]``, is clocked through 10 cells (four trunk
stages, a splitter, a feed buffer, two delay stages, its tap and its clock gate), and the flop at position 95,
``g_lane[1].u_lane.g_context[3].tag[10]``, through 16 (one trunk stage, a splitter, three feed buffers, nine delay
stages, its tap and a clock gate clone). The first flop's new output reached the second's scan input before the edge
did, so the second took the new bit instead of the old one. On release 1.0's tree the check passed; whether its
chains had such a pair that happened to be ordered the safe way was not examined.

Change
------

``scripts/scan_shift.py`` (commit in ``runs/runs.csv``) gives the output buffer of each flip-flop model a delay of
100 ps in the copies of the models that it compiles; latches, clock gates and every other cell keep no delay. Every
flop's new value then comes after all the edges of a cycle, which is what the shift mode's hold checks establish for the
real delays. The script fails when it finds no flip-flop output to delay.

Result
------

On signoff-10's build (``final.v`` with the physical cells left out, ``scan_chains.txt``), with the changed script, on
three cores in 2 minutes 49 seconds::

   scan_shift: 17 chains, 13306 flops, 850 shift cycles: pass

With the second and third flops of chain 0 listed in each other's place (``tests/cases/scan_swap.awk``, as ``make
scan-shift-bad`` does) it fails as it should::

   SCAN flop 2 of scan_in[0] holds the wrong bit
   SCAN FAIL 2 mismatches
   scan_shift: 17 chains, 13306 flops: fail

The check no longer sees a race of the clock tree in the simulation; hold in the shift mode is judged by sign-off's
timing alone, as before.

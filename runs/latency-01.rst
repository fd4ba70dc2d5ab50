Bank read latency on the clock-tree database
============================================

The own latency check (``scripts/bank_latency.tcl``) ran on the database after the first clock tree (run cts-01),
with placement parasitics at SS and propagated clocks. For each of the 20 banks it finds the four register edges of
a read (request register to the bank's stations, stations to the macro's input pins, macro to the bank return
register, bank return register to the requesters' return registers) and their worst setup slack. A stage with no
path from the register before it would mean a missing or an added register.

========  ======  ==============  ============  ===============  =============
bank      cycles  station (ps)    macro (ps)    bank reg (ps)    return (ps)
========  ======  ==============  ============  ===============  =============
fm0       4       582.2           108.5         652.0            472.7
hb3       4       446.5           211.5         529.3            371.4
hb5       4       605.0           312.4         729.6            285.1
rb7       4       616.1           108.5         548.0            438.4
========  ======  ==============  ============  ===============  =============

All 20 banks return in 4 cycles against the 7-cycle bound, with positive slack at every stage (the full table is in
``build/latency/cts_slow.txt`` of the run). The same check against a bound of three cycles (``make latency-bad``)
fails as it should::

   bank_latency: 20 banks over the 3-cycle bound, broken or with negative stage slack

The station registers of all banks of one table were merged by synthesis into one set per requester, because they
hold the same request; the stage slacks above include that. Not yet run on the routed database with extracted
parasitics.

Lane count from the first synthesis
====================================

The RTL of every unit was synthesized by the project's flow (``make synth``, slow corner, LVT, RVT and SLVT) with
``NUM_LANES`` at 1, 2 and 3, to set the lane count to the value nearest to 50,000 cells. The 1- and 3-lane runs used
copies of the RTL with only the package constant changed; the 2-lane figures are those of run flow-02.

=====  ======  ==========  ==========  =================
lanes  cells   flip-flops  buffers     cell area (um2)
=====  ======  ==========  ==========  =================
1      39,422  9,791       4,180       5,291
2      54,560  12,736      5,416       7,429
3      71,630  15,704      8,212       9,733
=====  ======  ==========  ==========  =================

Two lanes come nearest (4,560 over the aim, against 10,578 under with one lane), and two lanes are also the fewest
that reach the throughput target. ``NUM_LANES`` stays at 2.

Each lane adds about 16,000 cells, against the 12,000 that the plan budgets, and the bank logic is about 13,000
against 5,000: 3,228 bank return flops and as many gates that zero the write data during the table clear. The
difference is recorded; no logic was added or removed to reach a size.

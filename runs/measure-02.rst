Measurement measure-02: clock power of the registers by gate
=============================================================

The registers draw 9.98 mW of release 1.2's 29.4 mW of cell power (run measure-01), almost all of it at their clock
pins. This table costs an RTL change to clock gating, on release 1.2's build with no change to it.
``scripts/register_gating.py`` traces the clock of every flop in the routed netlist to its clock gate, groups the
flops by gate and RTL register, and reads their power from sign-off's per-instance table and their clock, data and
enable rates from the workload's per-pin activity, the same activity that sign-off's power item applies. It fails on
a missing file or column, an unparsed activity or power line, a flop whose clock it cannot trace, and an empty table,
and it was seen to fail on a power table without its ``total_w`` column. The table is
``measure-02/register_gating.txt``.

Findings
--------

A flop clocked every cycle draws 1.227 uW at its clock pin (a fit over the 13,199 LVT SDFHx1, R² 0.998), which is
8.31 of their 9.24 mW of internal power. 7,447 flops sit below the 58 clock gates of the RTL, and 5,768 core flops
are clocked every cycle, with 7.96 mW of register power and the 298 leaf buffers (4.12 mW) that drive them. Most of
these load only on a condition that the RTL already has, and on the workload some never load at all.

::

   change                flops  gates  ICGs   reg_mW  TOTAL_mW   flat_mW  conserv.
   A group table           704      2    71    0.885     1.224     0.968     0.948
   B lane contexts        1560     48   168    1.919     2.451     1.976     1.840
   C counters              288      9    36    0.362     0.441     0.360     0.328
   D bank stations         688     80    96    0.853     1.074     0.881     0.805
   E verdict queues        256      8    32    0.315     0.389     0.319     0.289
   F ingress               291      3    30    0.417     0.338     0.286     0.225
   G control path          462      9    51    0.580     0.789     0.628     0.608
   H return split          434      4    44    0.689     0.382     0.265     0.382

The saving counts the flops' clock power for the cycles their new enable is off, the leaf buffers that the gated
flops no longer need, and the cost of the new gates' clones. The conservative column keeps the leaves' fixed power.
Gating A, C, E and G (1,710 flops in ``group_table``, ``ctl_regs``, ``ctl_port``, ``verdict_egress`` and
``verdict_queue``) saves 2.2 to 2.8 mW. Each of these enables is the same-cycle load condition of the register,
so the latency does not change. The group table's and the control path's enables are never on in the workload's
window, which has no commit and no register traffic, so their saving holds for this workload only. The lane
pipeline registers load on 97 to 100% of cycles and gain nothing.

Not checked
-----------

No RTL was changed and nothing was synthesized or placed. The figures assume one clone to ten flops, as the tree
stage clones, and an even load across the twelve contexts of a lane.

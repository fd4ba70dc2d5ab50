Per-bank stations
=================

Run flow-02 placed the design with the station rows of all 20 banks merged into one set of registers. The netlist
of that run holds 16 ``station_row`` flops for the four flow banks and 28 for the eight range banks, and none for the
host banks, whose rows yosys merged with the range banks' (all hold ``req_row[7:0]`` of the same requester one cycle
later)::

   16 \g_flow.u_bank.station_row$_DFF_P_
   28 \g_range.u_bank.station_row$_DFF_P_

The plan places the stations beside their bank, so that the arbitration cycle drives only local wires to the macro
pins. With merged rows that cycle carried a wire from one register to every macro; the per-bank latency check on the
first clock tree showed 108 ps of slack on that stage at fm0 and rb7. Commit 89fa757 loads each station row only with
its own request, which keeps the banks' rows apart. The run below is ``make place BUILD=build/flow-r2`` on that
commit.

======================  ===============  ===============
figure                  flow-02          flow-04
======================  ===============  ===============
cells after synthesis   54,560           57,254
flops                   12,736           13,380
SS setup WNS            +58.0 ps         +132.8 ps
SS setup TNS            0                0
FF hold WNS             +10.0 ps         +9.9 ps
repair buffers          8,340            8,543
instances with taps     78,176           80,974
global route overflow   0                0
======================  ===============  ===============

The worst setup paths at SS now end at the verdict output registers (``u_verdict_egress.verdict_data[12]``,
+132.8 ps), from ``verdict_ready``. The station fix costs 644 flops and their load enables. Clocks are still ideal in
this run, and the die grew with the cell area to 391.2 x 312.9 um (46.00% utilization).

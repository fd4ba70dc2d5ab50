First pass on the RTL
=====================

The first complete RTL went through synthesis, floorplan, grid and placement with the functional constraints, repaired
at the slow and fast corners with ideal clocks.

Synthesis and floorplan
-----------------------

======================  ==========
item                    value
======================  ==========
cells                   54,823
flops                   12,720
buffers                 5,443
clock gates             58
SLVT share              12.3%
standard-cell area      7,446 um2 (Liberty), 8,117 um2 (LEF)
die                     389.826 x 311.850 um
utilization at start    46.02%
======================  ==========

Constraint names
----------------

The held request registers of the control port are named after the ``reg_`` outputs that they drive
(``u_ctl_port.reg_wdata[1]$_DFFE_PP_``), not after ``mgmt_wdata_q``, so the held-data bound matched only the
request level. The constraint now names ``reg_write``, ``reg_addr`` and ``reg_wdata``. With it, every path between
``core_clk`` and ``mgmt_clk`` falls in the path delay group::

   max_delay/setup group path delay
   u_ctl_regs.addr_q[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  966.24  119.69  846.55 (MET)

check_setup then named two unconstrained endpoints, the first stages of ``u_core_rst_sync`` and ``u_mgmt_rst_sync``,
whose only input is a reset pin with a bound but no arrival. Both reset pins now get a zero input delay against the
mean clock arrival, beside their bound and their hold false path.

Timing after placement
----------------------

=================  ==============  ==============
corner             before repair   after repair
=================  ==============  ==============
SS setup WNS       -137.1 ps       0.0 ps
SS setup TNS       -7,501 ps       0
violating ends     695             0
FF hold WNS        not reported    +10.0 ps
=================  ==============  ==============

The ten worst setup paths at SS start at ``u_group_table.rd_entry[11]`` and end at ``next_bank[2]`` of the lane 1
contexts (``g_lane[1].u_lane.g_context[8].next_bank[2]``). Repair added 7,530 buffers and left 82,797 instances with
the taps.

Unchecked
---------

Global routing for the congestion estimate was stopped after several minutes on the ideal ``core_clk`` net (5,243 pins),
so this pass has no overflow figure. The estimate now leaves out nets of over 1000 pins. The placement shows the
descriptor capture registers drawn out toward the west pins, while the plan keeps port registers at the spine.

Power grid bring-up
===================

The grid was brought up on a netlist that had the block's ports and its 20 SRAM macros but not yet its logic, so that
the floorplan, pins and grid were ready for the first synthesis.

First attempt
-------------

The first grid had M1 and M2 rails, M8 and M9 straps over the whole core, and stacks from M2 to M9. It stopped in
pdngen::

   [WARNING PDN-0178] Remaining channel (283.3920, 12.6810) - (307.8540, 17.0190) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M8 runs parallel to the rails. A stack from a rail to M9 cannot pass an M8 strap of the other net, so every rail
under an M8 strap was left without a via. The M8 straps were moved into the SRAM grid, where no rails run, and the core
keeps M1, M2 and M9.

Second attempt
--------------

With the core equal to the die, the VSS rail on the south edge lay half outside the die and lost all of its vias::

   [WARNING PDN-0195] Removing 25 via(s) between M2 and M9 at (261.2000 um, 0.0010 um) for VSS
   [ERROR PSM-0069] Check connectivity failed on VSS.

The core now sits four rows (1.08 um) inside the die, and the die alone keeps the 1.25:1 outline.

Result
------

=========  ===========================  ==================================
attempt    change                       check_power_grid
=========  ===========================  ==================================
1          M8 and M9 over the core      stopped by PDN-0179
2          M8 over the SRAMs only       VSS fails on the south edge rail
3          core 1.08 um inside the die  VDD and VSS connected
=========  ===========================  ==================================

Many PDN-0110 warnings remain where an M9 strap overlaps an SRAM pin edge by 8 nm and gets no via. They were not
counted against the grid. Static IR drop has not been analysed.

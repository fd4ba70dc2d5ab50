Greybull-SAV integration notes
==============================

The block is hardened flat as ``sav`` and is placed in the slot between the upstream MAC (west) and the packet forwarder (east). This page gives what chip integration needs beyond the ports and registers of the interface document.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 391.176 x 312.930 um (1.25:1), fixed at RTL freeze from 46% utilization (specification, section Outline at RTL freeze)
   * - ``desc_`` pins
     - west edge, middle band
   * - ``verdict_`` pins
     - east edge, middle band
   * - ``lease_``, ``ctl_``, ``mgmt_clk``, ``mgmt_rst_n``
     - south edge, under the spine
   * - ``core_clk``, ``core_rst_n``
     - north edge, within 20 um of the northwest corner
   * - ``scan_``
     - north edge, near the spine
   * - signal layers
     - M1 to M7; M8 and M9 carry the supplies
   * - supplies
     - ``VDD`` and ``VSS``, block pins on M9

Timing budgets
--------------

Port delays count from the mean clock arrival at the block's registers, at SS (0.63 V, 100 C) with 5% OCV. Every stream and control port is registered inside the block; the scan ports go straight to the first and from the last flop of their chains.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside budget, in and out
   * - ``desc_``
     - ``core_clk``, 1.0 ns
     - 400 ps
   * - ``lease_``
     - ``core_clk``
     - 450 ps
   * - ``verdict_``
     - ``core_clk``
     - 500 ps
   * - ``ctl_``
     - ``mgmt_clk``, 10 ns
     - 5 ns
   * - ``scan_``
     - both, 10 ns in shift
     - 300 ps in ``func``, 3 ns in ``shift``

``core_clk`` and ``mgmt_clk`` are asynchronous; the only crossing is inside the control port. Both resets are asynchronous inputs, each synchronized inside the block, and need at least 8 ``core_clk`` cycles and 4 ``mgmt_clk`` cycles of assertion. Mode ``shift`` runs both clocks at 100 MHz with ``scan_en`` high; the 17 scan chains are 16 of ``core_clk`` flops and one of ``mgmt_clk`` flops, and each chain inverts at every stage.

Power
-----

The IR-drop limit is 3% on each rail at the block level, counting 3.0 mW for each 256x256 macro, 1.8 mW for each 256x128 and 2.0 mW for each 2048x39. A chip-level grid that adds its own drop must share the limit with the block.

Hand-off views
--------------

``make views`` builds them from the routed database into ``build/backend/views``, and ``make signoff`` builds them after its checks.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``final.gds``
     - layout, cells as instances, streamed with the platform's layer map
   * - ``sav.lef``
     - abstract: outline, pins and blockages
   * - ``sav_slow.lib``, ``sav_fast.lib``
     - timing views at SS and FF, each written in a session with only that corner loaded
   * - ``final.v``
     - flat netlist, without taps and fillers
   * - ``sav_slow.spef``, ``sav_fast.spef``
     - extracted parasitics (the kit has one set of extraction rules, so the two hold the same values)
   * - ``sav_func.sdc``
     - the functional constraints as the timer resolved them after the tree
   * - ``func.sdc``, ``shift.sdc``
     - the project's constraints of both modes

The timing views count the driving cell that the constraints set on each input, the clock ports included, into their arcs, so a top level that times the block through them sees hold better than flat timing by about that cell's delay on the clock port. This was not measured on this block. Until the block is signed off, the README lists what is open. Figures that rest on the fakeram macros' typical-only Liberty are estimates.

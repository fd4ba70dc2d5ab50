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

``make views`` writes one file for each view from the routed database into ``build/backend/views``, and ``make signoff`` builds them after its checks. The views described here were made by release 1.0 (run release-1.0, commit e85fff3); those of run signoff-09 were the same, arcs included.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``sav.gds``
     - layout, cells as instances of the kit's cell layouts, streamed with the platform's layer map
   * - ``sav.lef``
     - abstract: outline, pins and the blockages of every layer the block uses
   * - ``sav_slow.lib``, ``sav_fast.lib``
     - timing views of the functional mode at SS and FF
   * - ``sav.v``
     - flat netlist without taps and fillers
   * - ``sav_physical.v``
     - flat netlist with taps and fillers
   * - ``sav_slow.spef``, ``sav_fast.spef``
     - extracted parasitics (the kit has one set of extraction rules, so the two hold the same values)
   * - ``sav_func.sdc``, ``sav_shift.sdc``
     - the constraints of each mode as the timer resolved them on the routed database, without port drivers
   * - ``func.sdc``, ``shift.sdc``
     - the project's constraints of both modes, with the sign-off driver on every input
   * - ``view_arcs_slow.txt``, ``view_arcs_fast.txt``
     - one setup and one hold arc of each timing view against flat timing, and the ``core_clk`` transition at each corner

Each timing view is written in a session with only its corner loaded, because with both corners loaded the fast view takes the slow clock-to-output and hides hold misses at the top level. The timing views and the resolved constraints are written from a copy of the constraints without ``set_driving_cell``, so every port has an ideal edge. The top level puts its own driver on each pin, and a driving cell in the constraints would be counted a second time in the view's arcs from that pin.

The views are compared with flat timing on the path from ``desc_valid`` to its first register. The path is timed at each corner with the same port constraints in two ways: through the view, in a top level that holds one instance of it, and flat, on the block's netlist and SPEF. Both carry BUFx2_ASAP7_75t_R on ``core_clk`` and ``desc_valid``, 400 ps and 0 ps of input delay and the uncertainty of the functional mode, and each is timed with the functional derates (0.95 early, 1.05 late) and without them.

.. list-table:: View minus flat slack on ``desc_valid`` to its first register, views written from the routed database of release 1.0 (run release-1.0, commit e85fff3)
   :header-rows: 1

   * - corner
     - check
     - with derates (ps)
     - without derates (ps)
   * - SS
     - setup
     - +24.8
     - +3.6
   * - SS
     - hold
     - +23.0
     - +0.9
   * - FF
     - setup
     - +14.6
     - +1.5
   * - FF
     - hold
     - +13.6
     - 0.0

Without derates the views agree with flat timing within a few ps. With them, the views read both setup and hold better than flat timing, by 13.6 to 24.8 ps, about 5% to 7% of the clock insertion delay, because ``write_timing_model`` leaves the derates out of the arcs. A top level that times the block through its views must therefore keep that margin at the block's ports, or time the block flat. The views of run signoff-04, which were written with the port drivers, read setup 29.9 ps and hold 19.5 ps better than flat timing at SS with the derates.

``core_clk`` is timed with BUFx2_ASAP7_75t_R driving the port, as in sign-off. On the routed database of release 1.0 (run release-1.0, the same as signoff-09's) that driver gives a late transition (10% to 90%) of 26.4 ps rising and 21.9 ps falling at SS, and 13.3 ps and 12.1 ps at FF (26.8, 22.2, 13.5 and 12.3 ps in runs signoff-04 and signoff-06). These are the slews of the port in a flat timing session with the block's SPEF, and the first trunk buffer sees the same edge within 0.1 ps. The insertion delay and skew in the README are measured with this edge, so the chip's clock spine must deliver ``core_clk`` with a transition no slower than these, or add the difference to the block's insertion delay. The timing views assume an ideal edge at the port.

Until the block is signed off, the README lists what is open. Figures that rest on the fakeram macros' typical-only Liberty are estimates.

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

``make views`` writes the views from the routed database into ``build/backend/views``, and ``make signoff`` builds them after its checks. The views and figures below come from the routed database of release 1.0 (run release-1.0, commit e85fff3).

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``sav.gds``
     - layout, cells as instances of the kit's cell layouts, streamed with the platform's layer map
   * - ``sav.lef``
     - abstract: outline, pins and the blockages of every layer the block uses
   * - ``sav_slow_late.lib``, ``sav_fast_late.lib``
     - timing views of the functional mode at SS and FF for maximum delays (setup), with late clock-to-output arcs
   * - ``sav_slow_early.lib``, ``sav_fast_early.lib``
     - timing views of the functional mode at SS and FF for minimum delays (hold), with early clock-to-output arcs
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
     - three port arcs of each corner's timing views against flat timing with the derates, and the ``core_clk`` transition at each corner

Each corner starts from a nominal view that ``write_timing_model`` writes in a session with only that corner loaded, because with both corners loaded the fast view takes the slow clock-to-output and hides hold misses at the top level. The nominal views and the resolved constraints are written from a copy of the constraints without ``set_driving_cell``, so every port has an ideal edge. The top level puts its own driver on each pin, and a driving cell in the constraints would be counted a second time in the view's arcs from that pin.

``write_timing_model`` leaves the derates out of the arcs, so the nominal views (``sav_slow_nominal.lib`` and ``sav_fast_nominal.lib``, which stay in the folder but are not handed off) read setup and hold better than flat timing with the derates. The block is therefore handed off as a late and an early view at each corner. A Liberty cell has one clock-to-output table for both checks, while an output needs the late delay for setup and the early delay for hold, and the nominal table holds the latest path to each output only.

``flow/view_derates.tcl`` writes both views of a corner from its nominal view. It times every arc of the nominal view at both edges, 614 arcs in all (setup and hold at 263 inputs, setup only at the two resets, clock-to-output at 85 outputs), once through the nominal view in a top level that holds one instance of it and once flat, on the block's netlist and SPEF. Both use the same port constraints: BUFx2_ASAP7_75t_R on every input, 4 fF on every output, port delays of 0, and the uncertainty, derates and reset exceptions of the functional mode. Each arc then moves by the amount that the nominal view reads better. The setup and hold arcs are the same in both views. The clock-to-output tables are first scaled by 1.05 in the late view and by 0.95 in the early view, so that their load slope carries the derate. Output transitions and the insertion delays (``min_clock_tree_path`` and ``max_clock_tree_path``) stay nominal, because no timing check reads them and clock tree synthesis at the top balances nominal delays. The header comment of each Liberty file names the scripts that made it.

.. list-table:: Nominal view better than flat timing with the derates, by kind of arc (the move of the late and early views)
   :header-rows: 1

   * - arcs
     - SS (ps)
     - FF (ps)
   * - setup, 263 inputs
     - 6.4 to 36.6
     - 3.6 to 22.1
   * - hold, 263 inputs
     - 6.9 to 30.4
     - 3.8 to 18.3
   * - setup, ``core_rst_n`` and ``mgmt_rst_n``
     - 45.8 to 316.6
     - 30.4 to 222.1
   * - clock-to-output, late, 85 outputs
     - 5.9 to 7.0
     - 2.3 to 2.9
   * - clock-to-output, early, 85 outputs
     - 4.3 to 30.2
     - 2.6 to 18.9

The clock-to-output rows are measured with the derates applied to the nominal view's own arcs, so they come on top of the 5% scaling. The reset arcs move furthest because the functional mode bounds the reset pins by a maximum delay that ignores clock latency, while the nominal view counts the insertion delay of the capturing registers into the arc. A top level that times the resets as ordinary clocked paths will read them pessimistic by about that insertion delay.

A top level reads the late view of a corner for maximum delays and the early view for minimum delays (in OpenSTA, ``read_liberty -max`` and ``read_liberty -min``), and times the block's instance with a derate of 1.0 (``set_timing_derate -cell_delay`` of 1.0, early and late, on the instance), because the arcs already carry the derates. A top level that derates the instance again reads the outputs about 5% pessimistic, never optimistic. The arcs are exact with BUFx2_ASAP7_75t_R driving each input and 4 fF on each output. The setup and hold arcs are scalar, so they do not follow a different transition at the port.

``make views`` compares the views with flat timing on three port arcs at each corner: ``desc_valid`` to its first register, ``lease_valid`` to its first register and ``core_clk`` to ``verdict_valid``. Each arc is timed through the views, in a top level that holds one instance at a derate of 1.0, and flat, with the same port constraints: BUFx2_ASAP7_75t_R on ``core_clk`` and both inputs, input delays of 400 ps and 450 ps and an output delay of 500 ps (0 ps for hold), 4 fF on the output, and the uncertainty and derates of the functional mode. The port delays count from the ideal clock edge and not from the mean clock arrival, so the slacks include the insertion delay and only the difference counts. The target fails when an arc reads better through the views than flat, by more than 0.05 ps of rounding, or more than 10 ps worse. The comparison uses the conditions at which the generator sets the arcs, so its zeros check the written views and the way a top level reads them, not the fit itself; a wider check that timed all 1,398 edge checks of each corner through the new views found every one within 0.006 ps of flat timing, in a session that is not kept. ``make view-arcs-bad`` runs the same comparison on the nominal view at SS and must fail. In the table, the nominal view is timed with the derates on its instance.

.. list-table:: Slack with the derates, flat and views minus flat, views written from the routed database of release 1.0 (run release-1.0, commit e85fff3)
   :header-rows: 1

   * - corner
     - arc
     - check
     - flat (ps)
     - nominal view minus flat (ps)
     - late and early views minus flat (ps)
   * - SS
     - ``desc_valid``
     - setup
     - 695.8
     - +24.8
     - 0.0
   * - SS
     - ``desc_valid``
     - hold
     - -224.5
     - +23.0
     - 0.0
   * - SS
     - ``lease_valid``
     - setup
     - 404.0
     - +35.3
     - 0.0
   * - SS
     - ``lease_valid``
     - hold
     - -192.5
     - +26.6
     - 0.0
   * - SS
     - ``verdict_valid``
     - setup
     - -218.9
     - +5.9
     - 0.0
   * - SS
     - ``verdict_valid``
     - hold
     - 577.3
     - +20.6
     - 0.0
   * - FF
     - ``desc_valid``
     - setup
     - 679.5
     - +14.6
     - 0.0
   * - FF
     - ``desc_valid``
     - hold
     - -174.4
     - +13.6
     - 0.0
   * - FF
     - ``lease_valid``
     - setup
     - 498.6
     - +22.1
     - 0.0
   * - FF
     - ``lease_valid``
     - hold
     - -175.9
     - +16.3
     - 0.0
   * - FF
     - ``verdict_valid``
     - setup
     - 32.0
     - +2.4
     - 0.0
   * - FF
     - ``verdict_valid``
     - hold
     - 366.9
     - +13.1
     - 0.0

Through the late and early views every compared arc reads within 0.05 ps of flat timing at both corners. The nominal view reads them 2.4 to 35.3 ps better.

``core_clk`` is timed with BUFx2_ASAP7_75t_R driving the port, as in sign-off. On the routed database of release 1.0 (run release-1.0, the same as signoff-09's) that driver gives a late transition (10% to 90%) of 26.4 ps rising and 21.9 ps falling at SS, and 13.3 ps and 12.1 ps at FF (26.8, 22.2, 13.5 and 12.3 ps in runs signoff-04 and signoff-06). These are the slews of the port in a flat timing session with the block's SPEF, and the first trunk buffer sees the same edge within 0.1 ps. The insertion delay and skew in the README are measured with this edge, so the chip's clock spine must deliver ``core_clk`` with a transition no slower than these, or add the difference to the block's insertion delay. The nominal views assume an ideal edge at the port, and the late and early views are fitted with this driver.

Until the block is signed off, the README lists what is open. Figures that rest on the fakeram macros' typical-only Liberty are estimates.

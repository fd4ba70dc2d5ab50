Greybull-SAV floorplan note
===========================

The block is a flat rectangle of 391.176 x 312.930 um. Twenty SRAM banks stand in four columns on each side of a vertical spine, which holds the lanes, the return muxes, the group table and the port registers. Every bank faces its pins to the spine, and the gaps between its rows carry the descriptor wires from the west edge and the verdict wires to the east edge. The clock enters at the northwest corner and reaches the middle of the spine on a trunk, from which every tap has a feed of its own.

The tables below are written by ``make floorplan-note`` from the routed database and its extraction at SS (``scripts/floorplan_note.tcl``), and are not edited by hand. The run and commit that they come from are given in the README's run table.

.. image:: images/sav_floorplan.png
   :width: 600

The picture shows the flow-map strips (blue), the host banks (green), the range banks (orange) and the placed cells (grey). The clock trunk is drawn in red, the feeds from the trunk to the taps in magenta and the tap nets in dark blue. The trees below the taps are drawn faint.

Banks
-----

Column A lies next to the spine and column D at the die edge, on each side. The rows are the bands of the three host banks in column A, and a flow-map strip spans two of them. The origin is the macro's placement point, and the pin edge is the side of the placed macro that carries its signal pins.

.. include:: floorplan_measured.inc
   :start-after: .. banks begin
   :end-before: .. banks end

Access latency
--------------

A read is issued by the requester's request register at edge 0 and returns to its return register at edge 4 (specification, section Crossbar). The table gives each bank's latency in cycles without contention and the worst setup slack at SS of its four register edges: the request station, the macro's input register, the bank return register and the requester's return register. The figures come from the latency check on the routed database with its extraction.

.. include:: floorplan_measured.inc
   :start-after: .. latency begin
   :end-before: .. latency end

Clock
-----

The trunk is built of SLVT BUFx16f stages. It runs east in the channel above the top row from the pin to the spine, then down the spine. Its nets and the feeds carry no wider rule in the routed database, because the routing stage takes the trunk rule off them before its global route (specification, section Clock tree), and most of their wire lies on M4 and M5. The arrival is the late arrival of the rising edge at SS.

.. include:: floorplan_measured.inc
   :start-after: .. trunk begin
   :end-before: .. trunk end

Each tap is an SLVT BUFx16f with, below it, level-1 BUFx16f buffers of about eight leaves each (none on a tap of 12 leaves or fewer), then the BUFx12f leaf drivers and the clock gate clones. Its feed starts at a trunk stage and runs through feed buffers at most 100 um apart; taps and level-1 buffers that arrive early have SLVT BUFx6f delay stages in front of them, set by the tree stage and set again on the extraction of the routed wires by the ECO stage. The feed length is measured from the trunk stage through the feed buffers and delay stages to the tap. The sinks of a tap are the flops and SRAM clock pins below it, through its buffers and clock gates.

.. include:: floorplan_measured.inc
   :start-after: .. taps begin
   :end-before: .. taps end

Power grid
----------

The M1 and M2 rails follow the standard-cell rows, and the M9 mesh covers the whole block. M8 straps lie only over the SRAM columns, where they join the macros' supply pins to M9. A line is one centre line of one net's shapes on a layer, and the pitch is the usual distance between neighbouring lines of the same net.

.. include:: floorplan_measured.inc
   :start-after: .. grid begin
   :end-before: .. grid end

Pins
----

Signal pins are grouped by the prefix of their port names, and the span is measured between the pin centres along the edge. The supply pins are shapes on M9 over the block.

.. include:: floorplan_measured.inc
   :start-after: .. pins begin
   :end-before: .. pins end

Greybull-SAV floorplan note
===========================

The block is a flat rectangle of 391.176 x 312.930 um. Twenty SRAM banks stand in four columns on each side of a vertical spine, which holds the lanes, the return muxes, the group table and the port registers. Every bank faces its pins to the spine, and the gaps between its rows carry the descriptor wires from the west edge and the verdict wires to the east edge. The clock enters at the northwest corner and runs on a trunk down the spine, with branches along the row gaps, from which every tap has a feed of its own.

The tables below are written by ``make floorplan-note`` from the routed database and its extraction at SS (``scripts/floorplan_note.tcl``), and are not edited by hand. The run and commit that they come from are given in the README's run table.

.. image:: images/sav_floorplan.png
   :width: 600

The picture shows the block as the grid stage leaves it, before placement, and is drawn from that stage's database by ``make floorplan-picture``. The flow-map strips are blue, the host banks green and the range banks orange, each labelled with its bank name, and the white bars over them are the M8 straps. The hatched frame around each bank is its keep-out, which reaches to the nearest standard-cell row, about 2 um away. The pale bands are the row gaps between the macro rows. The signal pins are drawn enlarged on the die edge, with the descriptor ports in purple on the west, the verdict ports in red on the east, the lease ports in teal and the control and management ports in olive on the south, ``core_clk`` and ``core_rst_n`` in black near the northwest corner and the scan ports in magenta at the spine on the north.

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

The trunk is built of SLVT BUFx16f stages, each driving only its own wire and the inputs at its end. It runs east in the channel above the top row from the pin to the spine, then down the spine, and a branch runs east and west along each row gap. Every net of the tree above the leaves lies on M6 and M7 by the global router's clock layer range (specification, section Clock tree); the routing stage lists their wire per layer in ``trunk_layers.txt``. The arrival is the late arrival of the rising edge at SS.

.. include:: floorplan_measured.inc
   :start-after: .. trunk begin
   :end-before: .. trunk end

Each tap is an SLVT BUFx16f that drives at most 12 leaves directly: SLVT BUFx12f leaf drivers of about 20 registers each and the clock gate clones, so every register sits two buffers below its tap; each SRAM clock pin has a tap of its own. A tap's feed leaves the wire of the trunk or branch stage named in the table through a splitter placed on that wire, then, for a tap more than 60 um away, through feed buffers at most 100 um apart. Taps that arrive early have a chain of SLVT and LVT BUFx6f delay stages in front of them, set by the tree stage and trimmed on the extraction of the routed wires by the ECO stage. The feed buffers count the splitter and the feed buffers, and the feed length is measured from the stage through them and the delay stages to the tap. The sinks of a tap are the flops and SRAM clock pins below it, through its buffers and clock gates.

.. include:: floorplan_measured.inc
   :start-after: .. taps begin
   :end-before: .. taps end

Timing repair buffers
---------------------

The resizer's buffers are counted by the name prefix that each repair gives them, and placed in four regions: the spine between the inner bank columns, a channel between two bank columns, a row gap above or below a bank inside a column's span, and the edge channel beyond the outer columns. The span is that of the buffer's output net. Each buffer counts under the kind of pin that most of its loads end at, followed through further repair buffers.

.. include:: floorplan_measured.inc
   :start-after: .. repair begin
   :end-before: .. repair end

Three kinds make up nearly all of them. The ``place`` buffers come from the placement stage's repair, before the clock tree: they drive nets of about 70 um on average, most of them placed in the spine and the channels between the columns, and about half of them end at SRAM input pins, the address, data and enable wires from the spine out to the banks, and most of the rest at logic inputs. The ``hold`` buffers come from hold repair in the tree, routing and ECO stages and its hold pass; they sit in short chains next to their endpoints, about half of them in the spine and a quarter in the row gaps beside the banks' registers, and most of them end at a flop's scan input, on the shift path from one flop of a chain to the next, which has no logic to delay it. The ``load_slew`` buffers are nearly all the fan-out tree of the scan enable to the flops, and the ``wire`` buffers split long wires to scan enables, logic and clock-gate enables. The ``input`` and ``output`` buffers are the port buffers.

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

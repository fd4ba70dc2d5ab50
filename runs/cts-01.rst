First clock tree
================

The first tree is the stock builder's, on the stitched placement: a BUFx16f SLVT root, BUFx4 to BUFx8 SLVT clusters of
up to 30 sinks within 60 um, and the clock wire estimated on M5. The SRAM clock pins were taken off ``core_clk`` before
the tree was built and hung on it afterwards.

The builder treats the 58 clock gates as macro sinks and gives them a tree of their own, which it then balances against
the register tree with delay buffers::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 58 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 5196 sinks.
   [INFO CTS-0036]  inserted 38 delay buffers

SRAM clock pins
---------------

Most ungated registers sit in the spine, so the flow-map strips and the outer range banks are 130 to 180 um from the
nearest ungated leaf. Each way of hanging the SRAMs was judged on the tree's own skew report at SS, before repair.

======================================================  =======================  ===========================
hook-up                                                 latest SRAM clock pin    cause
======================================================  =======================  ===========================
nearest ungated leaf net                                874 ps (``fm3``)         six SRAMs on one leaf
own buffer at the pin, fed from the leaf's input net    678 ps (``hb3``)         seven long wires on one net
one input net to each SRAM                              stopped                  16 such nets for 20 SRAMs
own buffer at the leaf, bare wire to the pin            657 ps (``fm3``)         430 ps of slew at the pin
tap chosen by arrival, strong buffer and pin buffer     502 ps (``rb2``)         kept
======================================================  =======================  ===========================

The SRAM clock pin has 25 fF, so it now gets a BUFx4 beside it, fed over the long wire by a BUFx12f. The tap for each
SRAM is the ungated tree net whose arrival, plus 55 ps for the two buffers and the wire's Elmore delay on M5, comes
nearest the mean leaf arrival (427 ps at SS), with at most two SRAMs on a net. The estimate is about 75 ps short for
the worst SRAM, since it leaves out the load that the taps add.

Result
------

Repair ran at SS and FF with the scan enable free, so the stitched shift paths were repaired as well.

==========================  ===============  ===============
item                        before repair    after repair
==========================  ===============  ===============
SS setup WNS                -64.4 ps         +5.9 ps
SS setup TNS                -937.5 ps        0
FF hold WNS                 -132.4 ps        +7.4 ps
hold endpoints              3,914            0
hold buffers                                 6,427
instances, with taps                         86,151
==========================  ===============  ===============

The project's clock check, on the placement estimate of cts.odb, counts every flop, clock-gate pin and SRAM clock pin
of ``core_clk``:

=======  ==============  ==========  ==========
corner   insertion       skew        limits
=======  ==============  ==========  ==========
SS       514.8 ps        223.4 ps    350, 80
FF       342.5 ps        153.4 ps    350, 80
=======  ==============  ==========  ==========

Both limits are missed at SS. The clock-gate pins are the earliest sinks (291 ps), about 60 ps ahead of their own
registers by construction, and the latest are lane and flow-map bank registers at 515 ps. About 90 ps of that is spent before the root (the port's 34 ps and
two repeaters on the wire from the northwest pin), and 23 ps in a balancing delay buffer on the register tree.

Open
----

The insertion delay and skew limits need the planned trunk (northwest root, east above the top row, then down the
spine) with the clock gates under its taps. The shift mode was not timed on its own here.

Load split in the hold pass
===========================

On the routing trial of the fourth clock tree (run clock-05), the finishing stage listed 19 test-enable (SE) pins of
the clock gate clones of host banks 4 and 6 over the 320 ps slew limit, up to 347.9 ps, all on one scan-enable net,
``net31174``, of 44 loads, driven by the repair buffer ``wire31175`` (``BUFx16f_ASAP7_75t_R``, the largest buffer
that the flow allows). The hold pass of commit 77f1775 counted the 19 violations on the extraction of the rerouted
wires, but its ``repair_design`` reads no wire parasitics in that session (``EST-0027``, wire load models), repaired the
net without a change and left the 19 violations in place. Sign-off would have failed its slew check.

The change
----------

``flow/hold.tcl`` (commit cb0da72) lists, with the scan enable free, the pins that break the slew limit on the
extraction, and splits each buffer-driven net among them: a second buffer of the same cell, driven from the same input,
takes the half of the loads on the far side from the present driver along the longer side of their box, and is placed
at their centre. The new cells are legalized and their nets rerouted with the rest of the pass. A net driven by
anything other than a buffer is listed and left to the finishing stage's check; a pin of the list that names no
instance in the database stops the pass.

The trial
---------

On the ECO database of run clock-05 (``eco_routed.odb`` and its extraction, after the fresh-session full reroute),
``flow/hold.tcl`` and ``flow/finish.tcl`` as the ``make`` recipe runs them, twelve threads on cores 0 to 11, from
17:23 to 17:39 on 2026-12-27. From the pass's report::

   before   func  fast setup WNS   212.8 ps  hold WNS     5.2 ps
   before   slew violations 19, capacitance violations 0
   load split: net net31174, 44 loads, 22 moved to wire31175_split (BUFx16f_ASAP7_75t_R)
   repaired func  slow setup WNS     7.1 ps  hold WNS    12.3 ps
   repaired func  fast setup WNS   212.8 ps  hold WNS    11.6 ps
   repaired shift fast setup WNS   369.2 ps  hold WNS    12.5 ps
   repaired slew violations 0, capacitance violations 0
   cells added or resized: 4
   nets rerouted: 9 of 73672 (5 had wires), clock nets 0
   markers after each pass: 76, 7, 2, 0

No antenna violation. On the finishing stage's extraction of the result: setup +7.1 ps at SS, hold +12.3 ps at SS and
+11.6 ps at FF in the functional mode, and the report of slew, capacitance and fan-out violators is empty.

Two earlier starts of the pass ran forms of the code that were not committed: the first found no instance for the
listed pins, because the timer prints instance names without the escapes that the database keeps on brackets, split
nothing and was stopped; the second stopped on a wrong list index before any change to the database. The committed
form stops the pass when a listed pin names no instance, so the first fault can no longer pass silently.

What it leaves open
-------------------

The split halves the load of a net once; a net that still breaks the limit after it would show in the finishing
report and fail sign-off. The repair does not reach nets driven by a gate or a flop. The tree stage that makes the
clones still gives their test enables one net of 44 loads; the split is made where the routed wires are known.

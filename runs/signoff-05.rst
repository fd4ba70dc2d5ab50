Closing run: the incremental ECO stalls
=======================================

``make signoff NUM_CORES=8 CPUS=4-11 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone at commit 15e8732
with an empty build folder, started at 04:30 and with nothing changed during the run. The commit holds the clock trunk
of signoff-04, the ECO stage that extracts in a session of its own and reroutes only the touched nets, the scan enable
free during slew repair, and the corrected clock check. The run stopped in its ECO stage at 08:48, so it wrote no GDS
and the command never ran.

Synthesis, placement, scan, the tree and the routing stage repeated signoff-04 exactly: the same global-route slack
(setup -27.7 ps, hold -4.2 ps at FF before repair; 13.0 ps and -3.2 ps after), 2,850 hold buffers, the same database
size after detailed routing, and the same single marker left by the router (M3 spacing between net7131 and VSS).
Freeing the scan enable found no further slew violation at global route.

The ECO stage repaired 1,552 cells and took the wires off 3,842 nets, as run eco-04 had on the same database. The
incremental route stopped on lost pin access four times, each time on a flop's SE or D pin whose own net alone was
then unrouted, and the stage fell back to a detailed route of all 66,797 signal nets in the same session:

========================  =================================================================
route                     markers after each pass
========================  =================================================================
attempt 1                 stopped in pass 0 (``key[5]`` SE)
attempt 2                 12,870, 3,604, stopped (``key[27]`` SE, ``mid[3]`` SE)
attempt 3                 13,352, 4,090, stopped (``pre_key[60]`` D, ``next_bank[0]`` SE)
attempt 4                 13,779, 4,504, stopped (``op_word_q[46]`` D)
full reroute              27,841, 8,761, 8,313, 4,441, 4,317 ... 4,298 after 30 passes
========================  =================================================================

The full reroute stalled at about 4,300 markers from its eighth pass on, each pass taking seconds, so the router no
longer worked on them (shorts on M2 and M3 and end-of-line keep-outs, mostly). The same full reroute in a fresh
session converged to no marker in signoff-04, so the stall follows from the failed incremental routes before it in
the session. The stage ended with ``detailed route violations: 4298`` and exit 1.

Fixes, in commit 60ca34a and before it: the ECO stage reroutes every signal net by default, in a session that has
run no incremental route; ``ECO_ROUTE=incremental`` keeps the incremental route, which now unroutes the nets of a
pin's cell and its abutting cells on lost access, adds the nets of the routing stage's own markers, and stops the
stage when it fails. The run continued from this routing stage as run signoff-06.

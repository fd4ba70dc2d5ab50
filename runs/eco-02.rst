ECO on the routed database of route-02
======================================

The routed and filled database of run route-02 misses setup by 15.9 ps at one clock-gate enable, hold by up to
34.9 ps at SS and 23.9 ps at FF (sign-off's extraction), and has 103 slew misses. The ECO stage of run eco-01 had
diverged on such a database, so this run first looked for the cause, with three threads and a version of
``flow/eco.tcl`` that was not committed.

The repair itself worked. Slew and setup were repaired with the scan enable held low, so that its tree gained no
buffers (eco-01 had freed it, and most of its marker warnings were on scan-enable nets), and hold in the shift mode
and then the functional mode::

   before slow  setup WNS   -15.9 ps  TNS    -15.9 ps  hold WNS   -23.4 ps
   before fast  setup WNS   224.9 ps  TNS      0.0 ps  hold WNS   -23.1 ps
   before slew violations 103, capacitance violations 0
   cells added or resized: 1015
   nets rerouted: 960

The detailed route did not converge. eco-01's router had read 793,631 guides, one set for every net, and laid as
many track wires as a full route on top of the existing wires. With the guides of the 71,791 untouched nets removed,
only 16,928 guides were left, yet the first pass still rose to about 900,000 markers::

   [INFO DRT-0157] Number of guides:     16928
       Completing 10% with 0 violations.
       Completing 20% with 898004 violations.
       elapsed time = 00:05:57, memory = 14127.98 (MB).

So the existing wires, not the size of the patch, drive the first pass into markers. The run was stopped there, and
no ECO database was written.

Fix: the stage now keeps the repair and the legalization of new and resized cells only, then takes the wires off
every signal net and routes all of them again on the incremental global route, which converges as the routing
stage does, with an iteration limit and a failure on any marker (commit aac7f4f). Because sign-off read SS hold
11.5 ps worse than the stage's own extraction, the margins are 10 ps for setup and 15 ps for hold. The routing
stage repairs against the same margins (commit 8ac7ada), so that the ECO has less to do.

Not checked in this run: a routing of the repaired database, and sign-off on it.

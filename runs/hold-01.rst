Hold pass on the extraction of the rerouted wires
=================================================

In the closing run signoff-09 the ECO stage repaired hold to a 15 ps margin on the extraction of the routing stage's
wires and then routed every signal net again; on the finishing stage's extraction the worst hold at FF was +0.3 ps in
the functional mode and +3.6 ps in the shift mode, under the 5 ps kept inside the block for flat chip timing. Sign-off
read the same +0.3 ps. This run tries a hold pass after the reroute, on signoff-09's ECO database (the database that
the finishing stage of signoff-09 read), with three threads on cores 12 to 14.

Endpoints under 10 ps at FF
---------------------------

On ``final.v`` and ``final_fast.spef`` of signoff-09 (OpenSTA, one corner loaded), ten endpoints of the functional mode
and one of the shift mode have less than 10 ps of hold slack, and three and one less than 5 ps:

=========  ======  ================================================================
mode       slack   endpoint
=========  ======  ================================================================
func       0.3     ``g_range[2].u_bank.bank_data[99]`` SI
func       3.6     ``g_host[0].u_bank.g_sram.u_sram.u_macro/we_in``
func       4.5     ``g_range[2].u_bank.bank_data[100]`` SI
func       6.7     ``u_learn_unit.host_low_q[2]`` D
func       7.6     ``u_learn_unit.host_high_q[10]`` SI
shift      3.6     ``g_host[0].u_bank.g_sram.u_sram.u_macro/we_in``
=========  ======  ================================================================

The pass
--------

``flow/hold.tcl`` reads the ECO stage's routed database and its extraction (``flow/extract.tcl`` in a session of its
own, as before the ECO repair, so that the router's patches stay), repairs hold in the shift mode and then in the
functional mode to an 8 ps margin, legalizes only the new cells, takes the wires off the nets of the new cells and of
the cells abutting them, and routes incrementally (``flow/eco_route.tcl``, shared with the ECO stage). The margin keeps
the 5 ps for flat chip timing and 3 ps for the change that the new wires bring.

A first form of the pass (a script of its own) and then the committed scripts, run as the ``make`` recipe runs them
(``flow/extract.tcl`` on the routed database, then ``flow/hold.tcl``), gave the same DEF. The committed form, from its
report::

   before   func  slow setup WNS    19.5 ps  hold WNS    34.0 ps
   before   func  fast setup WNS   217.7 ps  hold WNS     0.3 ps
   before   shift slow setup WNS    44.5 ps  hold WNS    35.1 ps
   before   shift fast setup WNS   396.3 ps  hold WNS     3.6 ps
   repaired func  slow setup WNS    19.5 ps  hold WNS    34.0 ps
   repaired func  fast setup WNS   217.7 ps  hold WNS     8.4 ps
   repaired shift slow setup WNS    44.5 ps  hold WNS    35.1 ps
   repaired shift fast setup WNS   396.3 ps  hold WNS    10.3 ps
   cells added or resized: 5
   nets rerouted: 9 of 71925

One buffer in the shift mode (the write enable of host bank 0) and four in the functional mode. The incremental route
took 41 minutes on three threads, most of it in its first pass over the whole block, which counted 43 markers; the
second and third passes left one, and the fourth none. No antenna violation, no net of two or more pins without wires.
The whole pass took 62 minutes on three threads (extraction 1 minute).

On the finishing stage's extraction of the result (``flow/finish.tcl``'s steps on this database):

=====  ======  ==========  ============  ===============
mode   corner  setup       hold before   hold after
=====  ======  ==========  ============  ===============
func   SS      +19.5 ps    +34.0 ps      +34.0 ps
func   FF      +217.7 ps   +0.3 ps       +8.4 ps
shift  FF                  +3.6 ps       at least +10 ps
=====  ======  ==========  ============  ===============

After the pass the functional mode has five endpoints under 10 ps at FF, the lowest +8.4 ps
(``u_learn_unit.host_high_q[52]`` D and ``g_range[1].u_bank.bank_data[100]`` SI), and none under 5 ps; the shift mode
has none under 10 ps. Setup at SS is unchanged.

The pass is committed as the last step of the ECO stage in commit 0f38222 (``flow/hold.tcl``, recipe in
``flow/backend.mk``), which also moves the ECO repair's legalizing, rerouting and supply procedures into
``flow/eco_route.tcl`` for both to use. The ECO repair after that move was run on signoff-09's routing database with
three threads as far as the start of its detailed route, and stopped there by pid: it planned and made the same
changes as signoff-09 (9 delay stages in and 91 out, 30 slew buffers, 6 resized cells, 234 and 664 hold buffers, 943
cells) and took the wires off the same 70,981 of 71,920 signal nets; its detailed route, the procedure that the hold
pass ran to the end above, was not run again. The pass was not part of release 1.0
(run release-1.0), started earlier at commit e85fff3; that run's routing stage gave a database identical
to signoff-09's, so this run started from the database that the release's own ECO repair builds. The next whole run is
the first to build the pass.

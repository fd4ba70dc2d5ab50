Design review
=============

The architecture was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through the plan and reported only faults they could show. A second reading of the plan and the requirements added cases S1 to S4. Each row gives the failing case, its severity, the fix made in the specification (or the reason for none) and the test or run that covers it. Rows whose cover is still to come say so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Each key has one two-entry bucket, so a third key with the same hash cannot be stored. The first refusal comes at a median of about 280 hosts, and about 10% of adds are refused at 2,048 hosts. The plan gave no outcome for a full bucket.
     - high
     - The one-bucket probe is kept, since the lookup is fixed by the requirements. A refused add is counted and logged with its key, modem, operation and lease data, and the specification states the usable capacity from the Poisson fill.
     - testbench run ``fill``; capacity table of the reference model
   * - R2
     - With no write mask, a lease add into entry 1 re-encoded entry 0. A double error in entry 0 then became a valid entry with a wrong key, and a lookup of the true key missed with a clean ECC status.
     - high
     - The unchanged entry is written back raw, exactly as read. A lease add into a bucket with an uncorrectable entry is refused, counted and logged.
     - testbench run ``ecc``
   * - R3
     - With a pointer that moves past each winner and a per-requester refused flag, periodic traffic refused one request again and again (the learn unit at cycles 0, 5, 10 and on).
     - medium
     - Each requester owns one arbitration cycle in four, from a slot count cleared by the core reset. A refused request is reissued to arrive in its owner's cycle and wins, so no request is refused more than once.
     - testbench run ``contention``; an assertion in every requester that a reissued request is never refused
   * - R4
     - Two flipped key bits in a host entry made it not match, so the packet went to range search and left with a clean verdict.
     - medium
     - An uncorrectable entry in the probed bucket gives ``DROP_ECC`` unless the other entry matches without error.
     - testbench run ``ecc``
   * - R5
     - A write held in the core half through the table clear was performed after a short ``mgmt_rst_n``, and its acknowledgement completed the next read, which returned the wrong data.
     - medium
     - ``mgmt_rst_n`` is also synchronized into ``core_clk``, drops a held transfer that has not reached the learn unit or a bank and discards the acknowledgement of one that has. After the reset the management half waits until the core half reports that it is idle.
     - testbench run ``reset_mgmt``, with the reset started in each ``mgmt_clk`` cycle of a write and of a read
   * - R6
     - The kit's macro models start at X and OR each write into the old word, so the table clear left every word X and control outputs went unknown.
     - low
     - The project's own simulations use plain-write models of the three macros.
     - the four-state reset simulation in Icarus (``make xcheck``), which passes
   * - R7
     - With plain striping the first probe of every full-list search was word 7 on one bank and the second on another (12.5% load each, the others 3% to 6%).
     - low
     - The stripe is rotated by the list number: bank = (word + list number) mod 8.
     - per-bank load table of the reference model; testbench run ``workload``
   * - R8
     - Read as a flop row in front of the macro, edge 2 added a cycle, 3,440 flops and short hold paths.
     - high as read
     - The macro's own input register is edge 2, and the arbiter drives the pins from the stations. About 1,100 hold buffers are budgeted for the macro inputs.
     - cell count of the placed netlist (run flow-04); the per-bank latency check (four cycles for all 20 banks, every stage with positive slack at SS on the extraction, runs signoff-09 and release-1.0); hold at FF met in both modes, worst +0.3 ps on a scan input of range bank 2 (runs signoff-09 and release-1.0), under the 5 ps kept for flat chip timing
   * - R9
     - The farthest sinks are about 605 um of route from the northwest pin, which puts insertion at 349 to 379 ps with LVT buffers against the 350 ps limit.
     - medium
     - SLVT trunk and cluster buffers, and a 300 ps aim for the first tree.
     - own check ``clock-insertion``; still open: 368.1 ps at SS routed after the ECO stage's balance on the extraction (runs signoff-09 and release-1.0), against 403.2 ps at global route under the trunk rule (run clock-03), 435.3 ps routed before that balance (run route-04), 458.9 ps routed in signoff-04 and 511 ps with the stock tree (run route-01b)
   * - R10
     - The range row written as {list, word index [3]} read as two bits and addressed four rows.
     - low
     - The row is {list number, word [3]}, with the seven-bit list number {group, list select}.
     - reference model; testbench runs ``commit`` and ``vectors``
   * - R11
     - The column slots were narrower than the macros' LEF widths, the descriptor band was partly blocked, and M5 and M7 were named as crossing layers although they run vertically.
     - low
     - Columns are sized from the LEF, rows have 12 um gaps (25 um beside the flow-map strips), and M6 is the one horizontal layer over the macros.
     - floorplan check in CI; global routes of runs flow-02, flow-04 and route-02 without overflow
   * - R12
     - Under a hand-built trunk the tree builder does not balance gated branches (a recorded ASAP7 case: 72 gates, 84 ps of skew against 25 ps with the stock tree).
     - medium
     - Each clock gate sits directly under one trunk tap, and its gated net is listed with the tap nets.
     - own check ``clock-skew`` over flop and SRAM clock pins; gates are cloned and built as leaves by the stage itself; skew 44.4 ps at SS routed (runs signoff-09 and release-1.0), against 122.4 ps routed before the ECO stage's balance (run route-04), 106.7 ps in signoff-04 and 241 ps with the stock tree (run route-01b)
   * - R13
     - A one-bit operation, the key, the modem index and 18 bits of lease data made 95 bits, so lease bit 95 was never read.
     - low
     - The operation is two bits, and the two spare codes are counted and logged as errors.
     - testbench runs ``fill`` and ``vectors`` (each spare code)
   * - R14
     - Every macro input needs 50 ps of hold, and the 3,228 write-data pins are driven from the broadcast bus, which is short near the learn unit; the budget counted only the address and enable pins.
     - low
     - 1,000 to 3,000 hold buffers are budgeted, and the macro clock pins may be clocked up to 30 ps ahead of the register leaves. Lanes and the group table scale with the number of lanes.
     - hold at FF met in both modes on the sign-off extraction, worst +0.3 ps at a scan input of range bank 2 (runs signoff-09 and release-1.0); +8.4 ps with the ECO stage's hold pass on the same database (run hold-01, case C18)
   * - S1
     - A lease add for a key already stored had no defined result. Read as a key-and-modem match, an add (K, M2) after (K, M1) filled the second entry and M1 kept passing; a late delete (K, M1) read as a key match removed M2's lease.
     - high
     - An add whose key is stored replaces that entry, even in a full bucket. A delete removes an entry only when both key and modem match, and counts a delete miss otherwise.
     - reference model; testbench runs ``ecc`` and ``vectors``
   * - S2
     - A delete was refused when the other entry of its bucket was damaged, so a revoked host kept passing, and the log could not tell a refused delete from a refused add.
     - high
     - A delete that matches a healthy entry is performed, with the damaged entry written back raw. The log records the operation and the lease data of every refused event.
     - testbench run ``ecc``
   * - S3
     - Eight contexts allow 32 cycles of residence at one verdict every four cycles. With the three spare stations in use, 3.25 dependent reads of about nine cycles each take 29 cycles, so refusals and slot waits push a lane below the rate.
     - medium
     - Twelve contexts a lane, sized for seven-cycle reads with refusals and slot waits.
     - lane model of the reference model at four- and seven-cycle reads; testbench run ``workload`` (595) and ``make workload-7`` with seven-cycle returns on every bank (582)
   * - S4
     - The output budget counts clock insertion against the verdict outputs. A register at the spine leaves about 160 um of wire to the east edge, and with 300 to 350 ps of insertion only 30 to 80 ps remain for clock-to-output, the wire and OCV.
     - medium
     - The verdict output registers sit at the east end of their row gap, on that gap's clock branch, with a pipeline register from the spine in front of them.
     - output setup and hold pass with the trunk at every corner: output setup +46.6 ps at SS on ``verdict_data[26]``, port-register skew 15.8 ps at SS (runs signoff-09 and release-1.0)

Review of the clock tree change
-------------------------------

The clock tree as built (cloned clock gates, taps balanced to the latest, macro pins hung afterwards) changes the plan's clock section, so it was reviewed in the same way, from the requirements and the changed plan only. Figures in the failing cases are the reviewers' estimates from the kit's tables.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - About 500 um of trunk and repeaters reach the tap of rb7. At 33 to 41 ps a 90 um SLVT stage, that is 185 to 228 ps to the tap, and the clone adds 28 to 33 ps, which leaves 89 to 137 ps under the tap against the 350 ps limit.
     - high
     - An insertion budget in the specification, the trunk on M6 and M7 under its own rule, row-gap branches and one level under each tap. The limit is still missed: 403.2 ps at SS at global route under the rule (run clock-03), 441.2 ps without it (run route-03), and the routing stage takes the rule off (case C15).
     - own check ``clock-insertion`` in ``make signoff``; listed in signoff/pending with 368.1 ps at SS (runs signoff-09 and release-1.0)
   * - C2
     - A gated register's clock arrives one ICGx5 delay (27 to 33 ps at SS) after an ungated register on the same leaf net. If taps were matched at the tap net, register arrivals could differ by far more than 80 ps.
     - high
     - None needed in the method: taps and gates are balanced on the latest arrival at their registers' clock pins, gated and ungated alike, and skew is measured over every sink.
     - run cts-02 (74.9 ps at SS on the placement estimate); own check ``clock-skew``
   * - C3
     - The macro clock pins are hung after balancing with a BUFx12f and a BUFx4 (61 to 68 ps at SS), so a macro pin can lead or trail the registers by more than the skew limit, and the lead eats into the station-to-macro setup.
     - high
     - Each SRAM clock pin has a BUFx12f leaf of its own under a level-1 buffer of its tap and is balanced with that tap's registers; it arrives 0 to 7.4 ps ahead of the latest sink of its level-1 group at the tree stage (run clock-03, attempt 3).
     - own checks ``clock-skew`` and ``latency`` in runs signoff-09 and release-1.0 (SRAM pins within the 44.4 ps skew; four-cycle reads on every bank)
   * - C4
     - A shift from an ungated flop into a gated one on the same leaf captures 17 to 20 ps late at FF, and the hop fails hold by up to 5 ps.
     - low
     - Hold is repaired in the shift mode as well as the functional mode in the tree, routing and ECO stages.
     - sign-off slack in mode ``shift`` at FF; own check ``scan-shift``
   * - C5
     - Sixteen taps of 400 registers hold 6,400 registers, while the block has about 12,700 flip-flops.
     - low
     - The specification now counts tap sinks: ungated registers and clock gates, about 400 of them a tap.
     - run cts-02 (tap listing in the stage log)

Review of the clock budget
--------------------------

The clock section was rewritten with an insertion budget and a changed build (trunk on M6 and M7, branches along the row gaps, one level under each tap, SRAM clock pins on balanced leaves). It was reviewed from the requirements and the changed plan only, without the flow scripts or run records. Figures are the review's estimates from the kit's Liberty, RC and LEF tables. Of the earlier cases, C2 and C5 are closed by the plan, C3 and C4 only in part (C8 and C11), and C1 stays open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C6
     - Twice the minimum width (0.064 um) is not a legal M6 or M7 width in the kit's LEF, which allows 0.032, 0.16, 0.288 um and wider with 0.072 um spacing, and the extraction rules list one width only. Without the width credit the six trunk and branch stages take about 37 ps more, and with single-cut via stacks the budget reaches about 355 ps.
     - high
     - Use a legal width (0.16 um with at least 0.072 um spacing) only where the extracted resistance of a trunk net shows the credit, and count the via stacks in the budget.
     - clock tree attempts of run clock-03
   * - C7
     - The taps are balanced on the placement estimate of clock wires (51.4 ohm/um), which reads a 100 um trunk stage at 81 ps instead of 32. Near taps are padded far too much and become the latest after routing. Run signoff-04 shows this at tap 7, delayed by nine stages (137 ps).
     - high
     - Measure and balance on the parasitics of the layers the trunk is routed on, check again at global route and allow one trim there.
     - clock tree attempts of run clock-03; own checks ``clock-insertion`` and ``clock-skew``
   * - C8
     - The tree builder puts the SRAM clock pins (25 fF each) on a macro tree at the root, about 54 ps ahead of the registers at SS, and the plan gives the macro inputs' hold no stated lead.
     - high
     - Take the SRAM clock pins off before the builder, hang each on a BUFx12f leaf under a level-1 buffer of its own tap, include them in balancing and state the lead.
     - clock tree attempts of run clock-03; own checks ``clock-skew`` and ``latency``
   * - C9
     - A tap of about 400 sinks needs about 64 leaf drivers (leaves and gate clones), against 42 in the budget. With clusters of 20 the builder adds levels (29 to 33 ps each) and buffers the gated nets.
     - medium
     - Build the levels below the tap in the stage's own script where the builder cannot give one level, and leave the clones' gated nets unbuffered.
     - clock tree attempts of run clock-03
   * - C10
     - The skew figure takes late arrivals only, while sign-off times with 5% early and late derates. About 250 ps of unshared path on each side adds about 25 ps.
     - medium
     - Aim at 50 ps of spread at the taps, so that the derated figure stays inside 80 ps.
     - own check ``clock-skew``; sign-off slack
   * - C11
     - With the scan enable held at 1, the timer passes no edge through a clock gate, so hold repair in the shift mode does not see hops into or out of gated registers, which sign-off times. A hop from a padded near tap to a far tap can miss hold at FF by about 20 ps.
     - medium
     - Leave the scan enable free in the flow's placement and tree stages, as they do, and report shift-mode hold at FF.
     - sign-off slack in mode ``shift`` at FF
   * - C12
     - A BUFx6f delay stage is 17 ps at SS and 11 ps at FF, not 14 ps, so a tap can stay up to 17 ps early.
     - low
     - Round to the nearest stage and carry the remainder in the skew budget.
     - own check ``clock-skew``
   * - C13
     - Registers on port paths must lie within 5% of the period of the mean arrival. The pins section still says that the verdict registers' clock arrives late, which balancing no longer gives.
     - low
     - State the 50 ps window as a tree target at SS and FF and keep port registers on ungated leaves.
     - sign-off clock check (port-register skew)
   * - C14
     - Macros block M1 to M4 only, so trunk nets may cross macro tops on M6 and M7, and repair can still resize tap buffers and delay stages that are not marked.
     - low
     - Keep the trunk off the macro columns and clear of the grid's via columns, and mark tap buffers and delay stages dont_touch with the trunk.
     - clock tree attempts of run clock-03
   * - C15
     - Found in runs signoff-07 and signoff-08, not in the review: under the trunk rule every incremental update of the routing stage's repair runs three to six times slower (4.4 s a hold buffer against 0.8 s), so the stage's 3,000 hold buffers take about 3.5 hours, and the router drops the rule on congested feeds at the top channel anyway.
     - high
     - Take the rule off before the routing stage's global route, at about 38 ps of insertion at global route, and balance the tree on routes without the rule.
     - routing stage trials of run route-03; the rule comes off before the global route. The tree stage still balances on a route under the rule, and routed skew was 122.4 ps at SS (run route-04); the balance is now set again on the extraction of the routed wires (case C16)
   * - C16
     - Found in run route-04, not in the review: the global-route estimate that the tree stage balances on reads the trunk and feed wires at about twice their extracted delay, so the routed taps arrive 1.9 to 74.1 ps earlier than at global route, the far taps most, and a tree balanced to 39.7 ps reads 122.4 ps of skew routed.
     - high
     - The ECO stage sets the delay stages again from the extraction of the routed wires before its repair, to the latest group of sinks as it arrives without delay stages, and reads the port budgets again from the moved mean arrival.
     - run clock-04 (366.6 ps and 42.1 ps at SS after the whole ECO stage on route-04's database) and the closing run signoff-09; own checks ``clock-insertion`` and ``clock-skew``
   * - C17
     - Found in runs clock-04 and signoff-09, not in the review: the tree's buffers are dont-touch, which ``global_connect`` skips, so their supply pins were on no net (sign-off's grid check); and delay-stage nets made before the router's incremental mode were never routed, with no router marker (sign-off's lvs check).
     - high
     - The ECO stage ties supply pins with dont-touch instances freed, makes its clock changes inside the incremental mode, and fails on any net of two or more pins without wires.
     - sign-off's grid and lvs checks in the closing run signoff-09; ``flow/unrouted_nets.tcl`` fails on the database of signoff-09's second attempt
   * - C18
     - Found in run signoff-09, not in the review: the ECO stage repairs hold to 15 ps on the extraction of the routing stage's wires, but its reroute of every net moves short paths, and the worst hold at FF came out at +0.3 ps, under the 5 ps kept inside the block for flat chip timing.
     - medium
     - A hold pass after the reroute, on the extraction of the rerouted wires, repairs hold in both modes to 8 ps and reroutes only the nets of its new cells and their neighbours.
     - run hold-01 on signoff-09's ECO database: +8.4 ps at FF with 5 buffers, setup unchanged; not yet built by a whole run

Review of the fourth clock tree
-------------------------------

The clock section was rewritten for a fourth tree: trunk stages that drive only their wire, feeds through splitters on the trunk's wire, taps of at most 12 leaves with two buffers below each, SRAM clock pins on taps of their own, the tree above the leaves on M6 and M7 by the clock layer range, and delay chains of SLVT and LVT stages. It was reviewed from the requirements and the changed plan only, without the flow scripts or run records. Figures are the review's estimates from the kit's Liberty, RC and LEF tables.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C19
     - The budget reads 372.7 ps against the 350 ps limit, 397.7 ps with the 25 ps margin, and the plan keeps the tree.
     - high
     - Not fixed. Of the review's three remedies, double-width trunk wire gains nothing, because the extraction rules credit no wider wire on M6 and M7 (case C6); taps hung directly on the last wire of a branch or of the trunk, tried together with a 120 um limit on a splitter's direct wire, made the latest tap 23 ps later at the tree stage (run clock-05), because the same wire feeds the splitters before it. The insertion delay stays listed in signoff/pending with the best figure.
     - tree stage, global route and routing trial of run clock-05: 369.9 ps and 35.7 ps at SS after the ECO stage, against 368.1 ps and 44.4 ps for release 1.0; own checks ``clock-insertion`` and ``clock-skew``
   * - C20
     - The return registers of a bottom-row range bank sit 53 to 90 um below the lower row gap, so their tap can need a feed buffer and land later than the budget's path, and a splitter with six 60 um feeds carries about 67 fF.
     - medium
     - A splitter drives at most 200 um of direct wire, about 40 fF with its inputs; farther taps get a feed buffer. The latest tap is taken from the tree stage's measurement, not from the budget's path.
     - tree stage of run clock-05 (latest tap before balancing at the east end of the lower row gap)
   * - C21
     - The floor of about 300 ps uses the unloaded delay at 36 ps of input slew. At 20 ps the table gives 19.5 ps with the derate, and nine buffers come to about 276 ps.
     - medium
     - The plan states the floor from these figures.
     - the specification's insertion budget
   * - C22
     - Delay chains balance at SS, but buffer delay falls by 1.62 times at FF while wire delay does not, so taps with long chains near the root arrive 33 to 40 ps earlier than the far taps at FF, and every chain lies on the unshared part of the clock paths it serves, where the 5% derates act.
     - medium
     - Not fixed in the structure: feeding the early taps from later nodes, as proposed, would run feeds back along the trunk, which the feed rule forbids. The FF skew is reported beside the SS figures, and hold is repaired at FF in both modes with its margin.
     - own check ``clock-skew`` at FF (49.1 ps of skew at FF after the ECO stage on the routing trial of run clock-05, 51.2 ps in release 1.0); sign-off hold at FF in both modes, in release 1.1
   * - C23
     - Short chains cannot be set within 3 ps: the reachable delays are 0, 14.2 or 17.0 ps, then 28.4 to 34.0 ps, which leaves errors of up to 7.1 ps at the taps nearest the target.
     - low
     - The tap buffer itself may be LVT, about 5.5 ps slower, as a half step.
     - tree stage of run clock-05 (spread of tap arrivals 8.4 ps against 16.5 ps without the half step)
   * - C24
     - The claim that the estimate holds on M6 rests on 49 um of wire; about 60 ps of the far path's wire delay is on M6.
     - low
     - Measure M6 on a routed database of the new tree before relying on it, and budget 10 ps for it until then.
     - routing trial of run clock-05: on 3,800 um of M6 the extraction reads the capacitance at 89% and the resistance at 125% of the estimate, and on 8,832 um of M7 both within 2%; the routed tree read 381.8 ps of insertion at SS against 381.7 ps at its tree stage
   * - C25
     - The plan gives no count of delay stages; about 800 BUFx6f stages at about 2.7 uW each add about 2.2 mW at TT.
     - low
     - Count the stages and the clock power in the run record.
     - run clock-05 (713 delay stages at the tree stage)
   * - C26
     - The plan says that a verdict register at the spine would leave too little time for the wire to the east edge, but the output budget counts from the mean clock arrival, which leaves about 360 ps of slack there.
     - low
     - The pins section says why the registers sit at the east end without that claim.
     - the specification's pins section
   * - C27
     - Found in run clock-05, not in the review: on the routing trial of the fourth tree the ECO stage's incremental route stopped on lost pin access (DRT-1231) at the scan input of a bank register whose net had kept its wires, as in runs eco-03, eco-04 and signoff-05, and the route it started again in the same session stalled at 150 markers, as the full reroute after failed incremental routes did in run signoff-05.
     - medium
     - When the incremental route fails, its route is resumed in a fresh session on the nets of its markers and of the pins without access (``flow/eco_resume.tcl``), and only when that fails too does the stage run again with every signal net rerouted (``flow/backend.mk``). The cause of the lost access is not proved (run eco-05).
     - the resume on the failed database of run clock-05: 154 nets, 9 of them clock nets, to no marker in six passes, clock within 0.1 ps of the balance's reading (run eco-06); the full reroute on the same database in run clock-05, to no marker in 15 passes

Review of the feed plan on measured arrivals
--------------------------------------------

The feeds of the fourth tree are planned a second time on the tree's own global route (specification, section Clock tree). The change was reviewed from the requirements and the changed clock section only, without the flow scripts or run records. Figures are the review's estimates from the kit's Liberty and RC tables.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C28
     - At the least bound the far taps take long feeds of lightly loaded buffers from the earliest nodes, which run side by side along the top channel and the upper row gap before they turn south, as the feeds of release 1.0 did, and the plan no longer says whether the spine rule and the 60 um limit on one direct feed still bind.
     - high
     - The second plan takes its candidates from the same rule as the first, so a tap in the spine keeps a feed of at most one stage each way, and a direct feed stays within 60 um. Outside the spine feeds may run side by side; their layers and global-route overflow are judged on the routing trial.
     - routing trial of run clock-06: global route of every net with no overflow, setup -3.8 ps and hold -8.6 ps at SS before repair; 9,835 of the 9,978 um of trunk, branch, splitter and feed wire on M6 and M7 once routed (``trunk_layers.txt``), against 12,574 of 12,979 um for the fourth tree
   * - C29
     - With the far taps fed from the upper row gap, the latest registers would arrive at about 343.5 ps, 6.5 ps under the limit where the plan keeps 25 ps for rounding and routing, and the insertion budget still traces the nine-buffer path.
     - high
     - Not fixed: the tree stage reads 354.7 ps before balancing and 361.1 ps after the trim, 11.1 ps over the limit without the margin. The insertion delay stays listed in signoff/pending with the best measured figure.
     - routing trial of run clock-06: 363.6 ps and 35.1 ps at SS on the global route, 362.0 ps and 41.6 ps after the ECO stage's balance on the extraction, the latest tap without its chain at 361.6 ps; the insertion delay stays in signoff/pending
   * - C30
     - The plan is solved on node arrivals of the first tree and on an uncalibrated feed estimate, then changes the tree it measured.
     - high
     - A third plan on the second plan's arrivals was tried and moved the latest tap by 0.3 ps; the estimate reads about 38 ps under the route evenly over direct and buffered feeds, so the order of the taps holds (run clock-06, trials 8 and 9).
     - tree stage of run clock-06
   * - C31
     - A long-fed tap parts from its neighbours near the root, so paths between it and branch-fed taps have about twice the clock that is not common to both, and the 5% derates and the different FF scaling of wire and buffers act on it, which costs hold at FF.
     - high
     - Hold is repaired at FF in both modes with its margin in the tree, routing and ECO stages. The cost is counted in hold buffers.
     - run clock-06: 4,822 hold buffers at the tree stage against 4,588, and 284 and 710 in the ECO stage's shift and functional passes against 248 and 400 for the fourth tree; release 1.2: 994 hold buffers in the ECO stage and 5 in its hold pass; hold at FF +8.8 ps in both modes by sign-off, against +11.6 ps and +13.5 ps in release 1.1
   * - C32
     - Repeaters of the long feeds crowd the pin channels and row gaps, and long feeds on M6, which the extraction reads about 12% slower than the estimate, move the latest taps after routing, so that the ECO stage retrims most taps.
     - medium
     - The ECO stage's balance on the extraction sets the target from the routed taps.
     - routing trial of run clock-06: the latest tap without its chain reads 361.6 ps routed against 361.7 ps on the global route, where the fourth tree's fell by 13.6 ps; the ECO stage trimmed 140 of 145 taps and laid 178 stages, against 110 and 69
   * - C33
     - The limit of 200 um of direct wire a node, not restated for one feed, would let one direct feed reach 117 ps of transition at the tap.
     - medium
     - The 60 um limit on one direct feed binds the second plan as the first; a splitter carries at most 200 um of direct wire in all.
     - release 1.2: sign-off's clock-pin slew 49.9 ps at TT (limit 60) and electrical item pass at every corner
   * - C34
     - The greedy assignment is not monotone in the bound, so bisection can stop at a bound that depends on the interval, and a small change of placement can move a far tap between a long feed and a branch node.
     - medium
     - Not fixed: the plan is repeatable for one placement, because the tap and node orders come from the database and sorting is stable, but it is not proved least. A max-flow test of each bound would make it exact.
     - the tree stage run twice from the same placement, on three threads, gave the same plan and arrivals (trials 8 and 12 of run clock-06)
   * - C35
     - Long feeds and idle branch stages add clock power.
     - low
     - Stages that feed no tap are taken out after the second plan. The tree's power on the workload is counted in the run record.
     - delay stages at the tree stage: 465 against 713 (run clock-06); in release 1.2, 643 delay stages after the ECO stage's balance, 2.71 mW of the tree's 12.26 mW on the workload at TT, against 771 and 3.21 mW of 13.51 mW in release 1.1 (``scripts/clock_power.py``)
   * - C36
     - The lines' budget priced each input at the end of the root's wire and of a line's last wire at the driver's Liberty slope alone (0.8 ps), leaving out the wire's resistance, and took the root at 38.0 ps with eight inputs at its end, where release 1.1's own stages show about 1.4 ps an input and 43 to 50 ps for such a root.
     - high
     - The budget takes 1.4 ps an input at the end of a wire, a root with three inputs at its end and one shared line head, forks at the top of the spine and the slower edge into the first line stage. It then reads 336.6 ps at mean stage delays, over the 325 ps gate, and the lines were not built.
     - run clock-07: the line budget in the specification, section Lines from the root
   * - C37
     - The budget path took the east hub's tap with 63.0 ps of own delay, while the same hub serves taps of 71.5 and 76.4 ps, and k-means over the latest taps leaves some 77 and 117 um from their hub, beyond the 60 um of direct drive.
     - high
     - The budget takes the largest own delay among the taps that the east hub drives directly (tap 122, 71.5 ps). The hub placement was not changed, since the attempt stopped at the budget.
     - run clock-07: the line budget in the specification
   * - C38
     - The line and splitter rows were means and one chosen maximum, while insertion is set by the latest of six lines (about 173 ps for five stages, against 162.0 ps) and one splitter of release 1.1 reads 62.1 ps at 60.3 um.
     - medium
     - The specification gives the path at mean delays (336.6 ps) and with the latest line and slowest splitter (about 368 ps).
     - run clock-07
   * - C39
     - The second plan would take each hub at an arrival measured with one splitter and move every trunk node by one shift read at trunk stage 1 after the netlist had been edited, so its bound is optimistic by 3 to 10 ps and differs between hub and trunk nodes.
     - medium
     - Not fixed: the lines were not built, since their budget missed the gate.
     - none; the lines are not in the flow
   * - C40
     - ``scripts/chain_delay.tcl`` printed the transition 1e12 too large, so the input transitions of the measured stages could not be read.
     - low
     - Fixed before the measurement was recorded: the column gives the transition in ps (11.6 to 94.5 ps on release 1.1's extraction).
     - run clock-07

Review of the recovery budget
-----------------------------

The recovery after release 1.2 was planned from the tables of run measure-01 and written into the specification (sections Pins, Balancing, Scan chains, Lines from the root, and Power and area with its recovery budget). The budget and the changed sections were reviewed from the requirements, the plan and those tables, before anything was built. Figures in the failing cases are the review's estimates from the tables and the kit's Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The hold-buffer and cell rows were costed from the tree stage alone, where hold repair fell from 4,822 buffers to 1,362 (882 with HB4xp67), but booked 6,200 buffers. The other 3,687 of release 1.2's 8,509 were laid in later stages, and the ECO balance trims most taps again after the tree stage has repaired the tap crossings. On the measured basis the count comes to about 4,569 hold buffers and 65,991 cells.
     - high
     - The budget books only what a trial measured, stage by stage, and the counts through the ECO stage and the hold pass are taken from the closing run.
     - runs trial-02 and signoff-14: hold buffers 99 at placement, 250 at the tree stage and 284 on the global route; the ECO stage and the hold pass in signoff-14's record
   * - P2
     - The budget misses 128.0 mW by about 1.1 mW on paper (about 1.4 mW with P3) and stops there. Its reason for leaving the clock gating alone fails on its own figures: after recovery the clock tree would draw about 9.5 mW, below the registers' 9.98 mW, so the registers' clock power would then be the largest class.
     - high
     - The registers' clock power is costed as a measure of its own, and the power target stays open only after three attempts, each recorded with its figure (specification, section Recovery budget).
     - runs measure-02 and trial-02 and the specification, section Recovery budget: the hold-buffer chains with LVT taps, power recovery on the global routes (0.61 mW, setup under the floor) and the costed register gating; the target stays open with the closing run's measured figure
   * - P3
     - A hold buffer used as a delay stage draws 1.06 to 1.28 uW on the workload, not 0.5 uW, and a BUFx6f stage 4.21 uW. The chains therefore save about 2.0 mW, not 2.2 mW.
     - medium
     - The Balancing section and the budget take 1.1 to 1.3 uW and 4.2 uW, and the tree stage's chain choice uses 1.2 and 4.2 uW.
     - the specification, section Balancing; ``flow/cts.tcl``
   * - P4
     - Moving the verdict registers saves no cells. The 230 um to the spine stays in the design and moves onto the skid mux's data and enable nets.
     - medium
     - The move was tried and dropped: it moved the wire into the ``verdict_ready`` input path, and setup fell to -66.0 ps at the tree stage. Earlier fixes S4 and C26 described the registers at the east end, which the layout never had. The Pins section now says where they are and why they stay.
     - run trial-01
   * - P5
     - Every hold repair may use RVT HB4xp67, which adds 88 to 112 ps at SS against 33 to 35 ps for a BUFx2, and nothing limits its setup cost. 47 of 144 taps capture paths with less than 132 ps of setup at SS.
     - medium
     - Every hold repair keeps 15 ps of setup slack at SS (``-setup_margin 15``), the floor that recovery may spend.
     - ``-setup_margin 15`` in every hold repair (``flow/place.tcl``, ``flow/cts.tcl``, ``flow/route.tcl``, ``flow/eco.tcl``, ``flow/hold.tcl``); signoff-14: setup at SS +7.2 ps after the tree stage's repair and +12.5 ps after the global route's, both set by setup repair's own 0 and 10 ps margins
   * - P6
     - The section said that hold buffers slow from FF to SS by the same 1.8 times as BUFx6f, and LVT by 6% more than SLVT. Release 1.2's BUFx6f chains measured 1.57 to 1.75 (1.63 over all), the SLVT hold buffers 1.78 to 1.82 in Liberty, and LVT 7 to 9% more than SLVT, so a hold-buffer chain lands up to about 15 ps earlier at FF.
     - low
     - The Balancing section states the measured ratios. Hold between taps at FF is read again on the first routed build with the new chains.
     - signoff-14's sign-off, hold at FF in both modes
   * - P7
     - A trim that counts each stage at its chain's mean delay errs by 22 to 34 ps once a chain mixes stages of 14 to 62 ps, and a hold buffer's delay depends on its load, which the fixed unit delays leave out.
     - low
     - The tree stage's model takes each stage's delay by what it drives, measured on trial-01's tree, and two half-step trims follow, of which the best pass is kept. The ECO stage counts each stage at its own master's delay scaled by its chain's measured ratio.
     - runs trial-02 and signoff-14: the trims still overshoot (24.2 to 32.2 ps of spread against 21.5 ps after the balance), so the balance pass is kept; the ECO stage's trim in signoff-14's record
   * - P8
     - Scan chains said the hold buffers come back for hold repair only, while Balancing uses them as delay stages. Lines from the root gave M6 and M7 widths as 0.16 um or more, where the kit's width table allows only 0.032, 0.16, 0.288, 0.416 and 0.544 um.
     - low
     - Balancing names both uses in one place, and Lines from the root lists the allowed widths.
     - the specification, sections Balancing and Lines from the root
   * - P9
     - The Pins section gave a 160 um wire from the registers to the pins, where measure-01 gives 228 to 238 um, placed the moved registers at the row gap's east end, where 8 um inside the core edge lies beyond it, and held port-register skew at SS and FF, where sign-off checks every corner.
     - low
     - The Pins section gives about 230 um, the strip beside the outer macro column, and every corner.
     - the specification, section Pins

The revised budget, with the trials' and the closing run's first figures, was reviewed once more in the same way, from the requirements, the plan, the changed sections and the run records only.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P10
     - The clock-gating condition compared the clock tree with the whole register class and called them level, though the clock tree after the physical measures (9.8 mW) lies below the register class (9.98 mW) and above the registers' clock-pin power (8.31 mW), and it left the decision to a release that the same paragraph ruled the change out of.
     - high
     - The condition is read as the registers' clock-pin power (run measure-02) against the clock tree, and it is not met on signoff-14's figures, so the change is not made.
     - the specification, section Recovery budget
   * - P11
     - The budget missed the hold-buffer and cell targets on paper (3,937 and 65,504) without saying so.
     - high
     - The budget states both paper misses and what they rest on, and the closing run's measured counts stand beside them.
     - run signoff-14: 1,619 hold buffers by the floorplan note's count
   * - P12
     - The delay-stage row claimed 2.0 mW where 465 BUFx6f stages give 1.95 mW before the 160 new stages' 0.45 mW, and the ECO stage still lays BUFx6f.
     - medium
     - The row takes 1.5 mW and names the ECO stage's stages (166 in signoff-14).
     - the specification, section Recovery budget
   * - P13
     - The budget called the measured saving on the global route (2.35 mW) about what it gives (2.7 mW), and its miss of 1.6 mW was not the measured one (2.0 mW); the README gave a third figure.
     - medium
     - The budget and the README give the measured saving and miss.
     - the specification, section Recovery budget; README
   * - P14
     - Power recovery was turned down for setup on the global route under the floor, while the configuration taken also reads under it there (+12.5 ps).
     - medium
     - The floor is judged at sign-off, after the ECO stage's repair to 18 ps. Recovery is turned down for leaving setup under the ECO stage's own repair margin, and for its 35 minutes a run.
     - run signoff-14's sign-off
   * - P15
     - The Scan chains section gave crossing counts and hold-repair figures on release 1.2's tree that the trials measured on theirs, and its hop table left out the port row.
     - medium
     - The counts name the trees that they were measured on, and the port row is in the table.
     - runs trial-02 and signoff-14
   * - P16
     - The closing-run balance figures in Balancing were taken for release 1.2's, and a trim was said to land 20 ps late where trial-02 measured 15 ps.
     - low
     - The paragraph names run signoff-14 for its figures.
     - run signoff-14's tree stage (target 354.7 ps, latest sink 361.1 ps after the balance)
   * - P17
     - Balancing gave the LVT rule as more than 15 ps where the flow takes 15 ps or more, and the budget's 94 taps came from no cited run.
     - low
     - Both sections say 15 ps or more, and the count is signoff-14's.
     - run signoff-14 (94 taps with LVT cells)

run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
grid-01a,none,pdn,,,,,,,,bring-up netlist; M8 straps across the rows left rails without vias (PDN-0179)
grid-01b,none,pdn,,,,,,,,bring-up netlist; south edge VSS rail lost its vias with the core equal to the die (PSM-0069)
grid-01c,none,pdn,,,,,,,,bring-up netlist; M8 over the SRAMs only and the core 1.08 um inside the die; grid connected
scan-enable-01,none,place,,,,,,,,bring-up netlist; scan enable given 10 ns by max and min delay in the flow constraints
flow-01,none,place,0.0,0.0,10.0,,,11066,82797,first RTL; SS setup and FF hold after repair with ideal clocks; no congestion figure
flow-02,none,place,58.0,0.0,10.0,0,,10282,78176,timing-driven second pass; SS setup and FF hold with ideal clocks; overflow from global route without core_clk
flow-03,none,place,58.0,0.0,10.0,0,,10282,78176,rerun of flow-02 from one make place; same figures
scan-01,none,scan,,,,,,,78172,16 core_clk chains of 790 or 791 flops and one mgmt_clk chain of 93; 38294 um flop-to-flop
cts-01,none,cts,5.9,0.0,7.4,,,11067,86151,stock SLVT tree with SRAMs tapped by arrival; insertion 515 ps and skew 223 ps at SS on the placement estimate; 6427 hold buffers
sizing-01-l1,6219ae1,synth,,,,,,5291,39422,NUM_LANES 1 trial
sizing-01-l3,6219ae1,synth,,,,,,9733,71630,NUM_LANES 3 trial
flow-04,89fa757,place,132.8,0.0,9.9,0,,10726,60242,per-bank station rows; SS setup and FF hold with ideal clocks
route-01a,none,route,,,,,,,,stopped by DRT-0509 after global route and repair; detailed_route no longer takes layer options
route-01b,none,route,-16.8,-36.5,-25.3,0,1,11131,86608,SS setup and FF hold on extracted parasitics; SS hold -31.8 ps; one M3 spacing marker (VSS and net7000); fill stopped by DPL-0050 and was rerun with fillers of every Vt
eco-01,none,eco,,,,,,,,repair fixed 4 setup endpoints and added 707 hold buffers; detailed route diverged (2048209 markers at 40% of the first pass) and was stopped; eco.odb kept as a copy of final.odb
route-02,89fa757,route,-15.9,-15.9,-23.1,0,0,11632,69623,per-bank stations; extracted SS setup and FF hold; ECO left out; SS hold -23.4 ps
eco-02,none,eco,,,,,,,,repair on route-02 (1015 cells added or resized; slew and setup with scan_en low; hold in both modes); detailed route on the existing wires reached 898004 markers at 20% of the first pass and was stopped
cts-02,9c6f4bc,cts,25.1,0.0,7.3,,,,,trunk from the northwest pin on the flow-04 placement; 686 cloned clock gates; insertion 437.4 ps and skew 74.9 ps at SS on the placement estimate; skew 89.6 ps on global route; 2458 hold buffers
signoff-03,aac7f4f,signoff,-23.3,-46.4,-20.4,0,44307,11338,73893,first make signoff from a clean checkout; stock tree; ECO repaired 4273 cells then rerouted every net (flow: SS setup -31.4 ps; FF hold -20.4 ps); SIGNOFF FAIL: routing (44307 checker markers); drc (55070 markers in rules stock blocks keep); lvs (18 M2 strips lost in streaming); a stale electrical row; open rtl; slack; clocks; own clock-report 520.0/238.6 ps
signoff-04,63eeb5a,signoff,14.2,0.0,5.7,0,43080,11026,68798,make signoff on the trunk layout with registers as written; slack; clocks; LVS; IR; rtl pass; SIGNOFF FAIL: routing and drc from minimum-area patches lost in the ECO stage; stale rtl/slack/clocks rows; open electrical (18 scan-enable slew pins); own clock-report 458.9/106.7 ps
eco-03,none,eco,,,,,3509,,,incremental ECO on the routed database of signoff-04 with parasitics from a separate session (patches kept): 1549 cells; 1429 nets rerouted; 606 markers at 20% of the first pass (898004 in eco-02); 3895 then 1201 after two passes; two pin-access restarts (DRT-1231); stopped at the end of the session
drc-01,none,drc,,,,,9,,,command DRC alone on the routing-stage database of signoff-04 with its 136799 patches: 9 markers in 20 of 256 windows (8390 in the same areas of signoff-04); each on the edge of its window; stopped after 20 windows; own check drc-markers clears them on the whole GDS
eco-04,8d63f4f,eco,,,,,4090,,,committed incremental ECO stage on the routed database of signoff-04 (4 threads): 1552 cells; 3842 nets rerouted; passes 12870 -> 3604 and 13352 -> 4090; three pin-access stops on flop SE and D pins; stopped after 95 min for memory
clock-03,5b1bc4b,cts,,,,,,,,clock tree rebuilt to the budget in three attempts (attempt 2 kept; attempt 3 global route congested) on the signoff-04 placement: own levels under each tap; balancing on a global route of the tree; M6/M7 trunk rule; SS insertion/skew at the tree stage 428.1/53.4 then 423.7/52.2 then 390.3/44.2 ps; at global route 447.6/53.2 and 403.2/39.7 ps; not routed
signoff-05,15e8732,signoff,,,,0,4298,,,closing make signoff from a clean checkout: stages through routing repeat signoff-04 exactly; ECO incremental route stopped four times on pin access (DRT-1231); in-session full reroute stalled at 4298 markers; stage failed; no GDS; command not run
signoff-06,392ac51,signoff,12.0,0.0,7.6,0,0,11026,68801,closing run continued from the routing stage of signoff-05 with a full-reroute ECO in a fresh session: 0 router markers; routing; drc; lvs; slack; clocks; ir pass; SIGNOFF FAIL on electrical only (11 scan-enable pins of two gates clones over 320 ps at FF; 5 at SS); own clock-report 459.8/107.5 ps
signoff-07,de568d9,signoff,,,,,,,,closing make signoff from a clean checkout with the rebuilt clock tree: global route overflow 0 in 26 min (trunk rule off 3 feeds); setup -51.8 ps SS at global route; repair stopped with GRT-0232 in an incremental update after taking the rule off 29 more trunk and feed nets; no GDS
signoff-08,439e281,signoff,,,,,,,,closing make signoff from a clean checkout; stages through the clock tree and the first global route equal to signoff-07; repair with congestion allowed: slew 109 buffers; hold repair at about 4.4 s per buffer under persistent overflow at the top channel (trunk and feeds under the trunk rule); stopped by pid after 112 min; no GDS
route-03,439e281,route,,,,0,,,,routing stage trials on the clock-tree database of signoff-08 (3 threads; stopped before detailed routing): hold repair 4.4 s a buffer under the trunk rule; 3.1 s rule off feeds only; 2.8 s M6/M7 spacing only; 3.0 s rule off after the first global route; 0.8 s rule off before global route (t3: GR 3.5 min; repair 50 min; overflow 0; setup +15.0 ps SS; hold +13.1 ps FF); clock at GR 441.2/55.8 ps SS without the rule against 403.2/39.7 under it
route-04,1f89eb0,route,8.4,0.0,-39.2,0,0,,,routing stage of a make signoff continued from the clock-tree stage of signoff-08: global route 2.9 min overflow 0; repair 46 min (3122 hold buffers); detailed route 34 min to 0 markers; trunk 547 of 6487 um on M6/M7; before ECO setup +8.4 ps SS hold -39.2 ps FF 49 slew; clock-report routed 435.3/122.4 ps SS (310.6/89.2 FF)
clock-04,c648e25,eco,,,,0,0,,,tap arrivals of route-04 routed against global route: extraction reads trunk and feed wires at about half the estimate delay so taps come 1.9 to 74.1 ps earlier routed (one 10.7 ps later); ECO clock balance trial on route-04 final.odb: 9 stages in 91 out; 358.9/53.2 ps SS before the reroute; whole ECO stage on 3 threads: 943 cells; reroute to 0 markers; clock-report 366.6/42.1 ps SS (265.0/50.7 FF)
signoff-09,c648e25+fd6a42a,signoff,26.1,0.0,0.3,0,0,11023,68429,closing make signoff from a clean checkout at c648e25 through routing (identical to route-04); ECO stage stopped twice and continued in the same build folder: f8b993f (supply pins of dont-touch cells tied) gave lvs FAIL on 3 unrouted new delay-stage nets; fd6a42a (balance inside the incremental mode; unrouted-net check): ECO 943 cells; reroute to 0 markers; SIGNOFF PASS 28 passed; make signoff open on clock-report 368.1/44.4 ps SS (265.0/51.2 FF); hold +0.3 ps FF
hold-01,0f38222,eco,19.5,0.0,8.4,0,0,,,hold pass after the ECO reroute tried on signoff-09 ECO database (3 threads): extraction of the rerouted wires; hold repair to 8 ps in shift then func mode: 5 buffers; 9 nets rerouted incrementally; detailed route 43/1/1/0 markers in 41 min; hold at FF +0.3 -> +8.4 ps func and 3.6 -> at least 10 ps shift on the finishing extraction; setup unchanged
release-1.0,e85fff3,signoff,26.1,0.0,0.3,0,0,11023,68429,release 1.0: make signoff from a clean checkout and an empty build folder at e85fff3 (02:04 to 07:06; databases through routing identical to signoff-09; ECO DEF identical) then signoff run --release on the same build (05:20 to 07:16): SIGNOFF PASS 28 passed in make signoff and SIGNOFF PASS 29 passed (record 18 of 18) in the release run; make signoff open on clock-report 368.1/44.4 ps SS (265.0/51.2 FF); hold +0.3 ps FF
eco-05,ec5370c,eco,16.7,0.0,9.1,0,0,,,incremental ECO reroute trial on release-1.0 final.odb (4 threads): only nets the balance and repair changed lose their wires: 1918 of 71918 signal nets (71 clock nets of 1593); markers 4063/274/161/8/3/3/0; no DRT-1231; stage 57 min; clock-report 366.7/43.2 ps SS (259.9/45.8 FF); hold pass 4 buffers to +9.1 ps FF func and +10.7 ps shift; kept clock paths within 0.05 ps of the extraction
clock-05,2e1c22c+15ca750,eco,7.1,0.0,11.6,0,0,,,"fourth clock tree: trunk stages drive only their wire; feeds through splitters on the trunk wire; taps of at most 12 leaves; SRAM pins on own taps; tree above the leaves on M6 and M7 by the clock layer range; SLVT/LVT chains; tree stage 346.4 to 379.1 ps SS; global route 389.4/40.6 ps SS against 441.2/55.8 for the release 1.0 tree; routing trial of trial 13 (8 threads): 0 markers; routed 381.8/65.6 ps SS; ECO trim of 121 taps; incremental route stopped on DRT-1231 then stalled at 150 markers in the same session; fresh-session full reroute to 0 markers; clock-report 369.9/35.7 ps SS (275.3/49.1 FF); hold pass +11.6 ps FF; 19 clone SE pins over the 320 ps slew limit (347.9 ps) on one 44-load scan-enable net, not split by the hold pass's slew repair; 1352 tree buffers against 920"
hold-02,cb0da72,eco,7.1,0.0,11.6,0,0,,,load split in the hold pass tried on clock-05's ECO database (12 threads): 19 clone SE pins over 320 ps (347.9 ps) on one 44-load scan-enable net; the net split into two 22-load halves by a second BUFx16f_R; 4 cells; 9 nets rerouted; markers 76/7/2/0; finishing extraction: no slew cap or fanout violator; setup +7.1 ps SS; hold +11.6 ps FF
scan-shift-02,1696b41,scan,,,,,,,,scan-shift check with a 100 ps clock-to-output delay in the flop models: on signoff-10's build chain 3 had failed from position 95 (clock through 16 cells against 10 for the flop before it) in the zero-delay simulation; with the delay 17 chains of 13306 flops pass; swapped flops still fail
eco-06,c191ee1,eco,10.0,0.0,12.8,0,0,,,"resume of clock-05's stalled incremental ECO route in a fresh session (3 threads): 150 markers and 1 pin without access; 154 nets rerouted (9 clock nets); markers 1020/83/52/11/11/0; no antenna violation; clock-report 370.6/34.1 ps SS (276.0/49.9 FF) against the balance's 370.5/35.0; hold pass (rerun alone at 12 threads after an out-of-memory stop beside signoff-10): load split of one net; finishing extraction setup +10.0 ps SS, hold +12.8 ps FF, no slew or cap violator"
signoff-10,cb0da72,signoff,29.2,0.0,11.6,0,0,11202.8,70205,closing run from a fresh clone and an empty build folder at cb0da72 (17:40 to 20:57; backend 1 h 56 min): fourth tree; ECO balance 110 taps trimmed; incremental ECO reroute of 1613 nets (246 clock nets) to 0 markers in 7 passes without DRT-1231; hold pass +11.6 ps FF; SIGNOFF PASS 28 passed in make signoff and SIGNOFF PASS 29 passed (record 18 of 18) in the release run; make signoff fail on scan-shift (zero-delay simulation race of the check; fixed in 1696b41 and passing on this build); clock-report open 369.3/34.0 ps SS (274.4/48.5 FF); not a release
clock-06,20a9a02,cts,-3.8,-6.4,-8.6,0,,,,"fifth clock tree attempt on signoff-10 scan.odb (3 threads): what sets the ECO target (taps 119 and 40; loaded stages 42 to 52 ps against the model 31 to 34); 12 tree-stage trials; kept: feeds planned a second time on measured node arrivals and tap own delays as the least bound under the node limits; tree stage 354.7 ps before balancing and 361.1 ps after trim (379.1 for the fourth tree); 465 delay stages (713); 4822 hold buffers (4588); routing-stage global route overflow 0; clock-report on the guides 363.6/35.1 ps SS (389.4/40.6 fourth tree); latest tap without chain 361.7 ps (377.7); routing trial (12 threads): routing stage ended with 1 M3 spacing marker; routed latest tap without chain 361.6 ps (364.1 fourth tree); ECO balance 362.0/41.6 ps SS (369.3/34.7); ECO hold buffers 284+710 (248+400); ECO reroute, hold pass and clock-report on the rerouted database not measured; WNS/TNS/hold columns are the global route before repair"
release-1.1,36efc58,signoff,29.2,0.0,11.6,0,0,11202.8,70205,release 1.1: make signoff from a fresh clone and an empty build folder at 36efc58 (21:50 to 01:41; backend 1 h 56 min) and signoff run --release on the same build on cores 12-14 (00:11 to 01:55); build byte for byte that of signoff-10 through routing and equal in the final netlist SPEF body and stage reports; SIGNOFF PASS 28 passed in make signoff and SIGNOFF PASS 29 passed (record 18 of 18) in the release run; make signoff open on clock-report only (369.3/34.0 ps SS); scan-shift pass; hold +11.6 ps FF func and +13.5 ps shift; latency 4 cycles all banks; tagged release-1.1
clock-07,b74f1dd,budget,,,,,,,,sixth clock tree attempt (lines of fan-out-1 BUFx16f stages from the end of the root's wire to hubs at the far taps): stage delays measured by scripts/chain_delay.tcl on release 1.1's extraction (chain stages 32.4 ps at 80 to 90 um and 34.8 ps at 90 to 100 um; loaded trunk stages 36.6 to 54.3 ps); budget after a fresh review (cases C36 to C40) 336.6 ps at SS at mean stage delays to the east end of the lower row gap against a gate of 325 ps; stopped at the first gate; no tree built
eco-07,6e717c0,eco,,,,,1,,,cause of DRT-1231 on run clock-06's databases: kept wires meeting a pin's end across a third-pass window edge away from its access points (24 nets in clock-06 and 23 in clock-05 with both stopped pins among them); with them rerouted the ECO route from clock-06's eco_global_route.odb passed without DRT-1231 (markers 3192/210/166/9/5/5 then 1 for 18 passes) and kept the routing stage's M3 marker (VSS stack against net7131's via 14 nm away); routing-stage fix (grid shape kept out and the marker's nets routed again) cleared it in a local check (8/2/2/2/0); fixes in 6e717c0
signoff-11,b74f1dd,eco,,,,0,1,,,"closing run of the fifth tree from a fresh clone and an empty build folder (04:03 to 06:34, 12 threads on 11 cores): repeated clock-06's trial exactly (tree 354.7/361.1 ps; routing overflow 0 and one M3 marker; ECO 2386 nets rerouted then DRT-1231 at the same pin after 3182/209 markers); stopped once the causes were found; restarted with the fixes as signoff-12"
signoff-12,6e717c0,eco,,,,0,2,,,closing run of the fifth tree with the eco-07 fixes (06:34 to 09:32; front end and tree taken from signoff-11): routing stage ended with the M3 marker and its second route in the same session left 2 markers on net7131 against the VSS stack; ECO balance 362.0/41.6 ps SS; incremental route with 25 off-access nets rerouted passed without DRT-1231 and settled at 1 marker (the M3 one); stopped in the resume at the end of the session
wire-01,70850ee,probe,,,,,0,,,"three chains of SLVT BUFx16f on the clock layers routed into release 1.1's database (0 markers) and extracted by scripts/wire_probe.tcl: stages 4 to 6 at SS 0.313 to 0.315 ps/um at minimum width and 94 um; 0.313 to 0.322 ps/um at 0.16 um width and 94 um; 0.291 to 0.295 ps/um at 0.16 um and 112 um; about 11 ps on the sixth tree's 432 um line, not enough for its gate; layer report of the probe wires came out empty (unchecked)"
signoff-13,70850ee,signoff,19.4,0.0,8.8,0,0,,70381,"closing run of the fifth tree with both routing fixes (ECO from 14:29; marker route run alone at three threads on clock-06's route.odb: markers 8/2/2/2/0; front end and tree from signoff-11): ECO balance 362.0/41.6 ps SS; incremental route 3182/207/164/7/4/4/0 with no DRT-1231 and no fallback; hold pass 24/2/1/0; flow setup +19.4 ps SS and hold +8.8 ps FF (func) +9.6 ps (shift); own clock check 364.5/36.2 ps SS and 273.5/48.2 ps FF; sign-off stopped unfinished at the end of the session after 16 of its checks had passed (routing, slack, electrical, clocks, ir not reached)"
release-1.2,5d0b69d,signoff,25.4,0.0,8.8,0,0,11196.1,70381,release 1.2: make signoff from a fresh clone and an empty build folder at 5d0b69d (16:17 to 20:17; backend 2 h 14 min) and signoff run --release on the same build on cores 12-14 (18:57 to 20:37); fifth tree; routing stage's first route ends on the M3 marker as in clock-06 and its marker route at 12 threads writes final.odb byte for byte that of signoff-13 (markers 8/2/2/2/0); ECO balance 362.0/41.6 ps SS; 25 off-access nets rerouted and incremental route 3182/207/164/7/4/4/0 with no DRT-1231 and no fallback; hold pass 24/2/1/0; SIGNOFF PASS 28 passed in make signoff and SIGNOFF PASS 29 passed (record 18 of 18) in the release run; make signoff open on clock-report only (364.5/36.2 ps SS; 273.5/48.2 ps FF); hold +8.8 ps FF both modes; setup +26.6 ps SS (output +25.4 ps); latency 4 cycles all banks; tagged release-1.2
wire-02,49ff7f1,probe,,,,,,,,"no routing: release 1.1's 25 chain stages of run clock-07 (eco.odb with final_slow.spef) against stages 4 to 6 of wire-01's minimum-width chain (probe.odb with probe.spef) at SS; the tree's stages carry 5.9 fF mean coupling to neighbouring feeds (0 to 18.4 fF, about 1.0 ps a fF) and the probe's none; coupling taken out and input held at the probe's 26.1 ps: 27.6 ps at 85.0 um (0.325 ps/um, was 0.381) and 29.0 ps at 95.4 um (0.304 ps/um, was 0.365) against the probe's 29.4 ps at 94.4 um; layers, vias, length, input transition, load and driver under 0.5 ps a stage; the extraction gives 0.16 um wires minimum-width R and C; line clear of other clock wires 0.322 ps/um, budget 313.7 ps at mean stage delays (not routed); probe layer report fixed (scripts/net_layers.tcl) and fails on a net without wire or under half its pin distance"
measure-01,5d0b69d,measure,,,,,,,70381,"no build: tables of release 1.2 by scripts/power_classes.py, scan_hops.tcl, tap_stages.tcl and port_registers.tcl; cells 29.43 mW of 132.36 (macros 102.9 mW); clock tree 12.27 mW (delay stages 2.71 mW in 643 BUFx6f), registers 9.98 mW, hold buffers 0.41 mW in 8,509; 7,038 hold buffers on scan hops, 5,167 on hops between taps; 167 delay stages removable by the hold rule, 139 within 80 ps; verdict output registers 227.7 to 237.6 um from their pins"
trial-01,de174ce,cts,-66.0,-1631.1,,,,,,"recovery trial on release 1.2 synthesis, floorplan and grid (four threads): verdict output registers moved to 8 um inside the east edge gave -17.5 ps at placement and -66.0 ps at the tree stage on their D pins through the verdict_ready input path (move dropped); scan order by tap: hops between taps 3,485 to 360; hold repair at the tree stage 832 endpoints and 870 buffers against 2,613 and 4,822; 228 delay stages of hold buffers against 465; balance spread 30.0 ps and 36.1 ps after one trim on an uncalibrated model; routing stage not run"
trial-02,904f71c,route,6.4,0.0,15.0,0,,,,"recovery trial on release 1.2 synthesis, floorplan and grid (eight threads) with the measured stage model, two trims and power recovery on the global routes: tree stage 162 delay stages, hold repair 867 endpoints and 234 buffers, trims overshot (sinks 318.1 to 371.6 ps); global route overflow 0, setup -12.1 ps before repair and +6.4 ps after power recovery (20,230 cells resized in 35 minutes, 0.61 mW of estimate); cell power estimate 26.25 mW against 29.22 mW for release 1.2"
measure-02,5d0b69d,measure,,,,,,,70381,"no build: registers of release 1.2 by clock gate and RTL register with the workload activity of its sign-off run (scripts/register_gating.py): 1.227 uW a flop clocked every cycle; 5,768 core flops ungated (7.96 mW); gating the group table, control registers, counters and verdict queues (1,710 flops) would save 2.2 to 2.8 mW; no RTL changed"
signoff-14,15293d7,signoff,13.1,0.0,8.0,0,0,,,"closing run of the recovery (make signoff at eight threads in a clone; synthesis to grid from release 1.2, placement and scan from trial-02): tree stage 94 LVT taps, balance kept, 160 delay stages, 250 hold buffers; global route overflow 0, +12.5 ps after repair, 284 hold buffers; ECO balance 139 of 145 taps, 166 stages, 402 hold buffers, incremental route stopped on DRT-1231 and the resume routed 70 nets to 0 markers; hold pass 2 buffers; flow setup +13.1 ps SS, hold +8.0 ps FF (func), +14.1 ps (shift); floorplan note 1,619 hold and 10,305 repair buffers; own clock check 378.5/65.5 ps SS (an ECO-laid HB2xp67 at 61.7 ps); power 129.95 mW (cells 27.02 mW)"
clock-check-01,eddc138,check,,,,,,,,"clock checks split into clock-insertion and clock-skew, pending rows of own checks with figures: make own-verdict-cases fails a skew of 85.0 ps, an insertion of 378.5 ps and three missing sinks with the insertion row standing and leaves the listed figure open; on release 1.2's build made again at twelve threads (ECO route and hold pass as in the release) 364.5/36.2 ps SS and 273.5/48.2 ps FF, clock-insertion open at its listed 364.5 ps, clock-skew pass"

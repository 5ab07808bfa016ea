run,commit,lanes,stage,cells,cell_area_um2,util_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
syn-1,c014c42,8,synthesis,152677,21377,,2,,,,,slack by layout estimate
syn-2,c014c42,4,synthesis,108239,16271,,8,,,,,slack by layout estimate
syn-3,42bc2ad,4,synthesis,111593,16098,,17,,,,,slack by layout estimate; scan_en case analysis; gates of 16 bits and more
place-4,c014c42,4,placement,108239,,68,-85.1,-58.4,,242,,trial global route overflow edges
place-5,42bc2ad,4,placement,111593,,68,-48.8,-0.74,,61,,
syn-4,2f3b054,4,synthesis,109511,15914,,,,,,,aim 0.9
place-6,2f3b054,4,placement,109511,,68,31.2,0.0,,193,,milestone met at placement
route-1,77ecfa2,4,final,131302,19997,71,18.7,0.0,5.2,0,0,flow report with extracted SPEF; skew 50.1 ps; hold cells 3.55%; SLVT 25.6%
route-2,3b6c718,4,final,127718,19809,71,22.8,0.0,3.3,0,0,flow report; skew 64.4 ps over flops and SRAM pins (two window SRAM clocks early); sign-off run signoff-1
route-3,3527979,4,final,127926,19756,71,20.2,0.0,6.8,0,0,flow report; SRAM clock trim; skew 52.1 ps
route-4,17882d7,4,final,128032,19777,71,31.2,0.0,6.6,0,0,flow report; new power grid and frozen outline; skew 49.8 ps; sign-off run signoff-2
signoff-1,3b6c718,4,signoff,129604,19892,71,18.7,0.0,4.4,,0,sign-off command on route-2: FAIL (structure; IR 24.2%/38.3%)
signoff-2,17882d7,4,signoff,129918,19859,71,30.5,0.0,5.0,,0,sign-off command on route-4: OPEN (IR 6.27%/5.75% pending as a tool item); own check-ir 0.97%/0.83%
signoff-3,ab05caf,4,signoff,129918,19859,71,30.5,0.0,5.0,,0,sign-off command 1.6d on route-4 rebuilt from an empty build folder: OPEN (IR 6.27%/5.75% pending as a tool item); own check-ir 0.97%/0.83%, 6.27%/5.80% at the command's SRAM count
fails-1,cc6451c,4,checks,,,,,,,,,own checks on bad inputs on route-4: 9 of 9 refused; the target itself failed with the IR case at the specification's count
signoff-4,655da61,4,signoff,129918,19859,71,30.5,0.0,5.0,,0,sign-off command 1.6d on route-4 with the new bench checks: OPEN (IR pending as a tool item); mutants 29/30 and 19/20
power-1,4a5d2bf,4,signoff,129918,19859,71,,,,,,power and ir checks of command 1.6d on route-4 with the new limits: the command refuses the SRAM figures below zero (power ERROR; ir OPEN); SRAMs count 1.13 to 3.16 mW each from instances.tsv; own check-ir 0.99%/0.85%
model-1,4a5d2bf,4,checks,,,,,,,,,timing models of route-4 against flat timing: at most 2.7 ps optimistic on any port at SS and FF
route-6,4a5d2bf,4,route,131197,20000,71,27.6,0.0,9.0,,0,study: second hold repair at 14 ps with a 25 ps setup guard; slack by the sign-off command's slack check; not taken
route-7,e6178b1,4,route,130943,20002,71,24.5,0.0,10.1,,0,scan-in and CSR input ends under 14 ps get a buffer at their pin; slack by the sign-off command's slack check; taken
signoff-5,ac96fc1,4,signoff,132829,20085,71,24.5,0.0,10.1,,0,clean checkout; make signoff with --record on route-7 rebuilt identically: OPEN (power and ir pending as tool items); own checks pass; check-ir 0.99%/0.88%
fails-2,1a2e652,4,checks,,,,,,,,,own checks on bad inputs on the signoff-5 build: 13 of 13 refused, check-lef, check-model and the SRAM floor of check-ir among them
release-1,ac96fc1,4,signoff,132829,20085,71,24.5,0.0,10.1,,0,--release on the signoff-5 build: FAIL (power and ir, open tool items, fail a release); 27 checks pass, record among them; figures equal signoff-5's
ci-6,6915973,4,ci,,,,,,,,,clean-clone .ci/run with an empty HOME: pass in 20 min 46 s; route-7 netlist equivalent to the RTL
power-2,b10220d,4,signoff,,,,,,,,,power and ir checks of command 1.6d on route-7 under the limits at the specification's SRAM figures: power passes (413.7 mW, SRAMs 351.7 mW); ir 6.27% VDD / 5.75% VSS at the south bank queue clusters
gate-1,b8a0a1e,4,grt,128072,19717,72,-5.3,-15.5,6.8,10,,SRAM clock gates at ICGx2: macro pin slew 146 ps at the tree, skew 81.3 ps at global route; not routed
gate-2,f044aa8,4,route,130739,20042,71,18.5,0.0,-0.2,10,0,SRAM gates at ICGx8DC; slack by the sign-off command: hold -0.2 ps at FF (scan_in[3]), 16 ends under +10.1 ps; own skew 42.6 ps at SS
gate-3,1368d61,4,eco,,,71,22.7,0.0,10.0,10,0,study before that commit: hold ECO at a 12 ps margin, one round, 49 buffers; hold +9.96 ps at an SRAM data pin
gate-4,1368d61,4,eco,,,71,14.0,0.0,8.6,10,0,study before that commit: hold ECO at 14 ps, one round, with a 30 ps setup guard, 256 buffers; a buffer on the CSR input of s_axil_arready took setup to +14.0 ps
gate-5,1368d61,4,eco,130998,20061,71,18.6,0.0,10.4,10,0,hold ECO at 14 ps, 50 ps setup guard, extracted again each round: 259 buffers; sign-off setup +18.6 ps, hold +10.4 ps at FF in both modes; taken
rebuild-2,ac96fc1,4,final,,,,,,,,,release 1.0's commit from a clean clone with an empty build folder: make final in 4 min 30 s; final DEF equal to signoff-5's build (route-7)
mut-3,2f28a09,4,signoff,,,,,,,,,bench and mutants with the churning context bench: 15 of 15 bench items; mutants 29 of 30 (all) and 19 of 20 (control), survivor 30 caught; survivors 27 and 105 as in release 1.0
ci-7,98ea077,4,ci,,,,,,,,,clean-clone .ci/run with an empty HOME beside the release-2 run: pass in 17 min 50 s; flow through the hold ECO with no router violation, gate-5's netlist equivalent to the RTL
signoff-6,8dccc78,4,signoff,130998,20143,71,18.6,0.0,10.4,,0,clean checkout; make signoff with --record on gate-5 rebuilt identically: SIGNOFF PASS (28 passed); own checks pass; power 139.6 mW; drop 1.95% VDD / 1.21% VSS
release-2,8dccc78,4,signoff,130998,20143,71,18.6,0.0,10.4,,0,--release on the signoff-6 build: SIGNOFF PASS (29 passed, record among them) in 43 min 6 s
fails-3,8dccc78,4,checks,,,,,,,,,own checks on bad inputs on the signoff-6 build: 12 of 12 refused, the IR count case at ten times the SRAM figures among them
trace-1,8dccc78,4,final,,,,18.6,,,,,release 1.0 and 1.1 rebuilt from clean clones and rst_n to the divider gate's enable reported stage by stage: the gate's capture clock arrives 23.7 ps earlier one tree level higher; not a fault of the flow
chip-0,9bf5fa5,4,checks,,,,,,,,,first chip netlist of four engines in OpenSTA: SPEF read under each instance path leaves the 1692 port nets driven from the chip without wires inside the engines; the layout tool's timer read the same session 14 ps apart (scripts and flow changes not yet committed; they landed in ebf06bc and 561f2b4)
chip-1,9bf5fa5,4,checks,,,,18.1,,19.9,,,func SS with the layout tool's SPEF: inside equal to the block alone; hold 2.0 ps better than the sign-off extraction (17.9); taken: hand-off SPEF from OpenROAD's extractor (scripts and flow changes not yet committed; they landed in ebf06bc and 561f2b4)
chip-2,9bf5fa5,4,checks,,,,18.6,,10.4,,,full check on release 1.1's layout and the new SPEF: block alone equal to sign-off; CSR outputs miss hold at SS; model sessions left clk ports untimed (scripts and flow changes not yet committed; they landed in ebf06bc and 561f2b4)
model-2,9bf5fa5,4,checks,,,,,,,,,check-model at SS FF TT on the OpenROAD SPEF: FAIL at scan_in[1] hold, model 6.7 ps optimistic at SS (scripts and flow changes not yet committed; they landed in ebf06bc and 561f2b4)
model-3,9bf5fa5,4,checks,,,,,,,,,check-model at SS with a model written by OpenROAD: FAIL, up to 16.7 ps optimistic and supply pins in the model; not taken (scripts and flow changes not yet committed; they landed in ebf06bc and 561f2b4)
gate-6,ebf06bc,4,final,,,,21.3,0.0,10.4,,0,hold ECO with a BUFx4 at the scan_in[1] pin: 1 port buffer and 257 + 1 hold buffers; router and ECO violation reports empty
model-4,ebf06bc,4,checks,,,,,,,,,check-model on gate-6: PASS at SS FF TT, at most 3.9 ps optimistic (m_axi_rdata[196] hold at SS)
slack-2,ebf06bc,4,signoff,,,,21.3,0.0,10.4,,,sign-off slack and electrical on gate-6: PASS
chip-3,561f2b4,4,checks,,,,33.2,,-13.2,,,check-chip on gate-6: PASS with five CSR outputs listed (hold -2.5 to -13.2 ps at SS); inside equal to the block alone; block alone equal to sign-off; models at most 2.7 ps optimistic
rebuild-3,8dccc78,4,final,,,,,,,,,release 1.1's commit from a clean clone with an empty build folder (during trace-1): make final; final DEF and netlist equal to gate-5's
ci-8,0807ea2,4,ci,,,,,,,,,clean-clone .ci/run with an empty HOME beside the signoff-7 run: pass in 22 min 27 s; flow through the hold ECO with the port buffer, no router violation
fails-4,561f2b4,4,checks,,,,,,,,,the two new check-chip bad inputs on gate-6 (SPEF of engine 3 under engine 2's path; partners without latency): both refused with the expected message
signoff-7,0807ea2,4,signoff,132884,20143,71,21.3,0.0,10.4,,0,clean checkout; make signoff with --record on gate-6 rebuilt identically: SIGNOFF PASS (28 passed); own checks pass, check-chip with 5 listed CSR misses; 83 min 36 s
release-3,0807ea2,4,signoff,132884,20143,71,21.3,0.0,10.4,,0,--release on the signoff-7 build with runs/signoff.csv of 60e72e4: SIGNOFF PASS (29 passed, record among them) in 41 min 47 s
fails-5,9ff8d27,4,checks,,,,,,,,,make check-own-fails on the signoff-7 build: 14 of 14 bad inputs refused, the two check-chip cases among them, in 23 min 41 s
trace-2,3362128,4,checks,,,,,,-13.2,,,path report of s_axil_awready hold at SS in chip-3's netlist: the CSR partner's library hold time 109.5 ps under one chip clock gate for 106 partners (13.4 ps at a sharp edge)
chip-4,219a776,4,checks,,,,33.2,,37.5,,,check-chip with partners on leaf buffers and the output hold budgets on gate-6: PASS with no listed miss; boundary hold +37.5/+7.1/+20.5 ps at SS/FF/TT; s_axil_awready +76.3 ps at SS
fails-6,219a776,4,checks,,,,,,,,,the new chip-slew case on gate-6 (one leaf for every partner of a domain): refused with a 451.4 ps partner clock edge
gate-7,0c2a086,4,final,131837,20150,71,,,,,0,constraints with output hold budgets; hold ECO judging SS and FF each with its own budget (14 ends at SS, 254 at FF); 802 more hold buffers after the tree; hold buffers 4.94%
slack-3,0c2a086,4,signoff,,,,22.6,0.0,11.4,,,sign-off slack and electrical on gate-7: PASS; hold +18.3 ps at SS and +15.7 at TT
chip-5,0c2a086,4,checks,,,,32.9,,20.7,,,check-chip on gate-7: PASS; boundary hold +61.8/+20.7/+37.6 ps at SS/FF/TT (m_axi_rready); inside equal to the block alone; block alone equal to slack-3
model-5,0c2a086,4,checks,,,,,,,,,check-model on gate-7: FAIL; m_axi_rdata[191] hold 5.3 ps and m_axi_rdata[199] 5.1 ps optimistic at SS, 17.9 and 16.2 fF of pin wire
gate-8,e7a35c7,4,final,131849,20152,71,,,,,0,gate-7 with port buffers at the 39 inputs of more than 12 fF of pin wire; ECO 4 ends at SS and 237 at FF, then 1; router violations 0
model-6,e7a35c7,4,checks,,,,,,,,,check-model on gate-8: PASS; at most 3.2 ps optimistic (m_axi_rdata[219] hold at SS)
slack-4,e7a35c7,4,signoff,,,,,,,,,sign-off slack and electrical on gate-8: PASS; its sdc audit was stopped after 30 minutes to free the machine for signoff-8
ci-9,de0e23e,4,ci,,,,,,,,,clean-clone .ci/run with an empty HOME beside the signoff-8 run: pass in 20 min 19 s; the tool list now from tools/required.mk
rebuild-4,0807ea2,4,final,,,,,,,,,release 1.2's commit from a clean clone with an empty build folder: make final in 6 min 23 s; final DEF and netlist equal to signoff-7's
signoff-8,de0e23e,4,signoff,133735,20234,72,21.8,0.0,11.4,,0,clean checkout; make signoff with --record on gate-8 rebuilt identically: SIGNOFF PASS (28 passed); own checks pass, check-chip with no listed miss and signoff/pending empty; 72 min 52 s
release-4,6d08999,4,signoff,133735,20234,72,21.8,0.0,11.4,,0,--release on the signoff-8 build with runs/signoff.csv of 6d08999: SIGNOFF PASS (29 passed, record among them) in 37 min 26 s
fails-7,6d08999,4,checks,,,,,,,,,make check-own-fails on the signoff-8 build: 15 of 15 bad inputs refused, the three check-chip cases among them, in 27 min 44 s
power-4,ade2a14,4,signoff,,,,,,,,,power and ir of command 1.6d on a rebuild of release 1.3 (gate-8's counts): PASS; 140.1 mW; drop 1.95% VDD / 1.21% VSS at u_line256_hi; maps read by tile and by layer (runs/power.rst)
hold-1,ed2ec56,4,final,,,,18.8,0.0,10.3,,0,release 1.3 with the smallest output hold figure in two-corner sessions: hold buffers 6013 after the tree and 2184 at global route against 6652 and 2301; 11726 cells (4.67%) against 12424 (4.93%); slack and electrical PASS
grid-1,4e3a49a,4,final,,,,,,,1,0,release 1.3's constraints with the delay lines' macro grid alone: hold buffers 12946 cells (5.20%); router violations 0
power-5,4e3a49a,4,signoff,,,,,,,,,power and ir on grid-1: PASS; 139.3 mW; drop 1.557% VDD at u_line256_hi / 0.973% VSS at clkbuf_macro_tap_41
gate-9,4e3a49a,4,final,,,,3.4,0.0,13.0,25,0,output hold change and macro grid together: hold buffers 12043 cells (4.79%); electrical FAIL (335.4 ps slew at a global-route hold buffer; s_axil_awaddr[5] without a port buffer)
power-6,4e3a49a,4,signoff,,,,,,,,,power and ir on gate-9: PASS; 139.4 mW; drop 1.557% VDD at u_line256_hi / 0.981% VSS at clkbuf_macro_tap_41
gate-10,4e3a49a,4,final,,,,7.4,0.0,10.0,,0,gate-9 with the port buffers kept out of the repair after placement (not committed): electrical FAIL (s_axil_awaddr[5] buffer already gone in global placement)
gate-11,8d75f4a,4,final,,,,21.4,0.0,12.1,17,0,gate-9 with the layout tool keeping a buffer or lone repeater at every port: slack and electrical PASS; hold 12.1/20.5/30.6 ps at FF/TT/SS; hold buffers 11718 cells (4.67%)
gate-12,a3adf91,4,final,,,,-32.9,,13.0,25,0,gate-9's layout with the ECO's port query and slew repair (port setting off): 4 ports buffered and one BUFx2 at 340.1 ps resized; electrical PASS; rst_n setup -32.9 ps from its port buffer, so lone inverters are now left alone
gate-13,a3adf91,4,final,,,,21.4,0.0,12.1,17,0,gate-11 with the ECO's port query and slew repair, which changed nothing: slack and electrical PASS; the release candidate
handoff-1,663460f,4,views,,,,,,,,,make views of the six per-corner SDCs on release 1.3's layout: nine -min figures equal signoff-8's to 0.1 ps; the layout tool's own SDC at FF took another reference register (-27.05 against -24.20 ps)
handoff-2,663460f,4,checks,,,,,,,,,check-model under the per-corner SDCs on release 1.3's layout: PASS; at most 3.2 ps optimistic
handoff-3,663460f,4,checks,,,,,,,,,check-chip with block sessions under the per-corner SDCs on release 1.3's layout: PASS; block alone equal to sign-off within 0.04 ps; no listed miss; 13 min 28 s
handoff-4,663460f,4,checks,,,,,,,,,check-own-fails on release 1.3's layout: 14 of 16 refused, model-corner among them; clock failed for want of the placed DEF in that build (refused in handoff-5) and ir-count for want of a sign-off power run (unchecked)
handoff-5,663460f,4,checks,,,,,,,,,the clock case of check-own-fails alone with the placed DEF written: refused
rebuild-5,de0e23e,4,final,,,,,,,,,release 1.3's commit from a clean clone with an empty build folder: make final in 6 min 38 s; final DEF and netlist equal to power-4's rebuild, whose figures equal signoff-8's
model-7,effd5fb,4,checks,,,,,,,,,check-model on gate-13 under its per-corner SDCs: PASS; at most 2.3 ps optimistic (scan_in[0] hold at TT)
chip-6,effd5fb,4,checks,,,,,,,,,check-chip on gate-13 with block sessions under the per-corner hand-off SDCs: PASS; block alone equal to sign-off within 0.04 ps; boundary hold +63.2/+20.0/+37.8 ps at SS/FF/TT; no listed miss; 16 min 34 s
ci-10,94701f1,4,ci,,,,,,,,,clean-clone .ci/run with an empty HOME beside signoff-9's build: pass in 21 min 55 s (its layout files equal those of the release commit)
signoff-9,aa088e5,4,signoff,134562,20238,72,21.4,0.0,12.1,,0,clean checkout; make signoff with --record on gate-13 rebuilt identically: SIGNOFF PASS (28 passed); own checks pass, check-chip with no listed miss and signoff/pending empty; drop 1.559% VDD / 0.874% VSS; 85 min 11 s
release-5,dfc2275,4,signoff,134562,20238,72,21.4,0.0,12.1,,0,--release on the signoff-9 build with runs/signoff.csv of dfc2275: SIGNOFF PASS (29 passed, record among them) in 40 min 16 s
fails-8,dfc2275,4,checks,,,,,,,,,make check-own-fails on the signoff-9 build: 16 of 16 bad inputs refused, the new model-corner case among them, in 33 min 21 s
syn-5,428deee,4,synthesis,109436,15890,,,,,,,both grades' netlist; the event counters take rst_n from a register (+453 cells against release 1.4's 108983)
grade-1,3821b9b,4,grt,132158,20483,72,-35.8,-518.5,4.5,21,,lmf_6400 at 625 ps with release 1.4's netlist and flow; reading of rst_n into the divider gate (-35.7 ps) and the worst 200 ends by kind; SLVT 29.8%
grade-2,3821b9b,4,grt,130863,20110,,-17.2,-55.9,,17,,work tree: SLVT on the three clock gates that rst_n reaches through logic; SLVT 24.9%
grade-3,3821b9b,4,final,131908,20138,,-14.7,,12.0,17,0,work tree: grade-2 and a region beside rst_n and scan chains ending north; sign-off slack g3 on it: setup -14.7 ps (scan_in to a chain's first flop) with 5 ends missing
grade-4,428deee,4,final,,,,-18.2,-96.0,,,0,work tree: counters' reset from a register and a reset port buffer of its own for the divider gate (dropped); figures at global route
grade-5,428deee,4,final,130044,20040,,6.7,0.0,10.7,5,0,work tree: the divider gate's clock 38.4 ps later; reset registers in the region; chains start and end near the ports; sign-off slack g5 PASS; g5pir: 162.4 mW and VDD 1.79%
grade-6,428deee,4,final,131938,20129,,1.8,0.0,-16.8,,0,work tree: chains of one full-height column and a 72 ps lag; flow's final report; hold lost; not taken
grade-7,99be859,4,final,130044,20040,,6.7,0.0,10.7,5,0,grade-5's settings from the committed files; DEF equal to grade-5's; a second build without the tree builder's useful skew option gave the same DEF
grade-8,79507e9,4,final,,,,1.7,0.0,7.1,,0,grade-7 with M5 every 0.6 um and M6 every 0.9 um over the delay lines; sign-off slack g8 PASS; g8pir: 161.2 mW and VDD 1.67% VSS 0.97%
gate-14,428deee,4,final,129802,20111,,27.2,0.0,11.0,,0,lmf at 714 ps with the counters' reset from a register; sign-off slack r1 PASS; SLVT 25.0% after the repair's last pass at the tree
ci-11,317328a,4,ci,,,,,,,,,clean-clone .ci/run with an empty HOME, both grades' flows side by side: pass in 20 min 22 s
rebuild-6,aa088e5,4,final,,,,,,,,,clean clone of release 1.4's commit with an empty build folder: final DEF and netlist equal signoff-9's byte for byte
gradechip-1,1f6ed59,4,checks,,,,,,,,,check-chip GRADE=lmf_6400 on lmf's views (func SS): refused, inside setup -38.8 ps at 625 ps
signoff-10,79507e9,4,signoff,131688,20194,72,27.2,0.0,11.0,,0,clean checkout; make signoff --record of both grades: lmf SIGNOFF PASS (28 passed) on gate-14 rebuilt identically; lmf_6400 SIGNOFF PASS (28 passed) on grade-8 rebuilt identically (setup +1.7 ps, hold +7.1 ps, VDD 1.67%); own checks of both pass; 139 min 11 s
release-6,b9e3e80,4,signoff,,,,,,,,,--release of lmf on the signoff-10 build: killed by the out-of-memory killer after 414 s beside a second sign-off run started by a dry run of make signoff; not counted
release-7,b9e3e80,4,signoff,131688,20194,72,27.2,0.0,11.0,,0,--release of lmf on the signoff-10 build: SIGNOFF PASS (29 passed, record among them) in 39 min 32 s
fails-9,b9e3e80,4,checks,,,,,,,,,make check-own-fails on the signoff-10 build beside the lmf release run: 17 of 17 bad inputs refused, grade-chip among them, in 51 min 6 s
release-8,b9e3e80,4,signoff,132606,20176,72,1.7,0.0,7.1,,0,--release of lmf_6400 on the signoff-10 build: SIGNOFF PASS (29 passed, record among them) in 42 min 40 s
power-tt-1,b9e3e80,4,signoff,131688,,,,,,,,power check alone (make power-tt) on the signoff-10 build of lmf (gate-14 of 79507e9): PASS 142.13 mW at TT; Liberty 86.13 mW with 5.813 mW leakage (cells 0.399 mW and SRAMs 5.414 mW); 11 min 8 s and 7.1 GB; scripts and configurations as committed in bd610d7
power-ss-1,b9e3e80,4,signoff,131688,,,,,,,,power check alone at SS (signoff/corners/lmf_ss.toml) on the signoff-10 build of lmf: PASS 134.20 mW; Liberty 78.20 mW with 8.056 mW leakage (cells 2.642 mW); SRAMs read at their typical view; 11 min 45 s and 6.8 GB; scripts and configurations as committed in bd610d7
power-ff-1,b9e3e80,4,signoff,131688,,,,,,,,power check alone at FF (signoff/corners/lmf_ff.toml) on the signoff-10 build of lmf: PASS 161.45 mW; Liberty 105.45 mW with 5.667 mW leakage (cells 0.253 mW); worst-case estimate 163.84 mW as counted; 12 min 9 s and 7.1 GB; scripts and configurations as committed in bd610d7
power-tt-2,b9e3e80,4,signoff,132606,,,,,,,,power check alone (make power-tt) on the signoff-10 build of lmf_6400 (grade-8 of 79507e9): PASS 161.23 mW at TT; Liberty 96.97 mW with 5.816 mW leakage (cells 0.403 mW and SRAMs 5.414 mW); 12 min 38 s and 6.9 GB; scripts and configurations as committed in bd610d7
power-ss-2,b9e3e80,4,signoff,132606,,,,,,,,power check alone at SS (signoff/corners/lmf_6400_ss.toml) on the signoff-10 build of lmf_6400: PASS 151.42 mW; Liberty 87.16 mW with 8.122 mW leakage (cells 2.708 mW); SRAMs read at their typical view; 13 min 16 s and 6.8 GB; scripts and configurations as committed in bd610d7
power-ff-2,b9e3e80,4,signoff,132606,,,,,,,,power check alone at FF (signoff/corners/lmf_6400_ff.toml) on the signoff-10 build of lmf_6400: PASS 183.24 mW; Liberty 118.98 mW with 5.668 mW leakage (cells 0.254 mW); worst-case estimate 185.69 mW as counted; 14 min 8 s and 7.0 GB; scripts and configurations as committed in bd610d7
vtslack-1,b9e3e80,4,checks,131688,,,27.2,,,,,make vt-slack on the signoff-10 build of lmf at SS: 32454 SLVT cells (31147 with 100 ps or more) leaking 2.10 mW and 14895 LVT cells leaking 0.30 mW; 5 min 3 s and 2.6 GB; scripts and configurations as committed in bd610d7
vtslack-2,b9e3e80,4,checks,132606,,,1.7,,,,,make vt-slack on the signoff-10 build of lmf_6400 at SS: 32355 SLVT cells (8866 under 50 ps) leaking 2.02 mW and 23153 LVT cells leaking 0.41 mW; 4 min 54 s and 2.7 GB; scripts and configurations as committed in bd610d7
vt-0,79507e9,4,reading,,,,,,,,,the repair log of gate-14 at the clock tree: the finish of setup repair sized 36803 cells (30782 by threshold) for a 1.4 ps miss at up to 10% of area for 1% of period; SLVT 25.6% after the tree
vt-1,5fa6b14,4,final,129898,19958,,41.6,0.0,11.2,,0,lmf without the finish of setup repair after the tree (SKIP_LAST_GASP): SLVT 4.7% after the tree and 9.3% final; sign-off slack and electrical PASS; two hold buffers sized into SLVT at global route
vt-2,5fa6b14,4,final,131793,20041,,,,,,0,vt-1 with a hook after global routing that takes hold buffers back to RVT where 25 ps of setup slack remain: one of two back; SLVT 9.2%; sign-off not run
vt-3,5fa6b14,4,final,131796,20041,,25.2,0.0,11.0,,0,the hook picks the smallest RVT buffer that keeps 10 ps or the best: both hold buffers RVT; SLVT 9.15% (check-slvt); sign-off slack and electrical PASS
spare-1,4b9464e,4,spares,132606,20176,,,,,,0,spare stage on lmf_6400's release 1.5 hold ECO database: 28 clusters of 26 cells; farthest core point 35.0 um; frozen check: placement pins outline unchanged; clock_tree 112 changes (the spare flops); 700 cells added; 346 nets rerouted (28 tie nets and 318 others); placement structure electrical parasitics slack PASS; equivalence passes
spare-2,4b9464e,4,spares,,,,,,,,,spare stage with 0.5 and 1.5 um of fill kept beside each spare: 321 nets rerouted; at 1.5 um the farthest core point lay 40.7 um from a whole cluster and the stage stopped (FLW-0988)
spare-3,3b0552e,4,eco,,,,,,,,,lmf_6400 laid out again by the release 1.6 flow: every stage database through the hold ECO equal to release 1.5's (grade-8) and the hold ECO DEF equal byte for byte
ci-12,3b0552e,4,ci,,,,,,,,,"clean-clone .ci/run with an empty HOME: dry runs start no tool; both grades' flows with the spare stage, router reports empty, frozen placement grid slack PASS, equivalence of the final netlists; pass in 24 min 5 s"
spare-4,ef1451e,4,final,,,,,,,,,both grades laid out again after scan stitching and the macro clock target learned to skip spares (0 found in each): final DEF and netlist equal to those of bd610d7 byte for byte
rebuild-7,79507e9,4,final,,,,,,,,,clean clone of release 1.5's commit with an empty build folder: both grades' final DEF and netlist equal signoff-10's byte for byte; 8 min 16 s beside signoff-11
power-ss-3,ef1451e,4,signoff,132524,,,,,,,,power check alone at SS (signoff/corners/lmf_ss.toml) on lmf's release 1.6 layout (the working build that signoff-11 rebuilt byte for byte): PASS 129.09 mW; Liberty 73.09 mW with 6.784 mW leakage (cells 1.370 mW); SRAMs at their typical view; 13 min beside other runs
power-ff-3,ef1451e,4,signoff,132524,,,,,,,,power check alone at FF (signoff/corners/lmf_ff.toml) on lmf's release 1.6 layout: PASS 157.90 mW; Liberty 101.90 mW with 5.529 mW leakage; worst-case estimate with signoff-11's TT run 159.15 mW as counted
power-ss-4,ef1451e,4,signoff,133334,,,,,,,,power check alone at SS (signoff/corners/lmf_6400_ss.toml) on lmf_6400's release 1.6 layout: PASS 151.43 mW; Liberty 87.17 mW with 8.122 mW leakage (cells 2.709 mW)
power-ff-4,ef1451e,4,signoff,133334,,,,,,,,power check alone at FF (signoff/corners/lmf_6400_ff.toml) on lmf_6400's release 1.6 layout: PASS 183.24 mW; Liberty 118.98 mW with 5.668 mW leakage
vtslack-3,ef1451e,4,checks,132524,,,25.2,,,,,make vt-slack on lmf's release 1.6 layout at SS: 12062 SLVT cells (5314 with 100 ps or more) leaking 0.78 mW and 19323 LVT cells leaking 0.35 mW
vtslack-4,ef1451e,4,checks,133334,,,1.8,,,,,make vt-slack on lmf_6400's release 1.6 layout at SS: 32355 SLVT cells (8885 under 50 ps) leaking 2.02 mW and 23153 LVT cells leaking 0.41 mW
signoff-11a,bd610d7,4,signoff,,,,,,,,,"the first clean-checkout make signoff of release 1.6: stopped in its layout build, before the command ran, to let scan stitching and the macro clock target skip spares (spare-4); not counted"
signoff-11,ef1451e,4,signoff,132524,20125,71,25.2,0.0,11.0,,0,"clean checkout; make signoff --record of both grades: lmf SIGNOFF PASS (29 passed, frozen among them; SLVT 9.15%, spares 728, VDD 1.58% VSS 1.05%); lmf_6400 SIGNOFF PASS (29 passed; setup +1.8 ps, hold +7.4 ps; hold ECO DEF equal to release 1.5's); own checks of both pass; 157 min 14 s"
release-9,c6787a7,4,signoff,132524,20125,71,25.2,0.0,11.0,,0,"--release of lmf on the signoff-11 build: SIGNOFF PASS (30 passed, frozen and record among them) in 48 min 49 s"
fails-10,c6787a7,4,checks,,,,,,,,,"make check-own-fails on the signoff-11 build beside the lmf release run: 19 of 19 bad inputs refused, hold-vt and spare-vt among them, in 45 min 50 s"
release-10,c6787a7,4,signoff,133334,20259,72,1.8,0.0,7.4,,0,"--release of lmf_6400 on the signoff-11 build: SIGNOFF PASS (30 passed, frozen and record among them) in 55 min 41 s"
wb-1,c3ece9d,4,bench,,,,,,,,,"lmf_wb_tb (commit fc208e6) on the RTL of c3ece9d at LANES 4 and 8 (tests/bench_lanes.sh): all five runs fail. hold (both, aw, w alone): m_axi_rready low for 9 edges after 69 buckets, longest wait 1,502 edges (1,193 at 8); limit: write-back to 010e86dc00 holds entry 0 = position 85386 for the anchor at 19850 (11 errors; 459 at 8); keep: the rready stall after 85 buckets, the stream stops at byte 84,280, then a write-back holds position 70614 for the anchor at 5078"
mut-4,a34f5bd,4,signoff,,,,,,,,,"coverage and mutants of lmf on the mended RTL, before lmf_wb_tb was listed: lines 99.8%, branches 99.1%; mutants 96.7% (all) and 90.0% (control); survivors 27 (u_verify position compare above bit 12), 96 (u_hash hash_position loaded on every edge, equivalent: term_position only changes with term_valid) and 106 (u_verify round-robin pointer without a pick); 310 s and 929 s"
bucket-1,a34f5bd,4,final,136443,21341,74,18.0,0.0,12.1,,0,"lmf laid out from the mended RTL (112,047 synthesized cells, 16,806.7 um2): SLVT 9.1%, hold cells 4.20%; sign-off slack and electrical PASS (setup +18.0 ps, hold +12.1 ps at FF)"
bucket-2,a34f5bd,4,final,139719,21651,75,3.8,0.0,9.0,,0,"lmf_6400 laid out from the mended RTL: the flow read -0.3 ps at u_ingest.stream_data[7]; sign-off slack and electrical PASS (setup +3.8 ps at SS, hold +9.0 ps at FF); SLVT 22.3%, hold cells 4.80%"
wb-2,689a005,4,bench,,,,,,,,,"lmf_wb_tb with the rready bound at one edge on the mended RTL at LANES 4 and 8: all five runs pass, longest rready wait 0 edges in every run; limit: 549 replies at 65,520 to 65,527 bytes, each written back with its own anchor; keep: 66 write-backs 65,536 bytes or more after their anchor"
ci-13,689a005,4,ci,,,,,,,,,"clean-clone .ci/run with an empty HOME: check-floorplan failed in both grades, utilization at floorplan 63.99% against 62% within one point in the frozen core; stopped after 17 min (70bf48b holds the core to the freeze's outline instead)"
fp-1,70bf48b,4,checks,,,,,,,,,"check_floorplan on ci-13's placed lmf: PASS with the core of the freeze's 15,876 um2 at 62% (306.180 x 153.090 um) and the note 63.99%; FAIL with LMF_FREEZE_CELL_AREA at 16,807 (a core of 311.040 x 155.520 um) and FAIL with it unset"
latency-1,70bf48b,4,bench,,,,,,,,,"make latency, three random streams of 8 jobs of 32,768 beats, every read taken at once: 32,166 anchors, each read matched to its modelled anchor; isolated anchors (none in the 24 beats before) 10 cycles to the AR handshake in a beat's first half and 11 in its second, worst 11; over all anchors worst 12 (169 anchors behind another of their group). The bench's own figure, 10, counts to the edge that loads the AR register. The same probe on a copy of c3ece9d's RTL at LANES 8 read 10 for every isolated anchor"
ci-14,70bf48b,4,ci,,,,,,,,,"clean-clone .ci/run with an empty HOME, beside signoff-12's views and its lmf run: the sign-off subsets passed (lmf lock, design, bench, coverage and mutants in 22 min; coverage 99.8% and 99.1%, mutants 96.7% and 90.0%, survivors 27, 96 and 106; lmf_6400 lock, design and bench in 2.5 min); stopped at 36 min in the flows' layout checks, with 2 GB of memory left, to keep signoff-12 running"
power-ss-5,70bf48b,4,signoff,,,,,,,,,"power check alone at SS (signoff/corners/lmf_ss.toml) on lmf's release 1.7 layout (the working build that signoff-12 rebuilt byte for byte): PASS 129.45 mW; its FF run and lmf_6400's SS and FF runs were stopped to give signoff-12 the machine's memory"
signoff-12,70bf48b,4,signoff,112047,21735,75,3.8,0.0,9.0,,0,"clean checkout; make signoff --record of both grades (251 min): lmf_6400 SIGNOFF PASS (29 passed; setup +3.8 ps, hold +9.0 ps at FF, VDD 1.69% VSS 0.93%, 160.9 mW at TT, frozen 700 added and 467 nets rerouted), own checks pass (chip-context lowest boundary hold +9.5 ps at FF); lmf's command run killed by the memory limit (exit 137) beside ci-14 after lock, size, placement, structure and design passed; its own checks passed but check-chip, which found no command report"
signoff-12b,70bf48b,4,signoff,,,,18.0,0.0,12.1,,0,"lmf's command run again on signoff-12's build with --record: killed by the memory limit (exit 137) after 45 min, beside lmf_6400's chip-context check; lock, size, placement, design, structure, grid, equiv, frozen, crossings, lvs, rtl, bench, parasitics, electrical, slack, corners and coverage had passed"
ci-15,5118f4b,4,ci,,,,,,,,,"clean-clone .ci/run with an empty HOME: stopped after 16 min, in the flows' detailed routing, to give signoff-12c the machine"
signoff-12c,70bf48b,4,signoff,,,,,,,,,"lmf's command run alone on signoff-12's build with --record (-j 8): at 85 min, when the session had to stop, lock, size, placement, design, structure, grid, bench, equiv, crossings, coverage, frozen, electrical, parasitics, slack, corners, lvs, rtl, macros, power, gatesim, ir, routing, drc and mutants had passed; sdc, clocks, constrained, exceptions, goals and record had not ended; no verdict"
ci-16,34b062f,4,ci,,,,,,,,,"CI's run of .ci/run on a clean checkout at the session's stop, coverage and mutants under lmf among the sign-off subsets: passed in 3001 s (50 min 1 s); CI reports the whole time only"
signoff-13,34b062f,4,signoff,112047,21425,74,18.0,0.0,12.1,,0,"lmf's command run alone (-j 8, --record) on signoff-12's build of 70bf48b, in a clean checkout of 34b062f: SIGNOFF PASS (29 passed) in 92 min 17 s; setup +18.0 ps, hold +12.1 ps at FF, VDD 1.59% VSS 0.83%, 139.7 mW at TT, frozen 700 added and 317 nets rerouted, DRC 0; record renewed in c22bd0e"
fails-11,34b062f,4,checks,,,,,,,,,"make check-own-fails on signoff-12's build, beside signoff-13 and release-12: 19 of 19 bad inputs refused, hold-vt, spare-vt and grade-chip among them, in 78 min 8 s"
own-13,c22bd0e,4,checks,,,,,,,,,"make check-own-grade GRADE=lmf on signoff-12's build after signoff-13, beside release-12's SDC audits: every own check passes (skew 40.5/29.3/31.4 ps, insertion 329.5 ps, hold buffers 4.20% all RVT, SLVT 9.07%, scan and X checks, abstract, models within 2.5 ps, chip-context lowest boundary hold +50.1/+16.5/+34.2 ps at SS/FF/TT with the block equal to signoff-13's slack within 0.04 ps), in 40 min 55 s"
release-12,c22bd0e,4,signoff,112047,21735,75,3.8,0.0,9.0,,0,"--release of lmf_6400 (-j 8) on signoff-12's build with the renewed record: SIGNOFF PASS (30 passed, frozen and record among them) in 98 min 51 s"
release-11,c22bd0e,4,signoff,112047,21425,74,18.0,0.0,12.1,,0,"--release of lmf (-j 8) on signoff-12's build with the renewed record, after release-12: SIGNOFF PASS (30 passed, frozen and record among them) in 98 min 18 s"

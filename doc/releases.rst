Releases
========

This file holds the released versions of ``lmf`` (and, from 1.5, of its DDR5-6400 grade ``lmf_6400``), newest first, each with its commit, the runs that judged it, what changed from the one before and why, and a before-and-after table. Every figure names the run that made it, and ``runs/`` records each run with its commit.

Release 1.7
-----------

Version 1.7 releases both grades from commit 70bf48b, both signed off, with the bucket buffer mended (``runs/bucket.rst``). A dropped bucket no longer waits for the write channel, and a kept bucket is written back with its own anchor's position however long it waits in its slot. The RTL of ``lmf_rank`` changed, so synthesis gives 112,047 cells (16,806.7 um2), and both grades are laid out again with release 1.6's settings, outline, pins, bumps, grid and limits. The locked testbench is unchanged, and the extra bench ``lmf_wb_tb`` joins the coverage and mutant checks.

* Run signoff-12 built both grades from a clean checkout of that commit with an empty build folder and ran ``make signoff SIGNOFF_ARGS=--record``. It ended **SIGNOFF PASS** for ``lmf_6400`` (29 checks passed, the frozen check among them), and every own check of that grade passed. Its layouts equal those of the working builds bucket-1 and bucket-2 byte for byte. Its command run of ``lmf`` was killed by the machine's memory limit beside a CI run, so run signoff-13 ran it alone on the same build with ``--record`` (92 min 17 s): **SIGNOFF PASS** with 29 checks passed, the frozen check among them. Run own-13 then passed every own check of ``lmf``, the chip-context check among them. The renewed ``runs/signoff.csv`` is commits a0e9d15 (``lmf_6400``) and c22bd0e (``lmf``).
* Runs release-11 and release-12 then ran ``signoff run signoff/NAME.toml --release`` on the same build at commit c22bd0e, and ended **SIGNOFF PASS** with 30 checks passed for ``lmf`` (98 min 18 s) and for ``lmf_6400`` (98 min 51 s), the frozen and record checks among them. Run fails-11 saw each of the 19 own checks fail on its bad input on that build, grade-chip, hold-vt and spare-vt among them (78 min 8 s).
* A whole CI run with coverage and mutants under ``lmf`` passed in 50 min 1 s at commit 34b062f (ci-16), over the 30-minute aim (README).

What changed from 1.6, and why:

* Dropped contexts have a queue of their own after the context read, with four credits, so ``m_axi_rready`` no longer depends on the write channel, and each slot keeps the newest position at its bucket's arrival for the position rebuild (wb-1, wb-2). Design review rows DR-24 to DR-26.
* The slot positions add 64 x 40 flops, 2,611 cells in all, so the starting utilization in the frozen core is 64.0%. The floorplan check holds the core to the outline that 62% gives for the freeze's cell area, and prints the present figure (ci-13, fp-1).
* CI runs coverage and mutants again, under ``lmf``.
* The interface and specification take seventeen corrections, the anchor latency is counted to the AR handshake (``make latency``, latency-1: 11 cycles), and the interface states the 65,536-byte limit on bucket reads that the rebuild relies on.

Before and after (``clk`` first where two figures stand; hold at FF, TT and SS):

==================================  ==========================================  ==========================================  ==========================================  ==========================================
Figure                              ``lmf``, release 1.6 (signoff-11)           ``lmf``, release 1.7 (signoff-13)           ``lmf_6400``, release 1.6 (signoff-11)      ``lmf_6400``, release 1.7 (signoff-12)
==================================  ==========================================  ==========================================  ==========================================  ==========================================
Synthesized cells                   109,436 (15,890 um2)                        112,047 (16,806.7 um2)                      109,436                                     112,047
Setup WNS at SS                     +25.2 ps                                    +18.0 ps                                    +1.8 ps                                     +3.8 ps
Hold at FF / TT / SS                +11.0 / +14.8 / +16.5 ps                    +12.1 / +19.7 / +24.6 ps                    +7.4 / +10.9 / +22.3 ps                     +9.0 / +10.5 / +18.4 ps
Skew at SS / FF / TT, ``clk``       46.2 / 30.1 / 35.8 ps                       40.5 / 29.3 / 31.4 ps                       40.1 / 29.0 / 31.9 ps                       38.9 / 31.3 / 33.1 ps
Insertion at SS, clk / clk_csr      331.7 / 306.5 ps                            329.5 / 305.6 ps                            328.8 / 345.3 ps                            344.2 / 356.5 ps
Hold buffers                        10,588 cells, 4.29%                         11,172 cells, 4.20%                         11,126 cells, 4.44%                         12,874 cells, 4.80%
SLVT share of cells                 9.15%                                       9.07%                                       24.40%                                      22.34%
Utilization after routing           71.4%                                       74.2%                                       71.7%                                       74.8%
Power at TT                         139.4 mW                                    139.7 mW                                    161.2 mW                                    160.9 mW
Drop VDD / VSS                      1.58% / 1.05%                               1.59% / 0.83%                               1.67% / 0.97%                               1.69% / 0.93%
Lowest boundary hold in the chip    +60.9 / +18.6 / +37.6 ps at SS / FF / TT    +50.1 / +16.5 / +34.2 ps                    +48.2 / +14.2 / +28.3 ps                    +44.6 / +9.5 / +24.7 ps
==================================  ==========================================  ==========================================  ==========================================  ==========================================

Release 1.6
-----------

Version 1.6 releases both grades from commit ef1451e with spare cells for metal-only fixes, ``lmf``'s threshold voltage back under 11% of its cells, and power at every corner. The RTL, the synthesized netlist (109,436 cells), the outline, pins, bumps, grid, limits and the locked testbench are release 1.5's. ``lmf`` is laid out again with its own repair settings (vt-3); ``lmf_6400`` keeps release 1.5's layout through the hold ECO, byte for byte (spare-3), and both take their spares after it.

* Run signoff-11 built both grades from a clean checkout of that commit with an empty build folder and ran ``make signoff SIGNOFF_ARGS=--record`` (157 min 14 s). It ended **SIGNOFF PASS** for ``lmf`` (29 checks passed, the frozen check among them) and for ``lmf_6400`` (29 checks passed), every own check of both grades passed, and ``signoff/pending`` is empty. Its layouts equal those of the working builds that the power runs read, byte for byte. The renewed ``runs/signoff.csv`` is commit c6787a7.
* Run release-9 then ran ``signoff run signoff/lmf.toml --release`` on the same build, at commit c6787a7 with the renewed record (48 min 49 s), and ended **SIGNOFF PASS** with 30 checks passed, the frozen and record checks among them. Run release-10 ran ``signoff run signoff/lmf_6400.toml --release`` (55 min 41 s) and ended **SIGNOFF PASS** with 30 checks passed, the frozen and record checks among them.
* Run fails-10 showed every own check failing on its bad input on that build, the new cases hold-vt and spare-vt among them, with 19 of 19 refused (45 min 50 s).
* A clean-clone CI run of both grades with the spare stage passed in 24 min 5 s (ci-12, commit 3b0552e). Release 1.5's commit still builds as it did: a clean clone of 79507e9 with an empty build folder gave both grades' final DEF and netlist of signoff-10 byte for byte (rebuild-7).

What changed from 1.5, and why:

* Threshold voltage in ``lmf``. Its repair after the tree ended with a finish that priced a 1.4 ps miss at up to 10% of area for 1% of period and sized every cell of the block at once; a threshold swap costs no area, so 30,782 cells went to a faster threshold and SLVT rose to 24.64% (vt-0, ``runs/spares.rst``). ``flow/lmf/grade.mk`` now leaves that finish out, and the repair after global routing mends the rest at its normal price: SLVT is 9.15% with setup +25.2 ps (vt-1 to vt-3). A hook after global routing takes any hold buffer that setup repair sized into LVT or SLVT back to RVT, one of the two a size up, so every hold buffer is RVT; ``check-hold-area`` and ``check-slvt`` hold ``lmf`` to that and to 11%. ``lmf_6400`` keeps its settings, since its closure rests on its repair's swaps.
* Spare cells. A stage after the hold ECO places 28 clusters of 26 RVT cells (four SDFHx1, NAND2, NOR2, AOI22, OAI22, XOR2, inverters, buffers, one TIEHI and one TIELO) in sites that held fill, with every other cell where it stands, and routes only their tie nets. Every core point lies within 35.6 um (``lmf``) and 35.0 um (``lmf_6400``) of a whole cluster. The sign-off command's frozen check, from the hold ECO's DEF, finds placement, pins, outline and the clock tree unchanged but for the 112 spare flops, 700 cells added, and 305 (``lmf``) and 346 (``lmf_6400``) nets rerouted: the 28 tie nets and signal nets moved by a track or two beside them, which the plan did not want (README, Open items). The checks that gather registers, chains or clock pins skip the prefix ``spare_`` and count spares apart, and the integration notes give the procedure of a metal-only change.
* Power at every corner. Configurations of their own read the workload's power at SS and FF, with the split by threshold voltage and kind and a worst-case estimate, FF dynamic plus SS leakage with the SRAMs at TT (``runs/power.rst``). The sign-off configurations keep power at TT, where the drop is judged.
* A dry run starts nothing. ``make -n signoff`` ran the sign-off command in release-6, because its recipe named ``$(MAKE)`` on the same line; those lines now call make by another name, and ``make test`` runs ``tests/dry_run.sh``, which reported the two runs on the old Makefile.
* Design review rows DR-16 to DR-23 and the specification's sections Spare cells, Threshold voltage and Power at every corner.

Before and after (``clk`` first where two figures stand; hold at FF, TT and SS; power as the power check counts it, the SRAMs at their TT figure at every corner):

==================================  ==========================================  ==========================================  ==========================================  ==========================================
Figure                              ``lmf``, release 1.5 (signoff-10)           ``lmf``, release 1.6 (signoff-11)           ``lmf_6400``, release 1.5 (signoff-10)      ``lmf_6400``, release 1.6 (signoff-11)
==================================  ==========================================  ==========================================  ==========================================  ==========================================
Setup WNS at SS                     +27.2 ps                                    +25.2 ps                                    +1.7 ps                                     +1.8 ps
Hold at FF / TT / SS                +11.0 / +20.7 / +30.2 ps                    +11.0 / +14.8 / +16.5 ps                    +7.1 / +11.0 / +22.3 ps                     +7.4 / +10.9 / +22.3 ps
Skew at SS / FF / TT, ``clk``       46.7 / 31.1 / 36.6 ps                       46.2 / 30.1 / 35.8 ps                       40.1 / 29.0 / 31.9 ps                       40.1 / 29.0 / 31.9 ps
Insertion at SS, clk / clk_csr      333.2 / 307.9 ps                            331.7 / 306.5 ps                            328.8 / 345.3 ps                            328.8 / 345.3 ps
Hold buffers                        10,604 cells, 4.27%                         10,588 cells, 4.29%, all RVT                11,126 cells, 4.44%                         11,126 cells, 4.44%
SLVT share of cells                 24.64%                                      9.15%                                       24.40%                                      24.40%
Spare cells                         none                                        728 in 28 clusters, 83.7 um2                none                                        728 in 28 clusters, 83.7 um2
Utilization after routing           71.6%                                       71.4%                                       71.5%                                       71.7%
Power at TT (SS, FF)                142.1 (134.2, 161.5) mW                     139.4 (129.1, 157.9) mW                     161.2 (151.4, 183.2) mW                     161.2 (151.4, 183.2) mW
Leakage at TT (SS, FF)              5.81 (8.06, 5.67) mW                        5.60 (6.78, 5.53) mW                        5.82 (8.12, 5.67) mW                        5.82 (8.12, 5.67) mW
Worst case, FF dynamic + SS leak    163.8 mW                                    159.2 mW                                    185.7 mW                                    185.7 mW
Drop VDD / VSS                      1.60% / 1.16%                               1.58% / 1.05%                               1.67% / 0.97%                               1.67% / 0.97%
Lowest boundary hold in the chip    +57.8 / +16.9 / +34.7 ps at SS / FF / TT    +60.9 / +18.6 / +37.6 ps                    +48.2 / +14.2 / +28.3 ps                    +48.2 / +14.2 / +28.3 ps
==================================  ==========================================  ==========================================  ==========================================  ==========================================

Release 1.5's SS and FF figures are power-ss-1, power-ff-1, power-ss-2 and power-ff-2 on signoff-10's build; release 1.6's are power-ss-3, power-ff-3, power-ss-4 and power-ff-4, and TT is signoff-11's power check. In ``lmf`` the cells leak 1.37 mW at SS against 2.64 mW in release 1.5, and 0.18 mW at TT against 0.40 mW; the 42 SRAM views leak 5.41 mW at every corner. Hold at TT and SS fell in ``lmf`` with its new layout, and every hold figure stays over the margin.

Release 1.5
-----------

Version 1.5 releases two grades of the design from commit 79507e9: ``lmf``, the DDR5-5600 grade at 714 ps, and ``lmf_6400``, the DDR5-6400 grade at 625 ps. Both lay out one netlist, synthesized at 714 ps from RTL whose event counters take ``rst_n`` from a register (commit 428deee); ``lmf``'s layout is run gate-14, ``lmf_6400``'s run grade-8 (commit 79507e9). The testbench is the locked one, and ``lmf``'s limits are release 1.4's; ``lmf_6400``'s are the lock's new file.

* Run signoff-10 built both grades from a clean checkout of that commit with an empty build folder and ran ``make signoff SIGNOFF_ARGS=--record`` (139 min 11 s). It ended **SIGNOFF PASS** for ``lmf`` (28 checks passed) and for ``lmf_6400`` (28 checks passed), every own check of both grades passed, ``check-chip`` among them with no listed miss, and ``signoff/pending`` is empty. Its ``lmf`` layout equals gate-14 and its ``lmf_6400`` layout grade-8, byte for byte. The renewed ``runs/signoff.csv`` is commit b9e3e80.
* Run release-7 then ran ``signoff run signoff/lmf.toml --release`` on the same build (39 min 32 s) and ended **SIGNOFF PASS** with 29 checks passed, the record check among them. Its first attempt, release-6, was killed by the out-of-memory killer beside a second run that a dry run of ``make signoff`` had started, and is not counted. Run release-8 ran ``signoff run signoff/lmf_6400.toml --release`` (42 min 40 s) and ended **SIGNOFF PASS** with 29 checks passed, the record check among them.
* Run fails-9 showed every own check failing on its bad input on that build, the grade's case grade-chip among them, with 17 of 17 refused (51 min 6 s).
* A clean-clone CI run of both grades passed in 20 min 22 s (ci-11, commit 317328a). Release 1.4's commit still builds as it did: a clean clone of aa088e5 with an empty build folder gave signoff-9's final DEF and netlist byte for byte (rebuild-6).

What changed from 1.4, and why:

* The grade. The card's next memory controller runs its channel at DDR5-6400, whose half-rate clock is 1.6 GHz, so the block gains a second grade, ``lmf_6400``, at 625 ps beside ``lmf`` at 714 ps: the same design, ports, clocks, modes, macros, outline, pins and bump plan, with its own limits (the lock's ``signoff/lmf_6400.limits.toml``), sign-off configuration, design file (the bench at 625 ps), layout, build folder and hand-off views. ``make signoff`` builds and signs off both, ``make check-own`` runs every own check for both, and ``make test`` runs both grades' flows side by side.
* Constraints by grade. Each mode's constraints read the period and port delays from one grade file, ``constraints/lmf_grade.sdc``, whose row ``LMF_GRADE`` names; the sign-off configurations set it per mode and the Makefile exports it. The partners keep the specification's port delays in both grades. On an unchanged layout ``lmf``'s six hand-off SDCs came out byte for byte as release 1.4's, and its DEF and netlist too.
* Reading before changing. ``lmf``'s netlist at 625 ps with release 1.4's flow (grade-1) missed by 35.8 ps at global route, all at ports: ``rst_n`` into three clock gates' enables and into the event counters, and two scan outputs. No register, SRAM or bank-pick path failed. ``make read-paths`` writes that reading (``runs/grade.rst``).
* Threshold voltage first: repair already swapped the logic to SLVT (29.8% of cells), and the grade swaps the one clock gate that captures ``rst_n`` (grade-2). Placement next: that gate, the divider's registers and the units' reset registers stand beside the ``rst_n`` pin, and each scan chain starts and ends at its band's north edge, by the scan ports (grade-3, grade-5). RTL last: the event counters take ``rst_n`` from a register of their own, one edge late like the units they count (grade-4); the locked bench passes at both periods, and synthesis gives 109,436 cells, 453 more. The divider gate itself still missed by 18 ps, since the balanced tree fed its clock pin 191 ps ahead of the registers' mean; one buffer after the tree delays that pin and ``clk_csr`` by 38 ps (grade-5).
* The drop: at 625 ps the delay lines draw 14% more, and VDD read 1.79% (g5pir), within a quarter point of the limit. The grade's grid takes M5 every 0.6 um and M6 every 0.9 um over them, and VDD reads 1.67% (grade-8, g8pir).
* ``lmf`` takes the RTL change too and is signed off again at 714 ps on its new layout (gate-14). Its repair after the tree ended on a pass that swapped 30,782 cells' threshold voltage for a 1.4 ps miss, so its SLVT share rose from 10.9% to 25.0% and its leakage with it; every limit holds.
* Own checks: ``check-own-fails`` gains a case of the grade, ``lmf``'s views in the grade's chip at 625 ps, which check-chip refuses. The design review's four findings on the grade are rows DR-12 to DR-15.

``lmf`` before and after, and the new grade (``clk`` outputs first where two figures stand; hold at FF, TT and SS):

==================================  ==========================================  ==========================================  ==========================================
Figure                              ``lmf``, release 1.4 (signoff-9)            ``lmf``, release 1.5 (signoff-10)           ``lmf_6400``, release 1.5 (signoff-10)
==================================  ==========================================  ==========================================  ==========================================
Period of ``clk``                   714 ps                                      714 ps (unchanged)                          625 ps
Synthesized cells                   108,983                                     109,436                                     109,436 (the same netlist)
Setup WNS at SS                     +21.4 ps                                    +27.2 ps                                    +1.7 ps
Hold at FF / TT / SS                +12.1 / +20.5 / +30.6 ps                    +11.0 / +20.7 / +30.2 ps                    +7.1 / +11.0 / +22.3 ps
Shift setup at SS                   +2,457 ps                                   +2,453.5 ps                                 +2,589.8 ps
Skew at SS / FF / TT, ``clk``       43.3 / 30.7 / 34.2 ps                       46.7 / 31.1 / 36.6 ps                       40.1 / 29.0 / 31.9 ps
Skew on ``clk_csr`` at SS           14.2 ps                                     5.8 ps                                      3.2 ps
Insertion at SS, clk / clk_csr      328.5 / 323.9 ps                            333.2 / 307.9 ps                            328.8 / 345.3 ps
Hold buffers                        11,718 cells, 4.67% of cell area            10,604 cells, 4.27%                         11,126 cells, 4.44%
SLVT share of cells                 10.92%                                      24.64%                                      24.40%
Power on the workload, TT           139.9 mW                                    142.1 mW, 5.8 mW leakage                    161.2 mW, 5.8 mW leakage
Drop VDD, worst 25 um tile          1.56% (10.9 mV), 0-25 x 100-125 um          1.60% (11.2 mV), 0-25 x 100-125 um          1.67% (11.7 mV), 0-25 x 100-125 um
Drop VSS, worst 25 um tile          0.87% (6.1 mV), 75-100 x 50-75 um           1.16% (8.1 mV), 75-100 x 75-100 um          0.97% (6.8 mV), 75-100 x 75-100 um
SRAM figures in the drop            1, 2, 3 mW                                  1, 2, 3 mW (unchanged)                      1.15, 2.29, 3.43 mW
Timing models, most optimistic      2.3 ps (check-model)                        2.1 ps (check-model)                        1.0 ps (check-model)
Lowest boundary hold in the chip    +63.2 / +20.0 / +37.8 ps at SS / FF / TT    +57.8 / +16.9 / +34.7 ps at SS / FF / TT                                  +48.2 / +14.2 / +28.3 ps at SS / FF / TT
Coverage, lines / branches          99.8% / 99.1%                               99.8% / 99.1% (unchanged)                   the same RTL and bench at 625 ps
Mutants, all / control              96.7% / 95%                                 96.7% / 95% (unchanged)                     the same
==================================  ==========================================  ==========================================  ==========================================

``lmf``'s drop on VSS rose from 0.87% to 1.16% at a clock buffer of the SRAM taps (75-100 x 75-100 um): the new layout placed the taps differently; both rails stay under the release's aim of 1.75%.

Release 1.4
-----------

Version 1.4 releases the design of commit aa088e5. It is release 1.1's RTL (commit b8a0a1e) under release 1.3's constraints, whose two-corner sessions now take the smallest output hold figure, laid out by the flow as run gate-13 with a grid of their own over the delay lines' register files, and with one hand-off SDC for each corner and mode. The RTL, the testbench and every limit are those of release 1.3.

* Run signoff-9 built it from a clean checkout of that commit with an empty build folder and ran ``make signoff SIGNOFF_ARGS=--record`` (85 min 11 s). It ended **SIGNOFF PASS** with 28 checks passed, and every own check passed, ``check-chip`` among them with no listed miss. ``signoff/pending`` is empty. The renewed ``runs/signoff.csv`` is commit dfc2275.
* Run release-5 then ran ``signoff run signoff/lmf.toml --release`` on the same build (40 min 16 s) and ended **SIGNOFF PASS** with 29 checks passed, the record check among them.
* Run fails-8 showed every own check failing on its bad input on that build, the new model-corner case among them, with 16 of 16 refused (33 min 21 s).
* A clean-clone CI run passed in 21 min 55 s (ci-10). Release 1.3's commit still builds as it did, since a clean clone of de0e23e gave the final DEF and netlist of power-4's rebuild again, whose figures are signoff-8's (rebuild-5).

What changed from 1.3, and why:

* The static drop on VDD read 1.95% at ``u_line256_hi``, 0.05 points under the limit on placeholder SRAM views. Its map (power-4, ``runs/power.rst``) showed 6.9 mA leaving each 32 x 46 register file's bars through 33 single-cut V4 vias and reaching M6 through nine two-cut V5 arrays, about 8 mV of the 13.7 mV. VDD read 5.2 mV more than VSS because a VSS bump lies over the column and the VDD bumps stand 20 to 30 um east. The three delay-line register files now take a macro grid with M5 straps every 0.9 um and M6 straps every 1.8 um, and the drop falls to 1.56% on VDD and 0.87% on VSS. The column stays by the stream pins, so VDD keeps about 4 mV more than VSS there.
* The repair after the tree and at global route held SS and FF in one session with SS's output hold figure at both, -51.8 ps on ``clk`` where FF's own is -24.2 ps. Such a session now takes the smallest figure of its corners, so FF repairs to its own, and the hold ECO, which reads each corner alone, brings SS's outputs to SS's. On release 1.3's layout that alone saved 698 hold buffer cells (hold-1, ``runs/route.rst``).
* The hand-off ``lmf.sdc`` carried SS's figure at every corner. ``make views`` now writes ``lmf_func_slow.sdc``, ``lmf_func_fast.sdc``, ``lmf_func_typ.sdc`` and the three of ``shift``, each from the sign-off constraints at its corner alone, as numbers, and the integration notes name the file for each corner and mode. ``check-model`` and ``check-chip`` read them, and ``check-own-fails`` refuses FF timed under SS's file (``runs/model.rst``, ``runs/chip.rst``).
* With the new grid, timing-driven placement turned the buffer of ``s_axil_awaddr[5]`` into an inverter that also feeds its reset gate, and a hold buffer from global route drove seven bank queue pins at 335 ps of slew at SS (gate-9). The layout tool now keeps a buffer or a lone repeater at every port, and the hold ECO buffers any port that still meets logic and gives BUFx4 to any hold buffer over 300 ps of slew (gate-11 to gate-13).
* The README is short, and the history of releases moves to this file.

==================================  ====================================================  ====================================================
Figure                              Release 1.3 (signoff-8, power-4)                      Release 1.4 (signoff-9)
==================================  ====================================================  ====================================================
Static drop VDD, worst tile         1.95% (13.7 mV), 0-25 x 100-125 um                    1.56% (10.9 mV), 0-25 x 100-125 um
Static drop VSS, worst tile         1.21% (8.5 mV), 0-25 x 100-125 um                     0.87% (6.1 mV), 75-100 x 50-75 um
Hold buffers                        12,424 cells, 4.93% of cell area                      11,718 cells, 4.67% of cell area
Hold buffers by stage               6,652 after the tree, 2,301 at global route, 242 ECO  5,851 after the tree, 2,181 at global route, 178 ECO
Hold at FF / TT / SS                +11.4 / +17.3 / +18.9 ps                              +12.1 / +20.5 / +30.6 ps
Setup WNS at SS                     +21.8 ps                                              +21.4 ps
Skew at SS / FF / TT, ``clk``       41.5 / 27.8 / 30.6 ps                                 43.3 / 30.7 / 34.2 ps
Power on the workload, TT           140.1 mW                                              139.9 mW
Output ``-min`` in the SDC at FF    -51.8 ps on ``clk`` (SS's figure, one file)           -28.1 ps on ``clk`` (FF's own, one file a corner)
Timing models, most optimistic      3.2 ps (check-model), 2.2 ps in the chip              2.3 ps (check-model), 2.0 ps in the chip
Lowest boundary hold in the chip    +60.8 / +20.7 / +37.4 ps at SS / FF / TT              +63.2 / +20.0 / +37.8 ps at SS / FF / TT
==================================  ====================================================  ====================================================

Release 1.3
-----------

Version 1.3 releases the design of commit de0e23e. It is release 1.1's RTL (commit b8a0a1e) under constraints whose outputs count hold from the partner's late latency, laid out by the flow as run gate-8, with the hand-off views that ``make views`` writes from it. The RTL, the testbench and every limit are those of release 1.2.

* Run signoff-8 built it from a clean checkout of that commit with an empty build folder and ran ``make signoff SIGNOFF_ARGS=--record`` (72 min 52 s). It ended **SIGNOFF PASS** with 28 checks passed, and every own check passed, ``check-chip`` among them with no listed miss. ``signoff/pending`` is empty. The renewed ``runs/signoff.csv`` is commit 6d08999.
* Run release-4 then ran ``signoff run signoff/lmf.toml --release`` on the same build (37 min 26 s) and ended **SIGNOFF PASS** with 29 checks passed, the record check among them.
* Run fails-7 showed every own check failing on its bad input on that build, ``check-chip``'s new partner clock case among them, with 15 of 15 refused (27 min 44 s).
* A clean-clone CI run passed in 20 min 19 s (ci-9). Release 1.2's commit still builds as it did, since a clean clone of 0807ea2 gave signoff-7's final DEF and netlist again (rebuild-4).

What changed from 1.2, and why:

* The five CSR hold misses of release 1.2 in the chip's context were the check's own fault. A path report of ``s_axil_awready`` at SS (trace-2) showed the chip's CSR partner needing 109.5 ps of hold where the cell needs 13.4 ps behind a sharp clock edge, because one chip clock gate drove all 106 CSR partners of an engine. Every partner now hangs on a leaf buffer of at most 16 clock pins, at the latencies that the integration notes state, and the check fails on a partner clock edge over 60 ps. On release 1.2's own layout every boundary hold is then positive, with ``s_axil_awready`` at +76.3 ps at SS (chip-4, ``runs/chip.rst``).
* The spread that release 1.2's notes blamed is real all the same, if smaller than the misses. The block times an output's hold against its reference register with credit for the common clock path, so the check could count from that register's early arrival, while a partner on its own tree captures on its late latency. Every output's ``-min`` is now minus the late less early arrival at the reference register, measured at each corner in the session that reads the constraints. The inputs keep 0, since they count from the early arrival without that credit, as a partner launches (the specification, Port hold budgets). The review table gains rows R4-1 to R4-3.
* The flow's repair holds SS and FF in one session and takes SS's figure at both, which asked 368 more ends for hold buffers at FF. The hold ECO on the routed database now reads the constraints once for each corner and buffers the ends under 14 ps at SS or FF. Before, it looked at FF alone.
* In the layout, the repair after the tree placed 6,652 hold buffers against 5,850 in gate-6, the hold ECO 242 against 258, and port buffers stand at 40 inputs against 1, so hold buffers take 4.93% of cell area against 4.61% (limit 7%). At SS the outputs keep 96.0 ps of setup on the memory port (budget 285 ps, ``m_axi_wdata[158]``), 120.2 ps on the stream port (360 ps), 82.6 ps on the match port (320 ps), 272.9 ps on the CSR port (785 ps of 1,428) and 29.5 ps at ``scan_out[8]`` (360 ps), against 126.2, 98.9, 157.0, 259.5 and 64.9 ps in gate-6 (the block sessions of ``check-chip`` in signoff-7 and signoff-8).
* With those changes (gate-7) the timing model read the hold of ``m_axi_rdata[191]`` 5.3 ps better than flat timing (model-5), from 17.9 fF of wire between the pin and its input buffer. The ECO now puts a buffer beside each of the 39 inputs with more than 12 fF of pin wire, as it did at ``scan_in[1]`` (gate-8, model-6).
* ``.ci/run`` no longer names the team's tools. ``tools/required.mk`` lists the commands that CI checks first.

===================================  =======================================================================================  ===================================================================
Figure                               Release 1.2 (signoff-7, chip-3, chip-4)                                                  Release 1.3 (signoff-8)
===================================  =======================================================================================  ===================================================================
Boundary hold in the chip, SS        -13.2 ps (five CSR outputs listed), +37.5 ps with the partners on leaf buffers (chip-4)  +60.8 ps
Boundary hold in the chip, FF        +9.5 ps, +7.1 ps on leaf buffers                                                         +20.7 ps
Boundary hold in the chip, TT        +4.5 ps, +20.5 ps on leaf buffers                                                        +37.4 ps
Output hold budget (``-min``)        0                                                                                        -47.2 to -51.8 ps at SS, -24.2 to -25.3 at FF, -33.2 to -35.1 at TT
Hold buffers                         4.61% (11,558 cells)                                                                     4.93% (12,424 cells)
Port buffers                         1                                                                                        40
Setup WNS at SS                      +21.3 ps                                                                                 +21.8 ps
Hold at FF / TT / SS                 +10.4 / +15.2 / +20.7 ps                                                                 +11.4 / +17.3 / +18.9 ps
SLVT share                           10.63%                                                                                   12.05%
Timing models, most optimistic port  3.9 ps (check-model), 2.7 ps in the chip                                                 3.2 ps (check-model), 2.2 ps in the chip
Power on the workload, TT            139.6 mW                                                                                 140.1 mW
Static drop VDD / VSS                1.95% / 1.21%                                                                            1.95% / 1.21%
===================================  =======================================================================================  ===================================================================

Release 1.2
-----------

Version 1.2 releases the design of commit 0807ea2. It is release 1.1's RTL (commit b8a0a1e), laid out by the flow as run gate-6, with the hand-off views that ``make views`` writes from it. The RTL, the constraints of the block and every limit are those of release 1.1.

* Run signoff-7 built it from a clean checkout of that commit with an empty build folder and ran ``make signoff SIGNOFF_ARGS=--record`` (83 min 36 s). It ended **SIGNOFF PASS** with 28 checks passed, and every own check passed, ``check-chip`` among them with five listed misses. The renewed ``runs/signoff.csv`` is commit 60e72e4.
* Run release-3 then ran ``signoff run signoff/lmf.toml --release`` on the same build (41 min 47 s) and ended **SIGNOFF PASS** with 29 checks passed, the record check among them.
* Run fails-5 showed every own check failing on its bad input on that build, ``check-chip``'s two new cases among them.
* A clean-clone CI run passed in 22 min 27 s (ci-8). Release 1.1's commit still builds as it did, since a clean clone of 8dccc78 gave gate-5's DEF and netlist again (rebuild-3).

What changed from 1.1, and why:

* The block was timed inside a chip netlist of the four engines for the first time (``make check-chip``, ``runs/chip.rst``). Each engine reads the block's final netlist and SPEF under its own instance path, and a partner register on the chip's clock sits at every port bit, balanced to the block's mean clock arrival. Inside each engine every figure equals the block alone, and the block alone equals the sign-off command's slack, at SS, FF and TT in both modes. At the boundary five CSR outputs miss hold at SS, by 2.5 to 13.2 ps, because a partner balanced to the mean captures on its late latency. The chip must repair hold there, and ``signoff/pending`` lists them.
* The hand-off SPEF is now OpenROAD's extraction of the final DEF, which equals the sign-off command's. The layout tool's own extraction read hold 2.0 ps better at SS (run chip-1).
* ``make views`` also writes a TT model, ``lmf_typ.lib``, and ``check-model`` compares SS, FF and TT. On the new SPEF the model read the hold of ``scan_in[1]`` 6.7 ps better than flat timing, since the pin drove 19.4 fF of wire straight into its first cell (model-2). The hold ECO now places a buffer beside that pin (gate-6), and every model reads within 3.9 ps of flat timing (model-4), and within 2.7 ps in the chip.
* The models' derates follow one rule, which the integration notes give. The chip derates every cell and net by 5%, the block's instance included, and no timing check. The models' check arcs already hold the block's derated paths, and a delay derate does not touch a check.
* The setup loss of release 1.1 on ``rst_n`` was traced (trace-1, ``runs/route.rst``). The divider gate hangs one level higher in the clock tree since global placement moved most CSR registers south, and its clock arrives 23.7 ps earlier. It is not a fault of the flow, and the path keeps +21.3 ps in gate-6.

===================================  ================================================  ===============================
Figure                               Release 1.1 (signoff-6)                           Release 1.2 (signoff-7)
===================================  ================================================  ===============================
Setup WNS at SS                      +18.6 ps, ``rst_n`` to the divider gate's enable  +21.3 ps, the same path
Hold at FF, both modes               +10.4 ps                                          +10.4 ps
Hold buffers                         4.61%                                             4.61%
Power on the workload, TT            139.6 mW                                          139.6 mW
Static drop VDD / VSS                1.95% / 1.21%                                     1.95% / 1.21%
Timing models, most optimistic port  3.7 ps (SS, FF)                                   3.9 ps (SS, FF, TT)
Hand-off SPEF                        the layout tool's extraction                      OpenROAD's, equal to sign-off's
===================================  ================================================  ===============================

Release 1.1
-----------

Version 1.1 releases the design of commit 8dccc78. It is the RTL of commit b8a0a1e, with a clock gate at every SRAM clock pin, laid out by the flow as run gate-5, with the hand-off views that ``make views`` writes from it (the integration notes name each).

* Run signoff-6 built it from a clean checkout of that commit with an empty build folder and ran ``make signoff SIGNOFF_ARGS=--record`` (55 min 43 s). It ended **SIGNOFF PASS** with 28 checks passed, and every own check passed. The renewed ``runs/signoff.csv`` is commit 98ea077.
* Run release-2 then ran ``signoff run signoff/lmf.toml --release`` on the same build (43 min 6 s) and ended **SIGNOFF PASS** with 29 checks passed, the record check among them.
* Run fails-3 showed every own check failing on its bad input on that build, and a clean-clone CI run (ci-7) passed in 17 min 50 s.

What changed from 1.0, and why:

* Run power-2 measured release 1.0 under the lock's new SRAM count at 413.7 mW on the workload, 351.7 mW of it in the SRAMs and 290 mW of that the clock power of 77 SRAM clock pins that ran on every edge. The 32 bank queues, idle on almost every edge, drew 245 mW along the south edge, where the command's drop reached 6.27% on VDD and 5.75% on VSS. This reopened the frozen RTL.
* Each memory wrapper now gates its macro's clocks by that port's accesses, a register file's write and read clocks apart and a single-port SRAM's clock by its enable. The test enable is ``scan_en``, as for the register clock gates (the specification, Clocks and reset, says why). The locked bench passes unchanged on the RTL and both netlists, and both netlists are equivalent to the RTL.
* The layout sizes the gates to ICGx8DC, stands each beside its macro's clock pin and hangs it on the register tree, tuned at the macro pin (runs gate-1 and gate-2). A new hold ECO on the routed database buffers the ends that sign-off read under +10.1 ps at FF (gate-3 to gate-5).
* The review table has a section for the change, and the integration notes give the new power.

==================================  ================================  ====================================
Figure                              Release 1.0 (power-2, signoff-5)  Release 1.1 (power-3, signoff-6)
==================================  ================================  ====================================
Power on the workload, TT           413.7 mW                          139.6 mW
SRAMs                               351.7 mW                          78.1 mW
Bank queues                         277.3 mW                          36.3 mW
Static drop VDD / VSS, the command  6.27% / 5.75%                     1.95% / 1.21%
Worst drop                          bank queue clusters, south edge   delay line register files, west edge
Setup WNS at SS                     +24.5 ps                          +18.6 ps
Hold at FF                          +10.1 ps                          +10.4 ps
Skew at SS                          48.6 ps                           42.6 ps
Hold buffers                        4.67%                             4.61%
==================================  ================================  ====================================

The command signed it off with every check of the whole run, power and IR drop among them. Beyond what any check here can judge, every SRAM timing and power figure rests on the kit's placeholder views, and the kit has no antenna rules, so the antenna check is not applicable.

Release 1.0
-----------

Version 1.0 released the design of commit ac96fc1, the RTL frozen at commit a9993bb laid out as run route-7. It is **not signed off**. Run signoff-5 (a clean checkout with an empty build folder, ``make signoff``) ended SIGNOFF OPEN with 26 checks passed and every own check passed. Run release-1 (``--release`` on that build) ended SIGNOFF FAIL with 27 checks passed. The command's power and IR drop checks refused the limits of that time, which gave each SRAM its specification figure less its placeholder view's clock power, a figure below zero. Run rebuild-2 built that commit again from a clean clone with an empty build folder, and its final DEF equals signoff-5's.

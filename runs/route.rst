Routed layouts
==============

Run route-1 took the RTL of commit 3026dd5 with the verifier fix after it (the RTL of commit 77ecfa2) through synthesis, floorplan, placement, clock tree, repair, global and detailed routing and the final stage, with the flow files of commit 46d5bc0. Figures are the flow's final report, read with the extracted SPEF of each corner. The sign-off command has not yet run on this layout.

================================= ==================== ===================
Figure                            Target               route-1
================================= ==================== ===================
Setup WNS at SS                   >= 0                 +18.7 ps, TNS 0
Hold WNS                          >= 0                 +5.2 ps, TNS 0
Skew, flops and SRAM clock pins   60 ps                50.1 ps on clk, 4.6 ps on clk_csr
Insertion at SS                   380 ps, 450 ps       324 ps mean (298 to 348) on clk, 316 ps on clk_csr
Clock slew                        60 ps at TT          under 43 ps at SS
Hold cells                        under 7% of area     8,628 cells, 3.55%
SLVT                              at most 32%          25.6% of 131,302 cells
Router DRC                        0                    0
Global route overflow             0                    0 after the last pass
M7 stripes                        free                 0 signal shapes inside the 26 stripes
================================= ==================== ===================

Design area after routing was 33,429 um2, 71% of the core. The 77 SRAM clock pins arrive at 298 to 334 ps at SS, so they sit at the early side of the register tree, which helps hold into the macros as the plan intended.

Not done: the sign-off command's whole run on this layout, the static IR drop with feed points at the bumps, DRC and LVS by the sign-off decks, and the own checks on the final layout.

route-2 and route-3: SRAM clock trim
------------------------------------

route-2 rebuilt every stage from the committed files of commit 3b6c718. Its flow report gave setup +22.8 ps and hold +3.3 ps, but skew over flops and SRAM clock pins of 64.4 ps at SS, over the 60 ps target::

   clock clk: 25395 registers, late arrival 293.0 to 341.7 ps
   clock clk: 77 macro clock pins, late arrival 277.4 to 333.3 ps

The register tree alone spread over 48.7 ps. Two window SRAMs were clocked 37 ps and 24 ps ahead of the target, because the tap rounds of the SRAM clock drivers stopped at a worst error of 29.7 ps: the tree's levels lie 40 ps or more apart, so no tap suited them. Commit 3527979 gives a pin that is still more than 10 ps early a BUFx2 in series ahead of its driver. Two were added, and route-3, the same placement, read 52.1 ps of skew, setup +20.2 ps and hold +6.8 ps. The own clock check read 49.7 ps at SS and 35.3 ps at FF on route-3.

route-4: power grid and frozen outline
--------------------------------------

The sign-off run signoff-1 on route-2 read static drops of 24.2% and 38.3% (Sign-off runs, signoff-1). Most of that is the command's count of SRAM power, but an own check with the specification's SRAM figures still read 3.77% on VDD and 5.72% on VSS:

============================================================ ===== =====
Grid, on the route-2 layout                                  VDD   VSS
============================================================ ===== =====
1.6 um M8 and M9 every 24.576 um, M5 every 5.4 um            3.77% 5.72%
same, bump rows 27.6 um (VDD) and 2.6 um (VSS) from the edge 3.67% 3.63%
2 um M8 and M9 every 6.144 um, M5 every 5.4 um               1.95% 2.01%
2 um M8 and M9 every 6.144 um, M5 every 2.7 um               0.82% 0.88%
============================================================ ===== =====

The average drop on the first grid was 9.8 mV, all in the sparse M8 and M9 mesh, and the worst points were the SRAM clock drivers and hold buffers in row segments beside macros, up to 4 um of M1 and M2 rail from the next M5 strap. The grids were redrawn over the routed layout for these runs, in a scratch session, so the figures differ by the grid and the feed points alone. The last two rows take the bump array that the specification now states, with its feed points on the narrower straps. Commit c1e0e32 takes the last grid into the flow, and commit fc9f5f1 freezes the outline at the core that 62% gave the frozen RTL (306.18 um x 153.09 um).

route-4 rebuilt every stage with them:

================================= ==================== ===================
Figure                            Target               route-4
================================= ==================== ===================
Setup WNS at SS                   >= 0                 +31.2 ps, TNS 0
Hold WNS                          >= 0                 +6.6 ps, TNS 0
Skew, flops and SRAM clock pins   60 ps                49.8 ps (flow), 47.1 ps at SS, 38.4 ps at FF (own check)
Insertion                         380 ps, 450 ps       340.8 ps on clk, 322.6 ps on clk_csr at SS (own check)
Hold cells                        under 7% of area     8,624 cells, 3.57%
SLVT                              at most 32%          9.84% of 129,918 cells
Router DRC                        0                    0
Global route                      no overflow          8 gcell edges over the adjusted capacity, all with free tracks
M7 stripes                        free                 0 signal shapes inside the 26 stripes
Final netlist against RTL         equivalent           equivalent (scan_en held at 0)
================================= ==================== ===================

Placement of route-4 met 714 ps with +36.9 ps, so the denser M5 straps cost no timing. The own checks (clock, hold-buffer share, SLVT share, scan shift through all 16 chains, four-state reset on RTL and final netlist) all passed on it.

route-5 (study, not taken)
--------------------------

A block's hold slack can read a few picoseconds worse in a chip's flat timing than alone, so a scratch copy of the flow raised ``HOLD_SLACK_MARGIN`` from 5 to 12 ps and rebuilt route-4 from the tree on. The flow's report:

================================= =================== ===================
Figure                            route-4             route-5
================================= =================== ===================
Setup WNS at SS                   +31.2 ps            +8.6 ps
Hold WNS                          +6.6 ps             +10.1 ps
Hold cells                        8,624 (3.59%)       10,677 (4.46%)
Cells                             128,032             130,003
================================= =================== ===================

The worst setup paths moved to the hash terms (``u_ingest.stream_data`` into ``u_hash.term``), whose capture clocks arrived 54 ps before their launch clocks. Three and a half picoseconds of hold cost 22 ps of setup, so the margin stays at 5 ps, and the integration notes give the chip the block's hold figures.

route-6 and route-7: hold margin for the chip
---------------------------------------------

A chip that times the block flat reads its hold a few ps worse than the block alone, and signoff-4 left +5.0 ps at FF in ``shift`` and +6.5 ps in ``func``. We timed route-4 at FF in both modes with the sign-off command's extraction and listed every end under +12 ps:

======================================== ======= ========
Ends under +12 ps at FF                  func    shift
======================================== ======= ========
Scan-in pins (``SI``)                    511     511
CSR inputs into the handshake registers  0       13
SRAM data, address and enable pins       5       5
Other register inputs                    2       2
======================================== ======= ========

The worst were the CSR inputs in ``shift`` (``s_axil_arvalid`` into ``u_csr.s_axil_arready``, +5.0 ps). In ``shift`` the CSR registers run on ``clk`` and these inputs count from the mean arrival of ``clk``, while the registers sit behind the divider's gate, 35 ps later. The flow repairs against the functional constraints only, where these inputs count from ``clk_csr``, so it never saw that check. Next came the scan-in pins of 6.5 to 12 ps, which only the flow's 5 ps margin had set. route-5 had put 12 ps on every end, and its 22 ps of setup went to the hash terms, whose short paths took hold cells.

Two runs from route-4's placement, each judged by the sign-off command's slack check:

* route-6 kept the 5 ps repair and added a second hold repair after the tree with a 14 ps margin and a 25 ps setup guard (``repair_timing -hold -hold_margin 14 -setup_margin 25``).
* route-7 adds the ``shift`` check of the CSR inputs to the flow's constraints (``set_input_delay -min -add_delay`` from the mean arrival of ``clk``, only while the flow runs), and after the tree gives each scan-in pin and each CSR input end under 14 ps a BUFx2 at its own pin, in up to three rounds (3,193 and 5 buffers). Such a buffer delays the scan chain or the CSR input alone.

============================== ============= ============= =============
Figure                         route-4       route-6       route-7
============================== ============= ============= =============
Setup WNS at SS (sign-off)     +30.5 ps      +27.6 ps      +24.5 ps
Hold at FF, func (sign-off)    +6.5 ps       +9.0 ps       +10.1 ps
Hold at FF, shift (sign-off)   +5.0 ps       +9.0 ps       +10.1 ps
Hold at TT and SS (sign-off)   +10.3, +11.7  +16.7, +26.0  +17.7, +26.3
Setup WNS at SS (flow)         +31.2 ps      +16.8 ps      +20.2 ps
Hold cells                     3.57%         4.81%         4.69%
SLVT                           9.84%         7.4%          9.4%
Router DRC                     0             0             0
============================== ============= ============= =============

route-6 gave up the least setup but stopped at +9.0 ps. Its guarded repair padded 3,335 ends that the placement estimate put under 14 ps, most of them functional inputs that sign-off reads above 12 ps, and the guard left the ones near setup-critical paths (``read_pointer`` into ``s3_window``) where they were. route-7 reaches +10.1 ps in both modes. Its worst hold ends are now functional register and SRAM inputs (``u_batcher.g_queue[27].write_pointer[4]`` into ``u_match_out.queue_word[4][9]``, then an SRAM data pin of the delay lines at +10.5 ps), which the flow's own 5 ps margin sets.

route-7 loses 6.0 ps of setup on one port path, ``match_ready`` into ``u_match_out.match_valid``, which was already route-4's worst. It takes no new buffer. Repair at global route sized its ``AO32x1`` LVT instead of SLVT (44.2 ps against 36.7 ps at SS), and its input buffer one size smaller. The path carries three hold cells of the ordinary 5 ps repair in both runs. So the cost is the repair's different choice on a path next to the new buffers, not delay added to it.

We take route-7: it meets the +10 ps aim in both modes, keeps +24.5 ps of setup, and leaves every other limit met. Not done: a flat timing of the block inside a chip netlist, which is what the margin is for.


gate-1 to gate-5: SRAM clock gates
----------------------------------

The RTL of commit b8a0a1e puts a clock gate in front of every SRAM clock pin. The flow of commit f044aa8 takes each gate's clock input off the clock net before the tree, places the gate outside the macro's pin edge level with the pin, and drives it from the register tree with the same tap search as before, now tuned at the macro pin behind the gate. Every run starts from the frozen outline and the same placement settings.

gate-1 kept the gates at ICGx2, the cell sizing that the first draft of the flow chose. At the tree the macro pins saw up to 146 ps of slew, because ICGx1 and ICGx2 are nearly the same cell and take 84 ps into the 25 fF pin at SS. The longer path behind each tap pushed the taps up the tree, 61 of them onto one upper net, and the registers came 21 ps later (mean 350.7 ps against 327.2 ps in route-7). At global route skew read 81.3 ps and setup -5.3 ps. We did not route it.

gate-2 sizes the gates to ICGx8DC (32 ps and 45 ps of slew into the pin). Skew fell to 42.0 ps at the tree and 51.5 ps at global route, against route-7's 77.1 ps there, and setup at global route read -0.6 ps, on the divider gate's enable, which the final extraction clears. The routed layout passed setup in sign-off at +18.5 ps but read hold -0.2 ps at FF::

   fail hold/func/FF: -0.000196 ns (at least 0), scan_in[3] to u_delay.u_prefetch1024.write_addr[6]$_SDFFE_PP0P_/SI; 1 of 55080 endpoints miss

Sixteen ends lay under release 1.0's +10.1 ps: the scan-in pin above, eleven memory port read data inputs into ``u_axi.beat_data``, ``m_axi_wready`` into ``u_axi.w_valid``, two SRAM data pins and one scan-in pin between registers. Each is a short path that the flow's 5 ps repair margin had set from its estimate, and that sign-off reads 2 to 5 ps lower.

Commit 1368d61 adds a hold ECO on the routed database. It extracts the layout, gives every end under the margin at the fast corner a BUFx2 at its own pin where setup keeps the guard, legalizes the new buffers alone and reroutes only their nets. Three runs set it:

* gate-3, a 12 ps margin and a 30 ps setup guard: 49 buffers, hold +9.96 ps at an SRAM data pin of the delay lines.
* gate-4, a 14 ps margin: 256 buffers, hold +8.6 ps at a bank queue data pin and setup down to +14.0 ps. The guard had let a buffer onto the CSR input of ``u_csr.s_axil_arready``, whose setup slack of 35.5 ps held the buffer's own 25 ps with little to spare, and buffers at the other loads of one write data net had sped up its last load by 3 ps.
* gate-5, a 50 ps guard and rounds that extract again while ends remain: 257 buffers and then 2, one CSR end kept for setup, no router violation.

============================== ============= ============= ============= ============= =============
Figure                         route-7       gate-2        gate-3        gate-4        gate-5
============================== ============= ============= ============= ============= =============
Setup WNS at SS (sign-off)     +24.5 ps      +18.5 ps      +22.7 ps      +14.0 ps      +18.6 ps
Hold at FF, func (sign-off)    +10.1 ps      -0.2 ps       +9.96 ps      +8.6 ps       +10.4 ps
Hold at FF, shift (sign-off)   +10.1 ps      +0.2 ps       +9.96 ps      +8.6 ps       +10.4 ps
Hold at TT, SS (sign-off)      +17.7, +26.3                                            +14.9, +18.0
Skew at SS, FF, TT             48.6, 39.4,   42.6, 29.4,                               42.6, 29.4,
                               41.8 ps       31.8 ps                                   31.7 ps
Insertion at SS, clk           342.6 ps      335.1 ps                                  335.1 ps
Hold cells                     4.67%         4.52%                                     4.63%
SLVT                           9.30%         10.65%                                    10.8%
Router DRC, ECO DRC            0             0             0, 0          0, 0          0, 0
============================== ============= ============= ============= ============= =============

Skew figures are the own clock check on the final layout; hold cells and SLVT are the flow's final report for gate-5 and the own checks for the others. Global route of gate-5 left 10 gcell edges over their adjusted capacity, each with free tracks, as route-7 did. The SRAM clock gates stand at most 23.0 um from their pins after legalization.

We take gate-5: hold at FF is +10.4 ps in both modes, above release 1.0's +10.1 ps, and setup keeps +18.6 ps. Its worst setup path is now ``rst_n`` into the divider gate's enable, an input with the 360 ps budget, where route-7's was ``match_ready`` into ``u_match_out.match_valid``. We have not traced why that path lost the 5.9 ps; the 77 SRAM gate enables keep +82.1 ps or more at SS, the worst the bank queues' write gates fed from the picker's full flags.

Setup loss on ``rst_n`` (trace-1)
---------------------------------

Release 1.1's worst setup path at SS, ``rst_n`` into the divider gate's enable, reads +18.6 ps against release 1.0's worst of +24.5 ps. Run trace-1 rebuilt both releases from clean clones (``make final`` of commits ac96fc1 and 8dccc78, each DEF equal to its release's), ran the sign-off command's slack check on each, which gave the recorded figures again, and reported the path stage by stage in both layouts with ``make report-path`` (``scripts/report_path.tcl``), once with the flow's SPEF and once with the sign-off extraction.

The 5.9 ps compares two different paths. ``rst_n`` into the gate's enable lost 28.4 ps on its own (+47.1 to +18.6 ps in the sign-off extraction), while ``match_ready``, route-7's worst path, gained 23.7 ps (+24.5 to +48.2 ps).

=============================== ================================ ================================
Stage, SS, flow SPEF (ps, um)   route-7                          gate-5
=============================== ================================ ================================
``clk`` reference, late/early   326.85 / 277.47                  328.55 / 278.21
``rst_n`` port                  4.93, 2.25 fF                    10.74, 4.89 fF
Input buffer                    BUFx6f at (165, 152): 22.1+2.8   BUFx12f at (157, 149): 22.1+4.9
Repeaters                       none                             two INVx8: 12.1+7.6, 12.2+6.8
NAND into ENA                   at (143, 150): 47.4+3.4          at (113, 46): 13.2+0.0
Data arrival at ENA             767.5                            778.3
Capture tree levels             four BUFx12 below the root       three BUFx12 below the root
Gate CLK, early arrival         193.4, gate at (128, 113)        169.8, gate at (113, 46)
Library setup time              78.1                             66.9
Slack, flow SPEF                +41.8                            +18.5
Slack, sign-off extraction      +47.1                            +18.6
=============================== ================================ ================================

The loss lies in the capture clock. In gate-5 the tree builder hangs the divider gate one level higher, three buffers below the clock port instead of four, so that the ``clk_csr`` registers behind it still meet the ``clk`` registers, and the gate's clock arrives 23.7 ps earlier. The ``clk_csr`` tree needs a third level there because global placement of the 1.1 netlist split the 312 CSR registers: 282 moved south (y 35 to 55 um), while the AXI4-Lite and ``hist_mask`` registers stayed north. The gate moved south with them, 169 um from the ``rst_n`` pin instead of 85 um, which costs 9.1 ps of wire and repeaters on the data side; a sharper enable edge wins back 11.2 ps of setup time. The reference register is not the cause: with the flow's SPEF it moves the path by 1.7 ps.

This is not a fault of the flow. The placement scripts, their settings and the synthesis script are the same in both commits, the gate and the CSR registers already lie south after placement, before any script that changed in 1.1 runs, the SRAM clock gates' taps on the gate's clock net make it later rather than earlier, and the hold ECO put nothing on the path. A placement region for ``u_csr`` and ``u_clock_div`` by the AXI4-Lite pins, or a delay ahead of the gate's clock, would win the slack back, but the first changes the whole placement and the second delays all of ``clk_csr``. We leave the path at +18.6 ps. Neither measure was built, and only the func mode at SS was reported.

Release 1.4 layouts (hold-1, grid-1, gate-9 to gate-13)
-------------------------------------------------------

Release 1.3's repair after the tree and at global route held SS and FF in one session, where one output delay serves both corners, and took SS's figure at both, about -52 ps on ``clk`` against FF's own -24 ps. The constraints now take the smallest figure of the session's corners, so FF repairs to its own, and the hold ECO, which reads each corner alone, brings SS's outputs to SS's figure. The grid over the delay lines is the other change of the release (``runs/power.rst``). Each run below is ``make final`` from an empty build folder, and the sign-off figures are the command's ``slack`` and ``electrical`` checks on its layout.

- hold-1 changed the constraints alone, on release 1.3's flow. The repair after the tree placed 6,013 hold buffers against 6,652, global route 2,184 against 2,301, and the ECO took 5 ends at SS and 235 at FF. Hold buffers fell from 12,424 cells (4.93%) to 11,726 (4.67%), and sign-off read +18.8 ps of setup and +10.3, +17.3 and +19.4 ps of hold at FF, TT and SS.
- grid-1 changed the grid alone. The placement moved, and hold buffers rose to 12,946 cells (5.20%), with the same repair settings.
- gate-9 took both. Hold buffers stood at 12,043 cells (4.79%), but sign-off failed two electrical items: a BUFx2 that global route's hold repair put on seven bank queue pins read 335.4 ps of slew at SS (limit 320 ps), and ``s_axil_awaddr[5]`` met logic with no buffer. Setup read +3.4 ps, on ``rst_n`` into ``u_csr``.
- The port had lost its buffer in global placement, where timing-driven repair turned the buffer into an inverter that also feeds the port's reset gate. gate-10 kept the port buffers out of the repair after placement, which did not help, since they were gone before it; it read +7.4 ps of setup.
- gate-11 sets the layout tool to keep a buffer or a lone repeater at every port (``tools/pnr.mk``). Every electrical item passes, and sign-off reads +21.4 ps of setup and +12.1, +20.5 and +30.6 ps of hold at FF, TT and SS, with 11,718 hold buffer cells (4.67%).
- The hold ECO gained two scripted repairs for such leftovers: a buffer at each port that still meets logic with no buffer or lone repeater, and BUFx4 in place of each hold buffer over 300 ps of slew. On gate-9's routed layout (gate-12) they buffered four ports and resized the BUFx2 (340.1 ps in the flow's extraction), and every electrical item passed; the buffer at ``rst_n`` cost that path 36 ps, to -32.9 ps, since the port fed one inverter, which sign-off counts as a repeater. The ECO now leaves a port with a lone inverter as it is.
- gate-13 is gate-11 with that ECO. Its layout before the ECO is gate-11's, the ECO found no port and no hold buffer to change, and sign-off reads gate-11's figures in both modes. We take gate-13 for the release.

=========================== ========= ========= ========= ========= ========= ========= =========
Figure                      1.3       hold-1    gate-9    gate-10   gate-11   gate-12   gate-13
=========================== ========= ========= ========= ========= ========= ========= =========
Hold buffers, tree          6,652     6,013     6,144     6,612     5,851     6,144     5,851
Hold buffers, global route  2,301     2,184     1,869     2,247     2,181     1,869     2,181
Hold ECO ends               242       241       233       230       178       235       178
Hold buffer cells           4.93%     4.67%     4.79%               4.67%     4.79%     4.67%
Setup at SS                 +21.8     +18.8     +3.4      +7.4      +21.4     -32.9     +21.4
Hold at FF                  +11.4     +10.3     +13.0     +10.0     +12.1     +13.0     +12.1
Hold at TT                  +17.3     +17.3     +15.5     +18.8     +20.5     +14.4     +20.5
Hold at SS                  +18.9     +19.4     +19.3     +26.9     +30.6     +21.8     +30.6
Electrical                  pass      pass      2 fail    1 fail    pass      pass      pass
=========================== ========= ========= ========= ========= ========= ========= =========

Setup and hold are in ps, from sign-off's slack check. Release 1.3's counts come from the rebuild of power-4, which equal gate-8's, and its sign-off figures from signoff-8.

Design review
=============

The plan was reviewed twice before design work, by reading it against the requirements and working concrete cases through it. Each row below is a fault that was shown with a failing case, and the fix that the specification now carries. The last column names the bench run (``+test=NAME``) or flow run that covers it.

First review
------------

===== ======== ============================================================ ================================================================ ==========================
Id    Severity Failing case                                                 Fix                                                              Covered by
===== ======== ============================================================ ================================================================ ==========================
DR-1  high     A 64-bit hash rotated per byte cancels equal bytes 64 apart, 61-bit hash, leaving byte rotated by L mod 61; repeat test on    ``periodic``
               so runs and 2- to 128-byte periods hash to zero and every    check and index of the last admitted anchor within L
               position becomes an anchor
DR-2  high     Two beats per round trip advance 64 bytes per 140 cycles     Streaming fetch up to 4 KiB with 8 bursts in flight, stop at     ``repeat``
               while the window drains 8 bytes a cycle, so extension stops  the first mismatch, never past the newest byte
               near 900 bytes
DR-3  high     About 20 anchors of one long repeat reach the engines        Live-match table of engine and recent matches                    ``repeat``, ``workload``
               before the first 4 KiB match is out
DR-4  medium   Ranking only inside one bucket never ranks across scales     One pool for all scales, scored by L less the offset's bit       ``scales``
                                                                            length
DR-5  high     North-facing queues need 537 um of a 300 um edge             Mirrored facing pairs, four clusters of two tiers of two pairs   floorplan check in CI;
                                                                                                                                             placed picture
DR-6  medium   The divider's gate is closed in reset, so ``clk_csr``        Gate held open while ``rst_n`` is low; reset length in both      ``csr``, ``resets``;
               registers never reset                                        clocks' edges; first ``clk_csr`` period after release whole      four-state run
DR-7  high     Stale delay-line words after reset corrupt every later hash  Fill counters per scale from reset and after ``s_axis_tlast``;    ``reset_same``;
                                                                            own macro models starting at X                                   four-state run
DR-8  high     A grant pops its queue, so a fetch winning AR or a low       Four-entry skid queue before AR and credits in the picker loop   ``stalls``
               ``arready`` loses the read and its context
DR-9  high     ``rst_n`` in mid-burst leaves partners mid-transfer          ``rst_n`` is every interface's ARESETn; no transfer at a reset   ``resets``
                                                                            edge; partners reset with it
DR-10 high     Outputs launched at 380 ps of insertion miss 320 and 360 ps  Port budgets from the mean clock arrival at the registers         early sign-off run in CI
               budgets against the clock port
DR-11 medium   Admission on one edge is about 720 ps                        Admission split over edges 5 and 6, queue bypass, 9 edges at 8   ``latency``
                                                                            lanes
===== ======== ============================================================ ================================================================ ==========================

Second review
-------------

===== ======== ============================================================ ================================================================ ==========================
Id    Severity Failing case                                                 Fix                                                              Covered by
===== ======== ============================================================ ================================================================ ==========================
R2-1  high     A match that reaches the end of a job waits for bytes that   The job-end position is broadcast when the last beat is          ``jobs``
               never come, holding the job-end word, or runs into the next  accepted, and an engine ends its match there
               job
R2-2  high     History not yet written to DRAM reads as old data that can   The interface makes the history writer complete each byte's      ``history``
               agree by chance, giving a false long match                   write before its beat is offered; the bench asserts it
R2-3  high     A ring slot near the history limit is rewritten before the   Offsets limited to the ring size less the writer's 4 KiB lead;   ``history``
               fetch reads it, and periodic data makes the wrong bytes      each returned beat checked against the newest position plus the
               agree                                                        lead
R2-4  high     A candidate that waited in the pool starts near the window's Candidates 15 KiB or more behind are dropped; every window read   ``history``
               horizon and is compared against overwritten window bytes     is checked against the write position
R2-5  high     With the match sink stalled, job-end words of many short     Sixteen job tags, one queue entry kept for each open job's end   ``jobs``
               jobs overflow any finite queue and are lost                  word, and ``s_axis_tready`` low while all tags are in use
===== ======== ============================================================ ================================================================ ==========================

Review of the SRAM clock gates
------------------------------

The SRAM clock gates reopened the RTL for power (run power-2), so the change was reviewed in the same way, against the specification alone.

===== ======== ============================================================ ================================================================ ==========================
Id    Severity Failing case                                                 Fix                                                              Covered by
===== ======== ============================================================ ================================================================ ==========================
R3-1  high     The wrapper's ICGx1 into a 25 fF SRAM clock pin takes about  Layout sizes every SRAM gate to ICGx8DC (about 32 ps, 45 ps of    clock tree report of run
               190 ps at SS, with a 380 ps rising edge beyond the SRAM      slew) and places it outside the pin edge, level with the pin     gate-5; check-clock
               view's 227 ps limit
R3-2  high     The gate checks its enable at its own clock pin, ahead of    Sized gate; the enables stay same-cycle decodes, with an early   slack check of gate-5
               the macro, so the bank queue write enable loses up to 214 ps registered enable named as the fix for any that misses
R3-3  high     A gate tapped as a plain sink puts its macro pin a gate      Each gate's clock input is tapped from the register tree and     check-clock at SS, FF, TT
               delay late, and a slow gate drifts across corners            tuned at the macro pin to 5 ps ahead of the registers' mean
R3-4  medium   Pin channels of the bank queue clusters have no tapped rows, Gates stand outside the pin edge and are legalized; the flow     clock tree log of gate-5
               so a gate cannot sit between facing macros                   reports the farthest gate from its pin
R3-5  low      Shift power given as 40 mW; the clock alone is 41 mW, and    Figures restated: 45 mW in shift; 352 mW on the workload of      specification
               the 352 mW mixes Liberty power with the limits' figures      which 290 mW clock, 5 mW leakage and 56 mW of figures
R3-6  medium   Whether the gates change the drop depends on which SRAM      The specification states both counts: the command adds the       power-3, check-ir
               power the check counts                                       figure to the Liberty power, the own check counts it alone
R3-7  medium   SRAM clocks are X in four-state runs until the units reset,  Stated in the specification; the models start at X and every     check-xprop; bench
               and no test accesses a gated port right after reset          enable is known from the units' reset edge                       ``resets``, ``csr``
R3-8  low      The plan calls the RTL frozen while the gates change it      The floorplan section records the reopening and the kept         specification
                                                                            outline
===== ======== ============================================================ ================================================================ ==========================

Two points were answered without a change. The review read the SRAM read path's 240 ps as a 5% derate on 218 ps; the SRAM views carry a 10% derate of their own (the constraints, Derates). It also asked for a budget on ``scan_en`` into the SRAM gates' test pins; ``scan_en`` changes only while the clock is stopped, for these gates as for every other test pin, so no mode times it.

Boundary hold in the chip's context
-----------------------------------

The chip-context check of release 1.2 (run chip-3) listed five CSR outputs that missed hold at SS. The finding was worked through the specification's port budgets and the check's own chip model in the same way.

===== ======== ============================================================ ================================================================ ==========================
Id    Severity Failing case                                                 Fix                                                              Covered by
===== ======== ============================================================ ================================================================ ==========================
R4-1  high     ``s_axil_awready``, ``s_axil_bvalid`` and ``s_axil_rdata``   The check's partners hang on BUFx12 leaves of at most 16 clock   chip-4 (release 1.2's
               bits 30, 26 and 24 at -13.2 to -2.5 ps of hold at SS in      pins, and a partner clock edge over 60 ps fails the check;       layout, no miss); chip-5;
               every engine (chip-3): one chip clock gate drove 106 CSR     the block needed no change for it                                fails-6 (one leaf a
               partners, whose hold time then read 109.5 ps                                                                                  domain: refused)
R4-2  medium   An output's hold counts from the reference register's late   Every output's ``-min`` is minus the late less early arrival at  the specification, Port
               arrival less the credit for shared clock path, so it can     the reference register, per corner where a session holds one;    hold budgets; slack-3;
               count from the early one, up to 50 ps before a partner on    the hold ECO judges SS and FF each with its own figure           chip-5; signoff-8
               its own tree captures (SS)
R4-3  low      The model read ``m_axi_rdata[191]`` hold 5.3 ps better than  A port buffer beside each of the 39 inputs with more than 12 fF   check-model of signoff-8
               flat timing at SS on gate-7 (model-5): 17.9 fF of pin wire   of pin wire in gate-7
===== ======== ============================================================ ================================================================ ==========================

The inputs need no budget change: a partner launches on its early latency, from which the inputs count with no credit for shared clock path, and its own clock-to-output comes on top (at least 28.2 ps at FF in chip-3).

Supply margin and output hold at FF
-----------------------------------

Release 1.3 was read as a block owner's hand-off, and two of its figures were worked through in the same way: the drop map of its layout (run power-4) and the hold budget that its repair and its SDC gave the outputs at FF.

===== ======== ============================================================ ================================================================ ==========================
Id    Severity Failing case                                                 Fix                                                              Covered by
===== ======== ============================================================ ================================================================ ==========================
R5-1  medium   The static drop on VDD reads 1.95% (13.7 mV) at              The delay lines' register files take a macro grid of their own   power-4 (failing case);
               ``u_line256_hi``, 0.05 points under the limit, on            with M5 straps every 0.9 um and M6 every 1.8 um: 77 V4 cuts and  power-5, power-6;
               placeholder SRAM views: 6.9 mA leave its bars through 33     63 V5 arrays, and the drop falls to 1.56% on VDD and 0.98% on    signoff-9
               single-cut V4 vias and nine two-cut V5 arrays (about 8 mV),  VSS. The column stays at the stream pins, so VDD keeps about
               and the VDD bumps stand 20 to 30 um east where a VSS bump    4 mV more than VSS there
               lies over the column (power-4)
R5-2  medium   The repair's two-corner session times FF's outputs against   With several corners in a session the smallest figure stands     hold-1; gate-13;
               SS's hold figure, -51.8 ps on ``clk`` against FF's own       for all; the hold ECO reads each corner alone and brings SS's    check-model's
               -24.2 ps: 368 more ends and about 800 more hold buffers      outputs to SS's figure. The hand-off views hold one SDC per      model-corner case;
               (gate-7). The hand-off SDC carries SS's figure at every      corner and mode with that corner's figure, which check-model     signoff-9
               corner, so a chip timing the block at FF from it asks 27.6   and check-chip read
               ps too much of each output
===== ======== ============================================================ ================================================================ ==========================

DDR5-6400 grade
---------------

The plan's section on the DDR5-6400 grade and its limits were read against the requirements and release 1.4's figures, hunting faults against the budgets and at the grade's edges. Each finding was shown with a worked case, and the plan and limits carry the fixes. Runs named grade-N are in the runs' record of the grade.

===== ======== ============================================================ ================================================================ ==========================
Id    Severity Failing case                                                 Fix                                                              Covered by
===== ======== ============================================================ ================================================================ ==========================
DR-12 high     Port delays scaled with the period (250 ps at the memory     The grade keeps the specification's 285, 360, 320 and 785 ps, so the sign-off command's
               port) leave the partners less time over the same chip wires: the block keeps 340, 265, 305 and 465 ps; the grade file holds   timing and port checks on
               a partner that keeps 285 ps and a block that uses 375 ps     one row per grade, and both rows carry the same delays           lmf_6400; check-chip of
               make 660 ps against 625 ps, and the CSR path misses by 97 ps                                                                  the grade
DR-13 medium   The plan took 673 ps as release 1.4's worst path with        Gap restated; the rst_n path is read first (grade-1): it missed  grade-1 reading; sign-off
               uncertainty; it is 672.6 ps without, so 68 ps must go, and   by 35.7 ps, and two counters' gates by 35.8 and 31.0 ps. Fixes:  timing on lmf_6400
               the worst path, rst_n into the divider gate's enable, misses SLVT gates, a region beside the pin, the counters' reset from a
               by about 68 ps at 625 ps, where a rule on register paths     register, and the divider gate's clock 38 ps later
               above 605 ps never selects it
DR-14 high     Release 1.4 synthesizes 108,983 cells against the about      Both grades take one netlist synthesized at 714 ps; the RTL      Synthesis, syn-5; both
               110,000 that one sign-off run fits, with LANES at the bottom change that the grade needed is counted: 109,436 cells (+453),   grades' whole sign-off
               of its range; 1% growth from synthesis at the tighter clock  564 of room left                                                 runs
               puts the grade past what one run fits
DR-15 low      The bad input "the grade's views timed under the 714 ps      The bad input is the reverse: lmf's views in the chip of the     make check-own-fails, case
               constraints" passes every timing check, since a layout that  grade, which check-chip must refuse at 625 ps                    grade-chip
               meets 625 ps also meets 714 ps
===== ======== ============================================================ ================================================================ ==========================

Spare cells, threshold voltage and power at every corner
--------------------------------------------------------

The plan's section of that name was read twice against the requirements and release 1.5's files, first with a draft that planned a post-route leakage recovery stage and then as it stands, with spare cells. Each finding was shown with a worked case, and the plan carries the fixes. Runs are in the runs' record of the spare cells and in the power record.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-16
     - high
     - The draft gave INVx11's leakage as INVx1's (55.7 against 5.06 nW for SLVT at TT) and called release 1.5's 5.8 mW of leakage at TT unexplained. The 42 placeholder SRAM views leak 128.9 uW each (5.41 mW), so the standard cells leak about 0.4 mW, and 17,000 more SLVT cells cost about 0.08 mW at TT.
     - INVx1's figures and the SRAM split; with 1 to 2 mW at stake the recovery stage is not taken in this release.
     - The leakage reading by corner, threshold voltage and kind (power-tt-1, power-ss-1, power-ff-1 and power-tt-2, power-ss-2, power-ff-2).
   * - DR-17
     - high
     - Repair settings changed in the shared flow reach ``lmf_6400``, whose +1.7 ps setup rests on the repair's SLVT swaps in one exact layout (grade-1 to grade-8).
     - Repair settings change in ``flow/lmf/grade.mk`` alone; ``lmf_6400`` keeps its settings and layout through the hold ECO.
     - ``lmf_6400``'s hold ECO DEF equal to release 1.5's byte for byte (spare-3); both grades' whole sign-off (signoff-11).
   * - DR-18
     - medium
     - A recovery stage timed by the layout tool picks other reference registers for the port budgets than sign-off (-3.6 ps in the flow where sign-off read +6.7 ps in grade-5), ignores slew (an RVT BUFx2 at 46 fF reaches 331 ps against 320 ps at SS) and register setup (SDFHx1 D setup 20.9 ps SLVT, 36.4 ps RVT), and would update timing once per swap over about 32,000 cells.
     - Not taken in this release. A later stage guards under the hand-off SDC's numbers, with slew and endpoint slack, in batches.
     - None in this release; the LVT and SLVT cells by slack at SS are recorded (vtslack-1, vtslack-2).
   * - DR-19
     - high
     - Spare SDFHx1 flops are taken by every script that finds registers by type: scan stitching puts an unclocked flop into a chain, the floorplan check counts chains against all scan flops, the tree's preparation averages a clock pin with no arrival into the macro clock target, and the clock check fails on unclocked pins.
     - One name prefix (``spare_``) for every spare; scan stitching, the macro clock target of the tree's preparation, the clock, floorplan, hold-buffer and SLVT checks and the stage reports skip it and count the spares apart. In the flow the spares go in after scan stitching and the tree, which find none.
     - CI's layout checks and ``make check-own`` on both grades with spares in; check-own-fails with cases hold-vt and spare-vt.
   * - DR-20
     - high
     - The kit has no multiplexer (no MUX cell in its LEF or Liberty), and a dont_touch spare flop stops the tree builder (ODB-0370).
     - AOI22 with an inverter stands in for a multiplexer; spare flops go in after the tree, and spares are kept from repair and removal.
     - The spare stage's report of clusters by cell; both grades' flows in CI.
   * - DR-21
     - high
     - Laying ``lmf_6400`` out again for spares puts a grade at +1.7 ps setup and +7.1 ps hold on a new layout; a strap pitch change alone moved it by 5 ps (grade-7 to grade-8).
     - Spares go in after the hold ECO on the routed database, in free sites with every other cell locked, and only their tie nets are routed; the stage shows nothing else moved.
     - The frozen check from the hold ECO's DEF (placement, clock tree, pins and outline kept) in both configurations; its rerouted nets are not the tie nets alone (318 signal nets moved by a track or two, spare-1), which stays an open item.
   * - DR-22
     - medium
     - Power at FF is read at 0 C, where cells leak least, and the SRAMs (78.1 of 142.1 mW at TT) do not change with the corner, so an FF or SS total understates the chip's worst case by about ten times the leakage being weighed.
     - Per grade: power at SS and FF, leakage by threshold voltage and kind, and a stated worst case of FF dynamic plus SS leakage, with the whole SRAM share marked as a TT estimate.
     - The integration notes' power table per grade, each figure with its run.
   * - DR-23
     - medium
     - Setting the sign-off configuration's power corner to SS moves the drop check to SS, where 2% of 0.63 V is 12.6 mV against about 12.1 to 12.9 mV at the delay lines, which could fail a signed-off grade.
     - The sign-off configurations keep power at TT; SS and FF are read by configurations of their own (``signoff/corners``).
     - Both grades' whole sign-off with the drop as in release 1.5 or better (signoff-11).

Lesser points taken into the plan: a cluster of about 26 cells is well under 1% of cell area (about 0.4% for all 28 clusters); spares count in utilization, since their sites are taken, and apart only in the hold-buffer and SLVT shares; a metal fix with an RVT x1 gate up to 40 um away costs tens of ps, so in ``lmf_6400`` it meets 625 ps only on a path with that much slack.

Bucket buffer
-------------

The mend of the bucket buffer's two faults (``runs/bucket.rst``) was weighed against the interface's Memory port and Counters sections before the RTL changed.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-24
     - high
     - A dropped bucket's context read waits behind a kept bucket that waits for the write-back register, so a held write channel stops ``m_axi_rready`` after 69 buckets, and a controller with one queue for reads and writes deadlocks with the block.
     - Dropped contexts land in a queue of their own with four credits and feed the filter in any cycle without a write-back; kept contexts keep the three stages.
     - ``lmf_wb_tb`` runs ``hold`` (both, ``aw`` and ``w`` held), rready bound of one edge, at 4 and 8 lanes.
   * - DR-25
     - high
     - The anchor position rebuilt from the newest position when the context is read comes out 65,536 too large once a kept bucket waits in its slot, or returns near the limit, by 64 KiB of stream.
     - Each slot keeps the newest position as its first beat arrives (64 x 40 flops), and stage 1 rebuilds from it. A cheaper slot field of 14 bits needs a bound on how far apart waiting buckets arrive, which only a drop of a bucket with a free slot could keep, against the interface's rule that such a bucket is written back. The context word has no spare bit.
     - ``lmf_wb_tb`` runs ``limit`` and ``keep`` at 4 and 8 lanes.
   * - DR-26
     - medium
     - The slot positions take the starting utilization in the frozen core from 62.0% to 64.0%, which the floorplan check's one-point window around 62% refuses.
     - The outline stays frozen. The floorplan check holds it to the outline of the freeze's cell area at 62% and reports the present figure.
     - The floorplan check in CI (fp-1 for its failures).


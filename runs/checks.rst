Own checks on bad inputs
========================

``make check-own-fails`` runs each of the project's own checks once on an input that it must refuse, and passes only when every one fails with its own message. Run fails-1 took it on route-4 at commit cc6451c, with the cell power of signoff-3, in 7 minutes:

=============== ============================================================ =============================================
Check           Bad input                                                    Result
=============== ============================================================ =============================================
check-clock     the placed layout, before the clock tree                     skew 14,261 ps, insertion 25,671 ps at SS
check-hold-area two hold buffers among four cells (tests/cases)              56.25% of cell area
check-slvt      three SLVT cells among four (tests/cases)                    75% of cells
check-scan      the final netlist with the SI pin of chain 5's first flop    17 bits wrong, all in chain 5
                tied to 0
check-scan      a chain report with a line cut short (tests/cases)           unparsed line
check-xprop     the final netlist with ``match_valid`` left undriven         unknown control output after reset
check-ir        a power table with a short line (tests/cases)                unparsed line
check-ir        each SRAM at the sign-off command's count                    6.27% on VDD
=============== ============================================================ =============================================

The netlists come from ``scripts/bad_netlist.py``, which edits a copy of the final netlist. The target itself was seen to fail once, in a run with the IR drop case given the specification's SRAM figures, where ``check-ir`` passes.

fails-2
-------

Run fails-2 took the target at commit 1a2e652 on the signoff-5 build (route-7), with that run's cell power, in 10 min 31 s. Every check of fails-1 failed again with its own message, and the new cases failed too:

=============== ============================================================ =============================================
Check           Bad input                                                    Result
=============== ============================================================ =============================================
check-ir        the register files 0.47 mW under their limits' figure        34 register files count 0.664 to 0.711 mW,
                                                                             under their 1.0 mW
check-lef       the abstract without ``s_axis_tlast`` and with                2 pin misses
                ``match_valid`` on the north edge
check-lef       the abstract with an M7 obstruction inside a stripe          1 stripe miss
check-lef       the abstract with an M8 shape on ``rst_n`` and no VSS on M9  2 supply misses
check-model     the SS model with every stream setup arc 20 ps short         +21.2 ps optimistic at ``s_axis_tdata[0]``
=============== ============================================================ =============================================

The abstracts come from ``scripts/bad_lef.py`` and the model from ``scripts/bad_model.py``, each editing a copy of the built view. With the new SRAM figures the IR count case (the specification's figures added to the Liberty power, as the command counted with the limits of signoff-3) reads 6.27% on VDD, as before.

Cases after fails-2
-------------------

``check-ir`` now counts each SRAM at its specification figure alone (1 mW for a 32x46 register file, 2 mW for a 128x64 or 256x64, 3 mW for a 256x128 or 64x256) and every standard cell at its workload power. The SRAM floor case of fails-2 has no meaning in that count and is gone. The count case gives every SRAM ten times its specification figure and must take the drop over 2% on VDD. The unparsed power table case stays as it was. Run fails-3 below ran the whole target with them.

fails-3
-------

``make check-own-fails`` on the signoff-6 build, in its clean checkout of commit 8dccc78, after the release run (7 min 6 s). All twelve bad inputs are refused, the new IR count case among them::

   pass ir-count: check-ir failed: FAIL VDD: worst drop 50.6 mV (7.24% of 0.70 V, limit 2%) at u_batcher.g_queue\[24\].u_queue.u_macro (253.5780, 9.3360)
   check-own-fails: PASS

A first try ran beside the release run, which empties the sign-off folder as it starts, so the IR count case found no power table and failed without its expected message. It was run again alone.

fails-4
-------

Two cases join ``make check-own-fails`` for ``check-chip``, each timing ``func`` at SS alone: one engine's SPEF read under another engine's path, and the chip constraints without the partners' latency. Run fails-4 made those two calls of the target by hand on gate-6, against the slack items of slack-2, beside the first try of signoff-7; both failed with the expected message (runs, chip). Run fails-5 below then ran the whole target.

fails-5
-------

``make check-own-fails`` at commit 9ff8d27 on the signoff-7 build, in its clean checkout, after the release run's power check had written its table (23 min 41 s). All fourteen bad inputs are refused, the two chip-context cases among them::

   pass ir-count: check-ir failed: FAIL VDD: worst drop 50.6 mV (7.24% of 0.70 V, limit 2%) at u_batcher.g_queue\[24\].u_queue.u_macro (253.5780, 9.3360)
   pass model: check-model failed: FAIL ss setup: the model is optimistic by +21.2 ps at s_axis_tdata[0] (model 120.9 ps, flat 99.7 ps), limit 5 ps
   pass chip-spef: check-chip failed: FAIL chip func ss: u_engine3 has 135424 nets without parasitics and 0 with parasitics short of a load, first u_engine3/_111773_/Y
   pass chip-latency: check-chip failed: FAIL chip func ss: 10 partners of u_engine0 on clk arrive at 0.0 to 0.0 ps late and 0.0 to 0.0 ps early, its reference register at 355.1 and 306.8 ps
   check-own-fails: PASS

Commit 9ff8d27 changed only what ``check-chip`` prints: with the partners clocked without latency the report's last lines held boundary failures alone, so the target would not have found the expected message in the check's output at the release commit. The check's verdicts are the same.

fails-6
-------

A third chip-context case joins ``make check-own-fails``: the chip netlist with one leaf buffer for every partner of a clock domain (``CHIP_LEAF_LOADS=1000``), so that each engine's 600-odd ``clk`` partners share one clock edge. Run fails-6 made that call of the target by hand on gate-6 (commit 219a776's scripts), timing ``func`` at SS alone, and the check refused it with the expected message, beside the boundary hold misses that the slow edge causes::

   FAIL chip func ss: u_engine0's clk partners see a clock slew of 451.4 ps, above 60 ps
   FAIL chip func ss: hold slack -6.8 ps at u_engine0/m_axi_awvalid
   FAIL chip func ss: hold slack -18.9 ps at u_engine0/m_axi_bready
   check-chip: FAIL

fails-7
-------

``make check-own-fails`` at commit 6d08999 on the signoff-8 build, in its clean checkout, after the release run (27 min 44 s). All fifteen bad inputs are refused, the three chip-context cases among them::

   pass chip-spef: check-chip failed: FAIL chip func ss: u_engine3 has 136279 nets without parasitics and 0 with parasitics short of a load, first u_engine3/_111773_/Y
   pass chip-latency: check-chip failed: FAIL chip func ss: 10 partners of u_engine0 on clk arrive at 0.0 to 23.9 ps late and 0.0 to 20.5 ps early, its reference register at 358.1 and 303.7 ps
   pass chip-slew: check-chip failed: FAIL chip func ss: u_engine0's clk partners see a clock slew of 451.4 ps, above 60 ps
   check-own-fails: PASS

Without their latency the partners now arrive through their leaf buffers, up to 23.9 ps late, where they sat at the clock port before; the check still refuses them.

handoff-4 and fails-8
---------------------

The model-corner case is new: ``check-model`` at FF under the hand-off SDC of SS must fail on the outputs' hold figure. handoff-4 ran ``make check-own-fails`` on release 1.3's layout with the new checks (25 min 40 s): 14 of 16 cases were refused, the model-corner case among them. The clock case failed for want of the placed DEF, which that build no longer held, and was refused once the DEF was written (handoff-5). The ir-count case could not run, since that build held no sign-off power run, so it was not checked there.

fails-8 ran ``make check-own-fails`` at commit dfc2275 on the signoff-9 build, in its clean checkout, after the release run (33 min 21 s). All sixteen bad inputs are refused::

   pass model-corner: check-model failed: FAIL ff: the outputs' -min on clk is -51.69 ps, but the late less early arrival at u_match_out.queue_word[14][31]$_DFFE_PP_/CLK is 28.02 ps
   pass ir-count: check-ir failed: FAIL VDD: worst drop 50.6 mV (7.24% of 0.70 V, limit 2%) at u_batcher.g_queue\[24\].u_queue.u_macro (253.5780, 9.3360), 262823 nodes
   pass chip-latency: check-chip failed: FAIL chip func ss: 10 partners of u_engine0 on clk arrive at 0.0 to 23.9 ps late and 0.0 to 20.5 ps early, its reference register at 349.6 and 295.4 ps
   check-own-fails: PASS

gradechip-1: the DDR5-6400 grade's bad input
--------------------------------------------

The grade's own case times ``lmf``'s views in the chip of the DDR5-6400 grade: ``check-chip`` with ``GRADE=lmf_6400``, func at SS alone, reads the block sessions under ``lmf``'s hand-off SDC and the four engines under the chip's constraints at 625 ps. A layout that meets 625 ps meets 714 ps, so the reverse input (the grade's views at 714 ps) would pass every timing check; this one must fail. Run gradechip-1 (commit 1f6ed59, ``lmf`` of gate-14, the grade's sign-off report of g8) refused it in 9 minutes, on the chip's 625 ps and on the block sessions' disagreement with the grade's sign-off::

   FAIL chip func ss: u_engine0 inside setup slack -38.8 ps
   FAIL block func ss: worst setup 27.19 ps, sign-off 1.74 ps
   check-chip: FAIL

``make check-own-fails`` runs it as case grade-chip and expects ``^FAIL chip func ss: .*setup slack -``.

fails-10: release 1.6
---------------------

fails-10 ran ``make check-own-fails`` at commit c6787a7 on the signoff-11 build, in its clean checkout, side by side with the release run of ``lmf`` (45 min 50 s). As in fails-9 it read signoff-11's ``lmf`` report and power table from a copy (``IR_POWER=`` and ``CHIP_SIGNOFF_REPORT=``), since the release run empties ``build/signoff/lmf``. All nineteen bad inputs are refused, the two new cases among them: hold-vt gives ``lmf``'s hold-buffer check an SLVT hold buffer and an SLVT delay cell (``tests/cases/hold_slvt_share_high.def`` with ``HOLD_VT=R``), and spare-vt gives the SLVT check a spare of SLVT (``tests/cases/spare_slvt.def``). The hold-area case now runs with ``HOLD_VT=any``, so that it still reaches the share::

   pass hold-area: check-hold-area failed: FAIL hold buffers: 2 cells, 0.1 um2 of 0.2 um2 standard-cell area (56.25%), limit under 7%
   pass hold-vt: check-hold-area failed: FAIL hold buffers or delay cells not of threshold R: 1 BUFx2_ASAP7_75t_SL, 1 HB1xp67_ASAP7_75t_SL
   pass slvt: check-slvt failed: FAIL SLVT: 3 of 4 standard cells (75.00%), 81.25% of their area, limit 11% of cells
   pass spare-vt: check-slvt failed: FAIL 1 spare cells are not RVT
   pass grade-chip: check-chip failed: FAIL chip func ss: u_engine0 inside setup slack -45.6 ps
   check-own-fails: PASS

The spare stage's own reach check failed once on a bad input too: with 1.5 um of fill kept beside each spare its clusters spread so far that the farthest core point lay 40.7 um from a whole cluster, and the stage stopped with ``FLW-0988`` (spare-2). ``tests/dry_run.sh`` reported the two sign-off runs that ``make -n signoff`` started on release 1.5's Makefile and passes on release 1.6's.

fails-9: release 1.5
--------------------

fails-9 ran ``make check-own-fails`` at commit b9e3e80 on the signoff-10 build, in its clean checkout, side by side with the release run of ``lmf`` (51 min 6 s). That run empties ``build/signoff/lmf``, so fails-9 read signoff-10's ``lmf`` report and power table from a copy (``IR_POWER=`` and ``CHIP_SIGNOFF_REPORT=`` on the command line), and ``make place`` first wrote the placed DEF that the clock case reads, which that build's ``make signoff`` had not written (the target writes it since commit 78e184d). All seventeen bad inputs are refused, the grade's own case among them::

   pass model-corner: check-model failed: FAIL ff: the outputs' -min on clk is -49.31 ps, but the late less early arrival at u_match_out.match_word[9]$_DFFE_PP_/CLK is 27.07 ps
   pass chip-slew: check-chip failed: FAIL chip func ss: u_engine0's clk partners see a clock slew of 451.4 ps, above 60 ps
   pass grade-chip: check-chip failed: FAIL chip func ss: u_engine0 inside setup slack -38.8 ps
   check-own-fails: PASS

With ``CHIP_SIGNOFF_REPORT`` set on the command line, the grade-chip case compared its block sessions with ``lmf``'s sign-off, which they match, so it failed on the chip's 625 ps alone.

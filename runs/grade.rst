DDR5-6400 grade
===============

The grade ``lmf_6400`` lays out ``lmf``'s synthesized netlist (108,983 cells, run syn-4 of Synthesis) with ``clk`` at 625 ps and ``clk_csr`` at 1,250 ps, under the same port delays (the specification, Grades). Figures below are the flow's own stage reports and ``make read-paths`` (flow/read_paths.tcl) at the slow corner, with parasitics estimated from the global routes; the sign-off command had not run on these layouts.

grade-1: reading before any change
----------------------------------

grade-1 took release 1.4's flow (commit 3821b9b, the grade's settings empty) through placement, clock tree and global route at 625 ps, with scan flops, clock gates, OCV derates and uncertainty in. Its reading, ``make read-paths GRADE=lmf_6400``:

============================ ========== ========== ==========
Stage                        WNS (ps)   TNS (ps)   SLVT share
============================ ========== ========== ==========
Placement (after repair)     -4.6       -22.4      --
Clock tree                   -54.7      -2,669.2   10.0%
Global route (after repair)  -35.8      -518.5     29.8%
============================ ========== ========== ==========

The release's worst path, ``rst_n`` into the enable of the CSR divider's gate, read -35.7 ps, not the -68 ps that the plan expected, since repair had already swapped its cells to SLVT. Its stages at SS::

   clk to the reference register u_admit.take_next[6]/CLK   340.0
   input external delay 360                                 700.0
   rst_n (in)                                     5.3      705.2
   input760/Y    BUFx12f SLVT  (170.3, 153.6)    20.6      725.9
   remap15672/Y  NAND2x1 SLVT  (145.3, 139.9)    19.9      745.7
   rebuffer21374/Y BUFx6f SLVT (145.8, 139.9)    22.2      767.9
   u_clock_div.u_gate.u_icg/ENA ICGx1 RVT (128.6, 104.5) 4.8  772.7
   gate clock pin at 625 + 196.7 = 821.7, uncertainty -20, setup -64.6: required 737.0
   slack -35.7

The gate captures at its own clock pin, 143 ps ahead of the reference register, so the input keeps 265 - 143 = 122 ps, of which the RVT gate's setup takes 64.6 and uncertainty 20: the data has 37 ps for the pin's buffer, the OR of the reset with the divider's toggle and about 94 um of wire. Two other gates whose enables see ``rst_n`` through logic, clockgate$_10 and clockgate$_9 (the event counters' gates), missed by 35.8 and 31.0 ps in the same way.

The worst 200 endpoints of each path group at SS, by kind (a path's kind by its start and end: clock gate enable, SRAM read or write, port, the bank pick loop inside ``u_batcher.u_picker``, unit to unit, within a unit):

==================== ====== ========== =========
Kind                 Paths  Worst (ps) Mean (ps)
==================== ====== ========== =========
Clock gate enable    3      -35.8      -34.2
Input port           388    -17.4      +12.1
Output port          3      -8.2       -2.7
SRAM read            3      +0.7       +2.7
Within a unit        3      +4.4       +5.7
==================== ====== ========== =========

Every failing input path starts at ``rst_n``: it reaches the event counters (``u_csr.counters``, -17.4 ps, 20 stages). The two failing outputs are ``scan_out[3]`` (-8.2 ps) and ``scan_out[13]`` (-0.7 ps), timed in func against the 360 ps budget: each chain's last flop stood at the south end of its band, up to 250 um from the scan ports at the north edge. No register path, SRAM path or the bank pick loop failed; the worst register path had +4.4 ps (``u_hash`` phase to term, 28 stages). Endpoint slack at SS, endpoints under 100 ps (7,600)::

     -40 to   -30 ps       3
     -20 to   -10 ps      15
     -10 to     0 ps      57
       0 to    10 ps     181
      10 to    20 ps     317
      20 to    30 ps     428
      30 to    40 ps     455
      40 to    50 ps     483
      50 to    60 ps     546
      60 to    70 ps     838
      70 to    80 ps   1,051
      80 to    90 ps   1,501
      90 to   100 ps   1,725

SLVT rose from 10.0% after the tree to 29.8% after global-route repair (39,327 of 132,158 cells): the layout tool's repair swaps threshold voltage on its own, so the grade needs no setting for it on logic cells, but it leaves clock gates alone. The share is 2.2 points from the 32% limit.

Fixes in the order of the plan
------------------------------

The reading left three causes: clock gates that capture ``rst_n`` at their own clock pin ahead of the tree, the divider gate and the event counters' gates far from the ``rst_n`` pin, and scan chains whose ends stood far from the scan ports. Each attempt below was judged at global route first.

grade-2, threshold voltage. The layout tool's repair had already swapped every cell of the failing paths but the gates to SLVT, so the grade's floorplan hook (flow/lmf_6400/reset_gates.tcl) swaps the clock gates whose enable ``rst_n`` reaches through logic to SLVT: three gates, the divider's and clockgate$_9 and $_10 of ``u_csr.counters``. At SS an SLVT ICGx1 takes 34 to 36 ps of setup at its enable, against 57 to 66 ps for the RVT one.

grade-3, placement. The three gates and the divider's registers stand in a region of 24 x 8 um beside the ``rst_n`` pin, created once the pins are placed (flow/lmf_6400/reset_region.tcl), and each scan chain ends at the north strip of its band, on the side of the scan ports (``LMF_SCAN_ENDS_AT_PORTS`` in flow/scan_stitch.tcl, set for the grade alone).

================================ ========== ========== ==========
Figure at global route, SS       grade-1    grade-2    grade-3
================================ ========== ========== ==========
WNS                              -35.8 ps   -17.2 ps   -15.5 ps
TNS                              -518.5 ps  -55.9 ps   -72.2 ps
Divider gate enable              -35.7 ps   -9.9 ps    -15.5 ps
Counters' gates (worst)          -35.8 ps   -17.2 ps   -15.1 ps
Worst scan_out                   -8.2 ps    -17.1 ps   met
Cells                            132,158    130,863    131,713
SLVT share                       29.8%      24.9%      24.8%
Hold cells (share of cell area)  5.11%      4.51%      4.78%
Overflowing gcell edges          21         17         17
================================ ========== ========== ==========

SLVT fell from 29.8% to 24.9% with the three gates swapped, since repair then had fewer failing ends to spend swaps on. In grade-3 the data path from the pin to the divider gate shrank from 72.7 ps to 45.1 ps (pin, port buffer, one NAND2, no wire to speak of), but the tree now fed the gate from a shorter branch, 168.8 ps after the clock edge against 196.7 ps, so the gain went into an earlier capture. grade-3 ran on through detailed routing, the hold ECO and the final stage; the sign-off command's slack check on it (``--only slack,electrical``, run g3) read func setup at SS of -14.7 ps, five endpoints missing by 28.1 ps in all, and hold +12.0 ps::

   -14.7 ps  scan_in[1] -> u_admit.ctx_scale[219][1]/SI
    -4.8 ps  rst_n -> u_clock_div.u_gate.u_icg (clock gating check)
    -4.1 ps  scan_in[2] -> u_csr.counters[132]/SI
    -2.3 ps  rst_n -> clockgate$_10
    -2.2 ps  rst_n -> clockgate$_9

Moving the chains' last flops north had moved their first flops south: scan_in paths are timed in func against the 360 ps budget as well, and each chain's first flop now stood at the south end of its band.

grade-4, RTL, and the reset port buffer. The event counters run on ``clk`` and counted from ``rst_n`` as it is; no unit that signals their events leaves reset before the edge after ``rst_n`` rises, so the counters now take ``rst_n`` from a register of their own, as the units do (``reset_counters_n`` in ``lmf``), and their gates leave the reset's cone. The locked bench passed on that RTL at 714 ps and at 625 ps (``--only bench``, 15 of 15 items each, anchor latency 10 cycles). Synthesis gave 109,436 cells, 453 more than release 1.4's 108,983, for one register: the rest is synthesis's own reshuffle around the changed cone (Synthesis, syn-5). A hook that gave the divider gate's enable logic the ``rst_n`` port buffer to itself was tried in the same run and dropped afterwards: the logic then stood right at the pin (input 5.9 ps, inverter 10.7 ps, OR2 20.0 ps), and the tree fed the gate at 162.9 ps, so the gate still missed by 18.2 ps at global route. The divider gate can't be met on the data side: with its clock pin 191 ps ahead of the reference register, 265 - 191 - 20 - 35 = 19 ps remain for the pin, one gate and the wire.

grade-4 at global route: WNS -18.2 ps, TNS -96.0 ps, SLVT 29.8%; the counters' gates were gone from the list; SRAM reads into ``u_axi.ar_line`` and ``ar_id`` missed by up to 10.1 ps. After the hold ECO the flow's final report read -27.9 ps on ``scan_in[4]`` into the first flop of chain 4: the ECO's port buffer (the shared list of inputs with long wires in lmf's layout) and a hold buffer added 83 ps to a path that func times against the 360 ps budget.

grade-5, the divider gate's place in the clock tree. Asking the tree builder for skew on purpose (40 ps) changed nothing: it kept 48 ps back for what routing adds and reported no room within the 40 ps bound (CTS-0911); a run without the option (grade-7b) gave the same DEF byte for byte, so the option was dropped. The grade's hook after the tree (flow/lmf_6400/divider_clock.tcl) instead puts buffers ahead of the divider gate's clock pin until it comes at least 35 ps later at SS: one BUFx2 gave 38.4 ps (213.1 ps), and ``clk_csr`` follows, 33 ps after ``clk``'s registers' mean at SS on the final layout (grade-8), within its 450 ps insertion target. The lag costs the paths from ``clk_csr`` into ``clk`` as much: the worst of them, configuration into ``u_rank``, had +12.5 ps at global route in grade-4 (the reading's section on the crossings), and in grade-5 every path met at sign-off. The same run put the units' reset registers into the reset region, removed the shared list of port buffers from the grade's hold ECO, and started each chain, as well as ending it, on the side of its band nearer the scan ports.

=============================== ========== ========== ========== ==========
grade-5 at SS                   Tree       Global     Final      Sign-off
                                           route      (flow)     (g5)
=============================== ========== ========== ========== ==========
Setup WNS                       -40.5 ps   -11.2 ps   -3.6 ps    +6.7 ps
Setup TNS                       -79.6 ps   -12.6 ps   -6.5 ps    0
Hold WNS (FF in sign-off)       +5.3 ps    +7.4 ps    +9.8 ps    +10.7 ps
SLVT share                      --         23.0%      23.0%      22.65%
Hold cells, share of cell area  --         4.07%      4.15%      4.13%
=============================== ========== ========== ========== ==========

The sign-off command's slack and electrical checks (``--only slack,electrical``, run g5) passed on grade-5: the worst setup end at SS is the divider gate's enable at +6.7 ps, then ``s_axis_tdata[27]`` at +13.8 ps and an SRAM read of bank queue 16 into ``u_axi.ar_line[10]`` at +14.1 ps; the worst hold end is +10.7 ps at FF. The flow's own final report reads three ends a few ps short (``scan_out[0]`` -3.6 ps, ``csr_phase`` -2.0 ps, ``scan_out[6]`` -0.9 ps), all ports whose reference register the flow and the command pick apart; the command's figure stands.

grade-6 tried two more steps on top and was not taken: 16 chains of one full-height column each, whose last flop is never on ``clk_csr``, and a lag of 55 ps (three buffers gave 72.2 ps). Setup in the flow's final report rose to +1.8 ps, but hold fell to -16.8 ps (TNS -731 ps): ``rst_n`` and the configuration registers' paths into ``clk_csr`` needed the lag again as hold, and the hold ECO kept 260 ends unbuffered to protect their setup. grade-7 rebuilt grade-5's settings from the committed files (commit 99be859): its DEF equals grade-5's byte for byte, and it is the grade's layout from here on.

grade-8, the drop at 625 ps
---------------------------

The command's power and ir checks on grade-5 (run g5pir) read 162.4 mW at TT on the workload (5.8 mW of it leakage, 88.7 mW in the SRAMs) and a VDD drop of 1.79% (12.5 mV) at ``u_delay.u_line256_hi``, within a quarter point of the 2% limit; VSS read 0.93%. ``scripts/ir_path.py`` on the command's current map of that register file (box 1.08, 103.58 to 8.5, 121 um) shows the macro drawing 7.8 mA, 14% more than release 1.4's 6.86 mA, and the same split as then: its V4 and V5 vias take 1.87 and 1.19 mV, V6 0.27 mV, and the rest lies in the mesh between the VDD bumps, 20 to 30 um east, and the column::

   layer    segments   sum mA largest mA  cuts  drop mV
   M4-M5          78    7.824      0.321     1     1.87
   M5-M6          63    7.809      0.409     2     1.19
   M6-M7           9    7.809      1.235    28     0.27
   M7-M8          52    7.477      0.406   182     0.01
   M8-M9         127    6.152      0.224   306     0.00

M8 and M9 already carry straps of their 2 um maximum width at a pair every half M7 period, and the bumps and the column stay where the specification puts them, so the grid change goes where release 1.4's went: the delay lines' macro grid takes the grade's own pitches, M5 every 0.6 um and M6 every 0.9 um (``LMF_DELAY_LINE_PITCHES``, against 0.9 and 1.8 um for ``lmf``), for about half again the V4 cuts and twice the V5 arrays. grade-8 is grade-7 with that grid, and the command's checks on it:

============================== ============ ============
Figure                         grade-5      grade-8
============================== ============ ============
Drop, VDD (command)            1.79%        1.67%
                               12.5 mV      11.7 mV
Drop, VSS (command)            0.93%        0.97%
Power at TT on the workload    162.4 mW     161.2 mW
Setup at SS (command)          +6.7 ps      +1.7 ps
Hold (command)                 +10.7 ps     +7.1 ps
SLVT share (flow, final)       23.0%        24.8%
Hold cells (flow, final)       4.15%        4.46%
Router violations              0            0
============================== ============ ============

The worst setup end at SS is now ``rst_n`` into the CSR register ``table_base_lo[50]`` at +1.7 ps (it was +14.8 ps on grade-5), through the reset's tree to the CSRs' 312 registers, and the stream inputs, whose pins face the column, follow at +4.8 ps (``s_axis_tdata[57]``); the divider gate's enable has +113.8 ps at FF and no longer leads at SS. The worst hold end is +7.1 ps at FF, ``rst_n`` into ``u_csr.hist_base_hi[4]``. The drop keeps 0.33 points to the limit, and grade-8 is the grade's layout of release 1.5 (commit 79507e9).

What threshold voltage cost. The grade ends at 24.40% SLVT (check-slvt on grade-8) against ``lmf``'s 10.92% in release 1.4; its leakage at TT is 5.8 mW of 161.2 mW (g8pir), against 5.6 mW in release 1.4's ``lmf`` and 5.8 mW in this release's ``lmf`` (signoff-10), whose own share rose to 24.64% with the RTL change (gate-14). The faster cells speed short paths too, but hold did not suffer for it: the grade's hold buffers are 11,126 cells, 4.44% of cell area (check-hold-area), against release 1.4's 11,718 (4.67%), and hold at FF reads +7.1 ps (g8).

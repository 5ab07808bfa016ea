Sign-off runs
=============

Each run is the sign-off command's whole run, ``signoff run signoff/lmf.toml``, in both modes (``func`` and ``shift``) at SS, TT and FF, on the layout of the run named. ``runs/signoff.csv`` holds the main figures of the last one, written by the command's ``--record``.

signoff-1
---------

Layout route-2 (commit 3b6c718), configuration of commit 3b6c718 with the first bump feed points, 4 jobs, 2 h 21 min. Verdict: SIGNOFF FAIL, 26 checks passed, structure and ir failed::

   FAIL  structure    4 of 6 items passed, 168 s
           fail constant_output: 114 constant outputs not listed under [[allow]] what = "constant_output": m_axi_araddr[0], ...
           fail unread_input: 14 unread inputs not listed under [[allow]] what = "unread_input": m_axi_bid[0], ...
   FAIL  ir           0 of 2 items passed, 4196 s
           fail drop/VDD: 24.224 % (at most 2), 170 mV at u_batcher.g_queue[24].u_queue.u_macro (253.578, 9.336)
           fail drop/VSS: 38.301 % (at most 2), 268 mV at u_batcher.g_queue[24].u_queue.u_macro (253.578, 10.104)
   PASS  slack        36 of 36 items passed, 2491 s
   PASS  drc          3 of 3 items passed, 8033 s
   PASS  lvs          7 of 7 items passed, 1069 s
   PASS  routing      6 of 6 items passed, 5692 s

Main figures of the run:

============================ ================================================
Figure                       signoff-1
============================ ================================================
Setup slack                  +18.7 ps (func, SS), from ``rst_n`` to a counter
Hold slack                   +4.4 ps (func and shift, FF), AXI beat register into a bucket SRAM
Clock skew at port registers 22.0 ps at SS (limit 35.7 ps)
Clock slew                   30.0 ps at TT (limit 60 ps)
Power on the workload        414.3 mW at TT, of which 351.7 mW SRAMs
Coverage                     99.8% of lines, 99.1% of branches
Mutants                      96.7% of 30, 85% of 20 in control logic
DRC                          0 violations
============================ ================================================

Structure: every listed output and input is fixed by the interface (aligned addresses, fixed burst fields, the zero upper bits of a match word, the unused write response ID and the CSR byte offset). Commit 17882d7 lists them under ``[[allow]]`` with those reasons; the structure check alone then passed on the same layout.

IR drop: the command gives each SRAM the internal power of its Liberty view, 7.57 mW for every SRAM kind in the kit's placeholder views, and adds the specification's figure to it, so the 42 SRAMs count 352 mW against the 56 mW that the specification counts. The command has no setting that replaces the Liberty figure, so ``signoff/pending`` lists the item as a tool item, and the own check ``check-ir`` counts the specification's figures. On this layout that check read 3.77% on VDD and 5.72% on VSS, which led to the grid of route-4 (Routed layouts, route-4).

signoff-2
---------

Layout route-4 (the RTL of a9993bb with the flow and configuration of commit 17882d7: SRAM clock trim, new power grid, frozen outline, the structure list), 6 jobs, 1 h 42 min, peak 18 GB. Verdict: SIGNOFF OPEN, 27 checks passed and the IR drop open under its pending row::

   OPEN  ir           0 of 2 items passed, 3273 s
           fail drop/VDD: 6.2684 % (at most 2), 43.9 mV at u_batcher.g_queue[24].u_queue.u_macro (253.578, 9.336) [open: tool: ...]
           fail drop/VSS: 5.7489 % (at most 2), 40.2 mV at u_batcher.g_queue[13].u_queue.u_macro (69.946, 30) [open: tool: ...]
   PASS  slack        36 of 36 items passed, 1920 s
   PASS  clocks       13 of 13 items passed, 6043 s
   PASS  drc          3 of 3 items passed, 4853 s
   PASS  lvs          7 of 7 items passed, 1140 s
   PASS  routing      6 of 6 items passed, 4139 s
   PASS  mutants      2 of 2 items passed, 5345 s
   SIGNOFF OPEN lmf (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================ ============================== ==============================
Figure                       signoff-1 (route-2)            signoff-2 (route-4)
============================ ============================== ==============================
Setup slack, func at SS      +18.7 ps                       +30.5 ps, ``match_ready`` to ``match_valid``
Hold slack, func at FF       +4.4 ps                        +6.5 ps, a scan path between CSR flops
Hold slack, shift at FF      +4.4 ps                        +5.0 ps, ``s_axil_arvalid`` to ``arready``
Setup slack, shift at SS     +2,480 ps                      +2,492 ps
Clock skew at port registers 22.0 ps (limit 35.7 ps)        17.7 ps
Clock slew at TT             30.0 ps (limit 60 ps)          27.5 ps
Power on the workload, TT    414.3 mW                       413.7 mW, of which 351.7 mW SRAMs
Command's IR drop            24.2% VDD, 38.3% VSS           6.27% VDD, 5.75% VSS
Own IR drop (check-ir)       3.77% VDD, 5.72% VSS           0.97% VDD, 0.83% VSS
DRC                          0                              0 of 258 rules
Coverage                     99.8% lines, 99.1% branches    same
Mutants                      29 of 30, 17 of 20             same
============================ ============================== ==============================

The grid of route-4 cut the command's own drop by three quarters, but it still counts each SRAM at 8.6 to 10.6 mW, most of it the placeholder Liberty power, and its worst points are SRAM supply pins. The own check, counting the specification's SRAM figures, the workload's cell power from this run and the same feed points, passes with 0.97% and 0.83%. The row in ``signoff/pending`` carries these figures.

The project's own checks ran on route-4: check-clock (skew 47.1 ps at SS, 38.4 ps at FF, 40.8 ps at TT; insertion 340.8 ps on ``clk``, 322.6 ps on ``clk_csr``; the SRAM insertion report at SS, FF and TT), check-hold-area (3.57%), check-slvt (9.84%), check-scan (16 chains flushed at 5 ns), check-xprop (RTL and final netlist) and check-ir all passed.

signoff-3
---------

Every stage was rebuilt from an empty build folder at commit ab05caf, whose flow and configuration equal those of 17882d7. The layout came out identical to route-4 (128,032 cells, setup +31.2 ps, hold +6.6 ps in the flow's report), and the whole flow from synthesis to the views took 5 min 48 s at 4 threads. ``make signoff`` then ran the command (version 1.6d, 6 jobs) and the own checks, in 61 min. Verdict: SIGNOFF OPEN, 28 checks passed (``record`` now included) and the IR drop open under its pending row::

   OPEN  ir           0 of 2 items passed, 2054 s
           fail drop/VDD: 6.2684 % (at most 2), 43.9 mV at u_batcher.g_queue[24].u_queue.u_macro (253.578, 9.336) [open: tool: ...]
           fail drop/VSS: 5.7489 % (at most 2), 40.2 mV at u_batcher.g_queue[13].u_queue.u_macro (69.946, 30) [open: tool: ...]
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN lmf (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals signoff-2's, so ``runs/signoff.csv`` stands and the ``record`` check passed against it. The command's newer version counts SRAM power as before. Its ``power/instances.tsv`` gives each register file 7.66 to 7.71 mW and each RAM 3.90 to 3.92 mW of Liberty power on the workload, to which it adds the specification's 1 to 3 mW.

To see whether the command and ``check-ir`` differ in anything but that count, ``check-ir`` was run once on the same layout and cell power with each SRAM kind at the command's mean figure (Liberty plus specification)::

   FAIL VDD: worst drop 43.9 mV (6.27% of 0.70 V, limit 2%) at u_batcher.g_queue\[24\].u_queue.u_macro (253.5780, 9.3360), 259148 nodes
   FAIL VSS: worst drop 40.6 mV (5.80% of 0.70 V, limit 2%) at u_batcher.g_queue\[13\].u_queue.u_macro (69.9460, 30.0000), 259148 nodes

===================================== ============ ============
Drop, route-4 layout                  VDD          VSS
===================================== ============ ============
Command, its own SRAM count           6.27%        5.75%
check-ir, the command's SRAM count    6.27%        5.80%
check-ir, the specification's count   0.97%        0.83%
===================================== ============ ============

The two analyses agree at the same power, so the open item comes from the SRAM count alone. At the command's count the drop is regional rather than at the SRAM pins: standard cells 5 to 10 um from the south edge beside the batcher's queue SRAMs read 41 to 44 mV, the same as the worst SRAM pin, and cells 15 to 20 um up read 24 to 27 mV. The M8 and M9 straps already cover two thirds of both layers, so we see no grid within the stated bump plan that would cut that drop by the factor of three that the command's count needs. The own checks all passed again with the figures of route-4.

signoff-4
---------

The same layout with the bench of commit d4cc2e2, which catches two of the four mutants that survived signoff-3 (``make signoff`` at commit 655da61, 6 jobs, 64 min). Verdict: SIGNOFF OPEN, 28 checks passed and the IR drop open as before. Every layout figure equals signoff-3's, and the bench still passes all 15 items on the RTL and netlists::

   PASS  mutants      2 of 2 items passed, 3374 s
           note: survivor 27 (all): rtl/lmf_verify.sv:345: u_verify.entry_start[302] stuck at 0 in 'entry_start[i][POS_W-1:LEN_W] == a_start[POS_W-1:LEN_W]', in the logic of u_verify.b_same_high (Yosys's $eq, pin A, bit 9 of 27)
           note: survivor 105 (control): rtl/lmf_verify.sv:538: u_verify.pick_valid stuck at 1 as the condition of 'pick_above <= ~((grant << 1) - 1'b1);', in the logic of u_verify.pick_above
   SIGNOFF OPEN lmf (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults

========================= ======================== ========================
Mutants                   signoff-3                signoff-4
========================= ======================== ========================
All modules (bar 85%)     29 of 30                 29 of 30
Control logic (bar 70%)   17 of 20                 19 of 20
========================= ======================== ========================

Mutant 91 let a scale-0 anchor that had waited a cycle in the anchor queue be dropped as a repeat of the last admitted anchor even a window or more later. The periodic run now ends with such a copy, which must be admitted and its bucket written back. Mutant 110 compared a candidate against a window row that a job end had left part written. The history run now has four jobs that each end one beat into a row, with a false candidate whose fetch the memory holds for 2 to 5 edges after the job end, and the mutant then emits a false match. The two left are listed in the README: mutant 27 needs over four million bytes of stream, and mutant 105 changes only the order of fetches between engines, which the interface leaves free. The twelve runs take 4.3 s in all.

The own checks passed again, and a clean-clone CI run of the same commit passed in 24 min.

power-1: SRAM power in the new limits
-------------------------------------

The limits now give each SRAM kind its specification figure less the power of its clock pins in the kit's placeholder view, so that an SRAM counts its own figure plus its few signal toggles. Run power-1 ran the command's ``power`` and ``ir`` checks alone (command 1.6d, commit 4a5d2bf, the route-4 layout). The command refused the figures::

   ERROR power        0 of 1 items passed, 903 s
           error run: power.macro_mw: fakeregfile_32x46 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 903 s

``signoff validate`` accepts the same file. The workload's power was computed before the refusal, and its ``instances.tsv`` gives each SRAM's Liberty power. With the limits' figures added, every SRAM counts more than its specification figure:

================== ===== ================ ============== ================= =============
SRAM               Count Liberty power    Limits' figure Counted           Specification
================== ===== ================ ============== ================= =============
fakeregfile_32x46  34    7.664 to 7.711   -6.53          1.134 to 1.181    1.0
fakeregfile_128x64 1     7.712            -5.53          2.182             2.0
fakeram_256x64     1     3.900            -1.76          2.140             2.0
fakeram_256x128    4     3.907 to 3.916   -0.76          3.147 to 3.156    3.0
fakeram7_64x256    2     3.904 to 3.906   -0.76          3.144 to 3.146    3.0
================== ===== ================ ============== ================= =============

All figures are in mW. Each Liberty power holds 3.77 mW for each clock pin (two on a register file, one on a RAM) and 0.13 mW of leakage, and the signal toggles add at most 0.015 mW. This rests on every SRAM clock running on the workload, which holds for every SRAM here: the queue register files show no signal toggles but their full clock power.

Both checks stay in ``signoff/pending`` as tool items. The own ``check-ir`` now counts each SRAM the way the limits state, its workload power plus the limits' figure, and fails if any SRAM counts less than its specification figure. On the route-4 layout with power-1's workload it reads 0.99% on VDD and 0.85% on VSS (SRAMs 61.9 mW, cells 61.9 mW), against 0.97% and 0.83% at the specification's figures alone.

signoff-5: clean checkout of route-7
------------------------------------

A clean checkout of commit ac96fc1 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``: every stage from the RTL to the hand-off views, the command's whole run with 6 jobs (command 1.6d) and ``make check-own``, in 69 min 34 s. The layout came out identical to route-7's DEF. Verdict::

   SIGNOFF OPEN lmf (not signed off): 26 passed; open: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-own: PASS
   signoff: command exit 0, own checks exit 0

The power check no longer ends in an error as in power-1, because ``signoff/pending`` now lists it. Both it and the IR check stop on the command's refusal of the limits' SRAM figures. The run wrote 16 figures to ``runs/signoff.csv``, and the record check is therefore not applicable in it.

======================== =================== ======================
Figure                   signoff-4 (route-4) signoff-5 (route-7)
======================== =================== ======================
Setup WNS at SS          +30.5 ps            +24.5 ps
Hold at FF, func / shift +6.5 / +5.0 ps      +10.1 / +10.1 ps
Hold at TT / SS          +10.3 / +11.7 ps    +17.7 / +26.3 ps
Shift setup at SS        +2,492 ps           +2,458 ps
Cell area                19,859 um2          20,085 um2
Wire length              1,077,100 um        1,084,230 um
DRC violations           0                   0
Checks passed            28                  26 (power and ir open)
Own checks               pass                pass
======================== =================== ======================

The own checks read: clock skew 48.6 ps at SS, 39.4 ps at FF and 41.8 ps at TT on ``clk`` and 2.3 ps on ``clk_csr``, insertion 342.6 ps and 322.3 ps at SS; hold buffers 3.51% (the check of that commit missed the 3,198 ``hold_scan`` buffers, and commit 1a2e652 reads 4.67% on the same build); SLVT 9.30%; 16 chains flushed; 14 of 14 control outputs known after reset on RTL and netlist; IR drop 0.99% on VDD and 0.88% on VSS with every SRAM above its specification figure; the abstract's 1,045 pins on their sides, 26 M7 stripes open and no signal shape on M8 or M9; the timing models at most 3.0 ps optimistic (``scan_in[14]``, hold at SS).

release-1: release bars
-----------------------

On the signoff-5 build, in the same clean checkout of commit ac96fc1, ``signoff run signoff/lmf.toml --release`` ran the whole sign-off again with the release bars, in 53 min 56 s::

   ERROR power        0 of 1 items passed, 1482 s
   ERROR ir           0 of 1 items passed, 1482 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL lmf (not signed off): 27 passed; failed: power, ir; not applicable: frozen, antenna, rebuilt, levels, faults

A release allows no open item, so the two tool items of ``signoff/pending`` fail it. Every figure of its report equals signoff-5's, apart from the RTL simulation time, and the record check finds all 18 figures within 2% of ``runs/signoff.csv``. The README's table was compared with this run line by line and needed no change.

A clean-clone run of the CI test (``.ci/run`` with an empty HOME) at commit 6915973 passed in 20 min 46 s, the routed route-7 netlist proved equivalent to the RTL with ``scan_en`` held at 0.

signoff-6: clean checkout of gate-5
-----------------------------------

A clean clone of commit 8dccc78 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``: every stage from the RTL through the hold ECO to the hand-off views, the command's whole run with 6 jobs (command 1.6d) and ``make check-own``, in 55 min 43 s. The final DEF equals gate-5's. Verdict::

   PASS  power        3 of 3 items passed, 1488 s
   PASS  ir           2 of 2 items passed, 1822 s
   PASS  mutants      2 of 2 items passed, 2628 s
   SIGNOFF PASS lmf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-ir: not run, the command's ir check is not pending
   check-own: PASS
   signoff: command exit 0, own checks exit 0

The run renewed ``runs/signoff.csv`` with 17 figures, so its record check is not applicable. ``check-ir`` did not run because ``signoff/pending`` no longer lists the command's ir check, which passes.

======================== =================== ======================
Figure                   signoff-5 (route-7) signoff-6 (gate-5)
======================== =================== ======================
Setup WNS at SS          +24.5 ps            +18.6 ps
Hold at FF, func / shift +10.1 / +10.1 ps    +10.4 / +10.4 ps
Hold at TT / SS          +17.7 / +26.3 ps    +14.9 / +18.0 ps
Shift setup at SS        +2,458 ps           +2,452 ps
Power on the workload    refused             139.6 mW
Static drop VDD / VSS    refused             1.95% / 1.21%
Cell area                20,085 um2          20,143 um2
Wire length              1,084,230 um        1,059,480 um
Checks passed            26 (power, ir open) 28
Own checks               pass                pass
======================== =================== ======================

Hold at TT and SS is the minimum over both modes, read from run gate-5's slack check on the same DEF. The own checks read: clock skew 42.6 ps at SS, 29.4 ps at FF and 31.7 ps at TT on ``clk`` and 9.7 ps on ``clk_csr``, insertion 335.1 ps and 331.0 ps at SS; hold buffers 4.61% (11,559 cells); SLVT 10.63%; 16 chains flushed; 14 of 14 control outputs known after reset on RTL and netlist; the abstract's 1,045 pins on their sides, 26 M7 stripes open and no signal shape on M8 or M9; the timing models at most 3.7 ps optimistic (``m_axi_rdata[196]``, hold at SS). The mutants check found survivors 27 and 105 of release 1.0 and survivor 30 of the new draw (below); all modules 28 of 30 and control 19 of 20, over the bars of 26 and 14.

mut-3: the context bench against survivor 30
--------------------------------------------

Survivor 30 reads as ``u_admit.free_below[48]`` stuck at 0, but in the logic as the command reads it the stuck term is the lower half of ``free_below[60]``, so context 60 leaks when it is allocated while contexts 48 to 59 are all in use and a lower one is free. Filling the pool from empty never reaches that state. Commit 2f28a09 adds a round to the extra bench in which the pool churns between about 95 and 256 contexts with reads answered out of order, and then checks 256 contexts in flight at ``CTX_FULL``. ``signoff run --only bench,mutants`` at that commit (10 min)::

   PASS  bench        15 of 15 items passed, 97 s
   PASS  mutants      2 of 2 items passed, 620 s
           note: survivor 27 (all): rtl/lmf_verify.sv:347: u_verify.entry_start[302] stuck at 0 ...
           note: survivor 105 (control): rtl/lmf_verify.sv:540: u_verify.pick_valid stuck at 1 ...

With the extra bench 29 of 30 mutants are caught, and 19 of 20 in control. A release counts the design's own bench alone, which reads 28 of 30 (93.3%) and 19 of 20.

release-2: release bars on signoff-6
------------------------------------

On the signoff-6 build, in the same clean checkout of commit 8dccc78 with the renewed ``runs/signoff.csv`` of commit 98ea077, ``signoff run signoff/lmf.toml --release`` ran the whole sign-off again with the release bars, in 43 min 6 s, beside the CI run ci-7::

   PASS  power        3 of 3 items passed, 1558 s
   PASS  ir           2 of 2 items passed, 1876 s
   PASS  mutants      2 of 2 items passed, 2563 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

No item is open, so the release bars hold. The record check finds every figure within 2% of ``runs/signoff.csv``. A release counts the design's own bench alone for mutants, so survivor 30 is listed there again (28 of 30 and 19 of 20).

signoff-7: release 1.2
----------------------

A clean checkout of commit 0807ea2 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record`` in 83 min 36 s: synthesis, layout (gate-6 again) and views in about 13 minutes, the command's whole run in 51 minutes (3,074 s), and the own checks in about 20, most of them ``check-chip``. Its final DEF equals gate-6's, and its SPEF equals gate-6's but for the date. A first try at commit 23b5fbd stopped in the final stage, whose report still read the corner SPEF files that the stage no longer wrote; commit 0807ea2 extracts before that report::

   PASS  slack        36 of 36 items passed, 712 s
   PASS  ir           2 of 2 items passed, 1940 s
   PASS  mutants      2 of 2 items passed, 3006 s
   SIGNOFF PASS lmf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-model: PASS
   MISS func-ss:u_engine3/s_axil_rdata[24] hold -2.5 ps (listed in the pending file)
   check-chip: PASS, report in /work/rel12/build/lmf/checks/lmf_chip_timing.rpt
   check-own: PASS
   signoff: command exit 0, own checks exit 0

The chip-context report equals run chip-3's line for line from its boundary table on. The run renewed ``runs/signoff.csv`` (commit 60e72e4): setup from +18.6 to +21.3 ps and hold from +10.433 to +10.431 ps, and the wire length 30 um shorter.

======================== =================== ======================
Figure                   signoff-6 (gate-5)  signoff-7 (gate-6)
======================== =================== ======================
Setup WNS at SS          +18.6 ps            +21.3 ps
Hold at FF, func / shift +10.4 / +10.4 ps    +10.4 / +10.4 ps
Hold at TT / SS          +14.9 / +18.0 ps    +15.2 / +20.7 ps
Shift setup at SS        +2,452 ps           +2,456 ps
Power on the workload    139.6 mW            139.6 mW
Static drop VDD / VSS    1.95% / 1.21%       1.95% / 1.21%
Skew at SS / FF / TT     42.6 / 29.4 / 31.7  43.6 / 30.1 / 32.7 ps
Insertion at SS, clk     335.1 ps            337.6 ps
Hold buffers, SLVT       4.61%, 10.63%       4.61%, 10.63%
Timing models            3.7 ps (SS, FF)     3.9 ps (SS, FF, TT)
Checks passed            28                  28
Own checks               pass                pass, check-chip with 5 listed misses
======================== =================== ======================

The skew and insertion figures of signoff-7 are the own clock check on the OpenROAD extraction; those of signoff-6 read the layout tool's. Hold at TT and SS is the minimum over both modes, from the command's slack items. Coverage reads 99.8% of lines and 99.1% of branches, and the mutants check 29 of 30 with the extra bench and 19 of 20 in control.

release-3: release bars on signoff-7
------------------------------------

On the signoff-7 build, in the same clean checkout with the renewed ``runs/signoff.csv`` of commit 60e72e4, ``signoff run signoff/lmf.toml --release`` ran the whole sign-off again with the release bars, in 41 min 47 s::

   PASS  mutants      2 of 2 items passed, 1072 s
   PASS  power        3 of 3 items passed, 1266 s
   PASS  ir           2 of 2 items passed, 1458 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``lmf_chip:`` rows of ``signoff/pending`` are the project's own, so no item of the command is open and the release bars hold. The record check finds every figure within 2% of ``runs/signoff.csv``.

signoff-8: release 1.3
----------------------

A clean checkout of commit de0e23e with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record`` in 72 min 52 s: synthesis, layout (gate-8 again) and views in about 11 minutes, the command's whole run in 44 minutes (2,654 s), and the own checks in about 18, most of them ``check-chip``. Its final DEF equals gate-8's byte for byte. ``signoff/pending`` is empty::

   PASS  slack        36 of 36 items passed, 623 s
   PASS  ir           2 of 2 items passed, 1905 s
   PASS  mutants      2 of 2 items passed, 2615 s
   SIGNOFF PASS lmf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-model: PASS
   0 listed misses
   check-chip: PASS
   check-own: PASS
   signoff: command exit 0, own checks exit 0

The run renewed ``runs/signoff.csv`` (commit 6d08999): setup from +21.3 to +21.8 ps, hold from +10.4 to +11.4 ps, cell area from 20,143 to 20,234 um2 and power from 139.6 to 140.1 mW. The sign-off command read each output's hold budget per corner from the constraints: -51.8 ps on ``clk`` and -47.2 ps on ``clk_csr`` at SS, -24.2 and -25.3 at FF, -35.1 and -33.2 at TT, and -51.0, -27.4 and -30.9 ps on every output in ``shift``.

======================== =================== ======================
Figure                   signoff-7 (gate-6)  signoff-8 (gate-8)
======================== =================== ======================
Setup WNS at SS          +21.3 ps            +21.8 ps
Hold at FF, func / shift +10.4 / +10.4 ps    +11.4 / +11.4 ps
Hold at TT / SS          +15.2 / +20.7 ps    +17.3 / +18.9 ps
Shift setup at SS        +2,456 ps           +2,464 ps
Power on the workload    139.6 mW            140.1 mW
Static drop VDD / VSS    1.95% / 1.21%       1.95% / 1.21%
Skew at SS / FF / TT     43.6 / 30.1 / 32.7  41.5 / 27.8 / 30.6 ps
Insertion at SS, clk     337.6 ps            335.8 ps
Hold buffers, SLVT       4.61%, 10.63%       4.93%, 12.05%
Timing models            3.9 ps (SS, FF, TT) 3.2 ps (SS, FF, TT)
Chip boundary hold       -13.2 ps, 5 listed  +60.8 / +20.7 / +37.4 ps at SS / FF / TT
Checks passed            28                  28
Own checks               pass, 5 listed      pass, none listed
======================== =================== ======================

release-4: release bars on signoff-8
------------------------------------

On the signoff-8 build, in the same clean checkout moved on to the renewed ``runs/signoff.csv`` of commit 6d08999, ``signoff run signoff/lmf.toml --release`` ran the whole sign-off again with the release bars, in 37 min 26 s::

   PASS  mutants      2 of 2 items passed, 923 s
   PASS  power        3 of 3 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 1195 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty, so no item is open. The record check finds every figure within 2% of ``runs/signoff.csv``.

signoff-9: release 1.4
----------------------

A clean checkout of commit aa088e5 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record`` in 85 min 11 s: 15 min for the layout and the views, 48 for the command and 22 for the own checks. Its layout equals gate-13's, DEF for DEF::

   PASS  slack        36 of 36 items passed, 440 s
   PASS  electrical   13 of 13 items passed, 436 s
   PASS  ir           2 of 2 items passed, 1612 s
   PASS  gatesim      24 of 24 items passed, 2138 s
   PASS  sdc          20 of 20 items passed, 2862 s
   SIGNOFF PASS lmf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-chip: PASS, report in /work/rel14/build/lmf/checks/lmf_chip_timing.rpt
   check-own: PASS
   signoff: command exit 0, own checks exit 0

Every own check passes: ``check-model`` at most 2.3 ps optimistic, ``check-chip`` with no listed miss and its block sessions under the hand-off SDCs equal to the command, and the rest as before. ``signoff/pending`` is empty. The drop reads 1.559% on VDD at ``u_line256_hi`` and 0.874% on VSS at a clock buffer beside the query context SRAM.

======================== ======================== ========================
Figure                   signoff-8 (gate-8)       signoff-9 (gate-13)
======================== ======================== ========================
Setup WNS at SS          +21.8 ps                 +21.4 ps
Hold at FF, func / shift +11.4 / +11.4 ps         +12.1 / +12.1 ps
Hold at TT / SS          +17.3 / +18.9 ps         +20.5 / +30.6 ps
Shift setup at SS        +2,464 ps                +2,457 ps
Power on the workload    140.1 mW                 139.9 mW
Static drop VDD / VSS    1.95% / 1.21%            1.56% / 0.87%
Skew at SS / FF / TT     41.5 / 27.8 / 30.6 ps    43.3 / 30.7 / 34.2 ps
Insertion at SS, clk     335.8 ps                 328.5 ps
Hold buffers, SLVT       4.93%, 12.05%            4.67%, 10.92%
Timing models            3.2 ps (SS, FF, TT)      2.3 ps (SS, FF, TT)
Chip boundary hold       +60.8 / +20.7 / +37.4 ps +63.2 / +20.0 / +37.8 ps
Checks passed            28                       28
Own checks               pass, none listed        pass, none listed
======================== ======================== ========================

release-5: release bars on signoff-9
------------------------------------

On the signoff-9 build, in the same clean checkout moved on to the renewed ``runs/signoff.csv`` of commit dfc2275, ``signoff run signoff/lmf.toml --release`` ran the whole sign-off again with the release bars, in 40 min 16 s::

   PASS  mutants      2 of 2 items passed, 1089 s
   PASS  power        3 of 3 items passed, 1246 s
   PASS  ir           2 of 2 items passed, 1417 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty, so no item is open. The record check finds every figure within its tolerance of ``runs/signoff.csv``. Without the extra context bench the mutants read 28 of 30, as in release-4.

signoff-12 and signoff-13: release 1.7, both grades
---------------------------------------------------

A clean checkout of commit 70bf48b with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record`` (signoff-12, 251 min): both grades' layouts, spare stages and views side by side, then each grade's command run and own checks. Its layouts equal the working builds bucket-1 and bucket-2 byte for byte. ``lmf_6400`` passed; ``lmf``'s command run was killed by the machine's memory limit (exit 137) beside a CI run, and on the same build again beside ``lmf_6400``'s chip-context check (signoff-12b). A third run alone (signoff-12c) was ended by the stop of the session with 25 checks passed. signoff-13 then ran ``signoff run signoff/lmf.toml -j 8 --record`` alone on signoff-12's build, in a clean checkout of 34b062f, whose design, constraints and flow are 70bf48b's, in 92 min 17 s; the SDC audits at SS took its last 31 minutes alone::

   PASS  frozen       5 of 5 items passed, 777 s
   PASS  slack        36 of 36 items passed, 1422 s
   PASS  drc          3 of 3 items passed, 3458 s
   PASS  ir           2 of 2 items passed, 3478 s
   PASS  mutants      2 of 2 items passed, 3688 s
   PASS  sdc          20 of 20 items passed, 5537 s
   SIGNOFF PASS lmf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lmf_6400: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

(the last line is signoff-12's). The frozen checks find 700 cells added, none removed, resized or moved, and 317 (``lmf``) and 467 (``lmf_6400``) nets rerouted. ``lmf``'s drop is worst at ``u_delay.u_line256_hi`` on VDD (11.2 mV) and at the bank queue ``u_batcher.g_queue[13]`` on VSS (5.8 mV). ``signoff/pending`` is empty. The renewed record is a0e9d15 (``lmf_6400``) and c22bd0e (``lmf``).

own-13 then ran ``make check-own-grade GRADE=lmf`` on the same build (40 min 55 s, beside release-12's SDC audits), and every own check of ``lmf`` passed, the chip-context check among them, whose block sessions equal signoff-13's slack within 0.04 ps at every corner and mode::

   check-model: PASS
   0 listed misses
   check-chip: PASS
   check-own: lmf PASS

======================== ======================== ======================== ======================== ========================
Figure                   ``lmf``, signoff-11      ``lmf``, signoff-13      ``lmf_6400``, signoff-11 ``lmf_6400``, signoff-12
======================== ======================== ======================== ======================== ========================
Setup at SS              +25.2 ps                 +18.0 ps                 +1.8 ps                  +3.8 ps
Hold at FF               +11.0 ps                 +12.1 ps                 +7.4 ps                  +9.0 ps
Hold at TT / SS          +14.8 / +16.5 ps         +19.7 / +24.6 ps         +10.9 / +22.3 ps         +10.5 / +18.4 ps
Shift setup at SS        +2,443.7 ps              +2,466.2 ps              +2,587.8 ps              +2,581.1 ps
Power on the workload    139.4 mW                 139.7 mW                 161.2 mW                 160.9 mW
Static drop VDD / VSS    1.58% / 1.05%            1.59% / 0.83%            1.67% / 0.97%            1.69% / 0.93%
Skew at SS / FF / TT     46.2 / 30.1 / 35.8 ps    40.5 / 29.3 / 31.4 ps    40.1 / 29.0 / 31.9 ps    38.9 / 31.3 / 33.1 ps
Insertion at SS, clk     331.7 ps                 329.5 ps                 328.8 ps                 344.2 ps
Hold buffers, SLVT       4.29%, 9.15%             4.20%, 9.07%             4.44%, 24.40%            4.80%, 22.34%
Spare cells, reach       728, 35.6 um             728, 34.8 um             728, 35.0 um             728, 38.1 um
Utilization              71.4%                    74.2%                    71.7%                    74.8%
Timing models            2.2 ps                   2.5 ps                   1.0 ps                   2.3 ps
Chip boundary hold       +60.9 / +18.6 / +37.6 ps +50.1 / +16.5 / +34.2 ps +48.2 / +14.2 / +28.3 ps +44.6 / +9.5 / +24.7 ps
Checks passed            29                       29                       29                       29
Own checks               pass, none listed        pass, none listed        pass, none listed        pass, none listed
======================== ======================== ======================== ======================== ========================

release-11 and release-12: release bars on release 1.7
------------------------------------------------------

On signoff-12's build, in the same clean checkout moved on to the renewed ``runs/signoff.csv`` of commit c22bd0e, ``signoff run signoff/NAME.toml --release -j 8`` ran each grade's whole sign-off again with the release bars and the record check, one grade at a time: release-12 (``lmf_6400``, 98 min 51 s) and then release-11 (``lmf``, 98 min 18 s)::

   PASS  frozen       5 of 5 items passed, 760 s
   PASS  sdc          20 of 20 items passed, 5898 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmf: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lmf_6400: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff/pending`` is empty, so no item is open, and the record check finds every figure within 2% of ``runs/signoff.csv``. fails-11 ran ``make check-own-fails`` on the same build, beside signoff-13 and release-12, and each of the 19 own checks failed on its bad input with its expected message (78 min 8 s).

signoff-11: release 1.6, both grades
------------------------------------

A clean checkout of commit ef1451e with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record`` in 157 min 14 s: both grades' layouts, spare stages and views side by side, then ``lmf``'s command run and own checks, then ``lmf_6400``'s. Its final DEFs and netlists, and its hold ECO DEFs, equal the working builds' that the power runs read, byte for byte, and its ``lmf_6400`` hold ECO DEF equals release 1.5's. The hand-off SDCs equal the working builds' but for the order of two derate lines of one SRAM view in two of ``lmf_6400``'s files.

   SIGNOFF PASS lmf: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check-own: lmf PASS
   SIGNOFF PASS lmf_6400: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   check-own: lmf_6400 PASS

The frozen check now runs in both configurations (29 passed against 28), from the hold ECO's DEF:

   PASS  frozen       5 of 5 items passed, 322 s
           note: clock_tree: frozen.except allows 112 changes

with 700 cells added, none removed, resized or moved, and 305 (``lmf``) and 346 (``lmf_6400``) nets rerouted. A first start at commit bd610d7 (signoff-11a) was stopped in its layout build, before the command ran, so that scan stitching and the macro clock target could skip spares; the layouts that ef1451e gives are byte for byte those of bd610d7 (spare-4). ``signoff/pending`` is empty, and the renewed record of both grades is commit c6787a7.

======================== ======================== ======================== ======================== ========================
Figure                   ``lmf``, signoff-10      ``lmf``, signoff-11      ``lmf_6400``, signoff-10 ``lmf_6400``, signoff-11
======================== ======================== ======================== ======================== ========================
Setup at SS              +27.2 ps                 +25.2 ps                 +1.7 ps                  +1.8 ps
Hold at FF               +11.0 ps                 +11.0 ps                 +7.1 ps                  +7.4 ps
Hold at TT / SS          +20.7 / +30.2 ps         +14.8 / +16.5 ps         +11.0 / +22.3 ps         +10.9 / +22.3 ps
Shift setup at SS        +2,453.5 ps              +2,443.7 ps              +2,589.8 ps              +2,587.8 ps
Power on the workload    142.1 mW                 139.4 mW                 161.2 mW                 161.2 mW
Static drop VDD / VSS    1.60% / 1.16%            1.58% / 1.05%            1.67% / 0.97%            1.67% / 0.97%
Skew at SS / FF / TT     46.7 / 31.1 / 36.6 ps    46.2 / 30.1 / 35.8 ps    40.1 / 29.0 / 31.9 ps    40.1 / 29.0 / 31.9 ps
Insertion at SS, clk     333.2 ps                 331.7 ps                 328.8 ps                 328.8 ps
Hold buffers, SLVT       4.27%, 24.64%            4.29%, 9.15%             4.44%, 24.40%            4.44%, 24.40%
Spare cells, reach       none                     728, 35.6 um             none                     728, 35.0 um
Utilization              71.6%                    71.4%                    71.5%                    71.7%
Timing models            2.1 ps                   2.2 ps                   1.0 ps                   1.0 ps
Chip boundary hold       +57.8 / +16.9 / +34.7 ps +60.9 / +18.6 / +37.6 ps +48.2 / +14.2 / +28.3 ps +48.2 / +14.2 / +28.3 ps
Checks passed            28                       29                       28                       29
Own checks               pass, none listed        pass, none listed        pass, none listed        pass, none listed
======================== ======================== ======================== ======================== ========================

release-9 and release-10: release bars on signoff-11
----------------------------------------------------

On the signoff-11 build, in the same clean checkout moved on to the renewed ``runs/signoff.csv`` of commit c6787a7, ``signoff run signoff/NAME.toml --release -j 6`` ran each grade's whole sign-off again with the release bars and the record check.

   PASS  frozen       5 of 5 items passed, 411 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmf: 30 passed; not applicable: antenna, rebuilt, levels, faults

release-9 (``lmf``) took 48 min 49 s beside fails-10. release-10 (``lmf_6400``) took 55 min 41 s and ended ``SIGNOFF PASS lmf_6400: 30 passed; not applicable: antenna, rebuilt, levels, faults``, its frozen and record checks passing as ``lmf``'s did.

signoff-10: release 1.5, both grades
------------------------------------

A clean checkout of commit 79507e9 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record`` in 139 min 11 s: both grades' layouts and views side by side, then ``lmf``'s command run and own checks, then ``lmf_6400``'s. Its ``lmf`` layout equals gate-14 and its ``lmf_6400`` layout grade-8, byte for byte, and its twelve hand-off SDCs equal those of the work tree's builds::

   SIGNOFF PASS lmf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-own: lmf PASS
   SIGNOFF PASS lmf_6400: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check-own: lmf_6400 PASS

``signoff/pending`` is empty, and the lock's check passes for both (the checkout stands beside the lock). The renewed record of both grades is commit b9e3e80.

======================== ======================== ======================== ========================
Figure                   ``lmf``, signoff-9       ``lmf``, signoff-10      ``lmf_6400``, signoff-10
======================== ======================== ======================== ========================
Period                   714 ps                   714 ps                   625 ps
Setup at SS              +21.4 ps                 +27.2 ps                 +1.7 ps
Hold at FF               +12.1 ps                 +11.0 ps                 +7.1 ps
Hold at TT / SS          +20.5 / +30.6 ps         +20.7 / +30.2 ps         +11.0 / +22.3 ps
Shift setup at SS        +2,457 ps                +2,453.5 ps              +2,589.8 ps
Power on the workload    139.9 mW                 142.1 mW                 161.2 mW
Static drop VDD / VSS    1.56% / 0.87%            1.60% / 1.16%            1.67% / 0.97%
Skew at SS / FF / TT     43.3 / 30.7 / 34.2 ps    46.7 / 31.1 / 36.6 ps    40.1 / 29.0 / 31.9 ps
Insertion at SS, clk     328.5 ps                 333.2 ps                 328.8 ps
Hold buffers, SLVT       4.67%, 10.92%            4.27%, 24.64%            4.44%, 24.40%
Timing models            2.3 ps                   2.1 ps                   1.0 ps
Chip boundary hold       +63.2 / +20.0 / +37.8 ps +57.8 / +16.9 / +34.7 ps +48.2 / +14.2 / +28.3 ps
Checks passed            28                       28                       28
Own checks               pass, none listed        pass, none listed        pass, none listed
======================== ======================== ======================== ========================

release-6 to release-8: release bars on signoff-10
--------------------------------------------------

On the signoff-10 build, in the same clean checkout moved on to the renewed ``runs/signoff.csv`` of commit b9e3e80, ``signoff run signoff/NAME.toml --release`` ran each grade's whole sign-off again with the release bars.

release-6, the first run for ``lmf``, was killed by the kernel's out-of-memory killer after 414 s: a dry run of ``make signoff`` in the work tree (``make -n`` still runs the recipe lines that call make) had started a second sign-off run beside it and beside fails-9. Nothing of it is counted. release-7 ran it again, beside the end of fails-9, in 39 min 32 s::

   PASS  mutants      2 of 2 items passed, 1111 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Without the extra context bench the mutants read 28 of 30, as in release-5.

release-8 ran the release bars on ``lmf_6400`` after it, in 42 min 40 s::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lmf_6400: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty, so no item of either grade is open.

Power and static IR drop
========================

These runs measure the sign-off command's ``power`` and ``ir`` checks (command 1.6d) under the limits that count each SRAM at its specification figure added to the instance's own Liberty power on the workload. Power is at TT on the workload run (``+test=workload``, 12,856 ns), drop at the bump feed points of the specification's power grid. ``scripts/power_groups.py`` splits ``power/instances.tsv`` by group, and ``scripts/ir_regions.py`` reads the voltage map in 25 um tiles.

power-2: release 1.0 under the new limits
-----------------------------------------

``signoff run signoff/lmf.toml --only power,ir`` on the signoff-5 build of release 1.0 (route-7, RTL of commit a9993bb), at commit b10220d, in 17 min 31 s::

   PASS  power        3 of 3 items passed, 766 s
   OPEN  ir           0 of 2 items passed, 1049 s
           fail drop/VDD: 6.2683 % (at most 2), 43.9 mV at u_batcher.g_queue[24].u_queue.u_macro (253.578, 9.336)
           fail drop/VSS: 5.7489 % (at most 2), 40.2 mV at u_batcher.g_queue[13].u_queue.u_macro (69.946, 30)
   figures: power_mw=413.72

The command now takes the figures, and its power check passes. The block draws 413.7 mW, of which 351.7 mW in the SRAMs:

===================== ===== ========== ============
Group                 Count Liberty mW Counted mW
===================== ===== ========== ============
Bank queues           32    245.25     277.25
Delay lines           3     23.13      27.13
Local window          4     15.65      27.65
Query contexts        1     3.90       5.90
Bucket buffers        2     7.81       13.81
Registers             25395 22.16      22.16
Clock tree and gates  3115  18.79      18.79
Other cells                 21.02      21.02
Total                       357.72     413.72
===================== ===== ========== ============

Each SRAM's Liberty power is 3.77 mW for each clock pin, which runs on every edge, plus 0.13 mW of leakage and at most 0.015 mW of signal toggles. The 77 clock pins account for 290 mW. The bank queues are idle on almost every edge (an anchor every 48 cycles at 4 lanes), yet draw 245 mW.

The worst tiles of both rails hold three bank queue register files each:

=========================== ======= ======= ========= =========
Tile (um), rail             Drop mV Drop %  Cells mW  SRAMs mW
=========================== ======= ======= ========= =========
250-275 x 0-25, VDD         43.9    6.27    0.24      25.99
25-50 x 0-25, VDD           43.5    6.21    0.31      25.99
50-75 x 0-25, VDD           41.7    5.96    0.33      25.99
50-75 x 25-50, VSS          40.2    5.75    0.67      25.99
50-75 x 0-25, VSS           40.1    5.73    0.33      25.99
=========================== ======= ======= ========= =========

The command draws each SRAM's current at one node, so the four queue clusters along the south edge, 69 mW each, set the drop. The cells of the same tiles draw under 1 mW. Gating the SRAM clocks by their accesses removes that current where it does no work.

power-3: SRAM clocks gated by their accesses
--------------------------------------------

The same two checks on run gate-5, the RTL of commit b8a0a1e laid out by the flow of commit 1368d61 at the frozen outline, at commit 8dccc78 before its pending rows went, in 16 min::

   PASS  power        3 of 3 items passed, 703 s
   PASS  ir           2 of 2 items passed, 954 s
   figures: power_mw=139.61

===================== ===== ============= ============= ============= =============
Group                 Count power-2 Lib.  power-2 count power-3 Lib.  power-3 count
===================== ===== ============= ============= ============= =============
Bank queues           32    245.25        277.25        4.26          36.26
Delay lines           3     23.13         27.13         11.41         15.41
Local window          4     15.65         27.65         5.64          17.64
Query contexts        1     3.90          5.90          0.26          2.26
Bucket buffers        2     7.81          13.81         0.53          6.53
Registers                   22.16         22.16         22.19         22.19
Clock tree and gates        18.79         18.79         18.20         18.20
Other cells                 21.02         21.02         21.12         21.12
Total                       357.72        413.72        83.61         139.61
===================== ===== ============= ============= ============= =============

All figures are in mW; "Lib." is the placeholder views' Liberty power and "count" adds the limits' figure to each SRAM, as the command does. The SRAMs fall from 351.7 mW to 78.1 mW. The bank queues now clock only for their writes and reads, about 0.07 mW each beyond leakage, and most of what they count is the limits' 1 mW. The delay lines keep most of their clock power, since they are written and read once a beat, every second cycle at 4 lanes. The 77 gates and their drivers add no visible power to the clock tree group, which fell by 0.6 mW.

================ ========== ========== ===============================================
Rail             power-2    power-3    Worst tile (25 um) in power-3
================ ========== ========== ===============================================
VDD              6.27%      1.95%      west edge, 0-25 x 100-125 um: ``u_line256_hi``
VSS              5.75%      1.21%      the same tile
================ ========== ========== ===============================================

The worst tiles moved from the bank queue clusters to the delay lines' register files at the west edge, which draw 4.8 mW each with 1.6 mW of cells around them. The VDD drop keeps 0.05 points of margin to the limit. The own ``check-ir``, which counts each SRAM at its figure alone, now stands in for nothing, since the command's check passes.

power-4: the drop at the delay lines
------------------------------------

The maps of signoff-8 were not kept, so the command's two checks ran again on a rebuild of commit ade2a14 from an empty build folder. Its layout is gate-8's (6,652 hold buffers after the tree, 241 in the ECO), and it reads the same figures (15 min)::

   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed, 869 s
   figures: power_mw=140.1, ir_drop_mv=13.68

``scripts/ir_regions.py`` in 25 um tiles puts the three worst VDD tiles and the two worst VSS tiles on the delay lines' register files, which stand in one column at the west edge (x 1.08 to 9.44 um, y 86.8 to 154.0 um):

=================== ======== ======== ======== ================= ==========================
Tile (um)           VDD mV   VSS mV   Cells mW SRAM counted mW   Register file
=================== ======== ======== ======== ================= ==========================
0-25 x 100-125      13.7     8.5      1.60     4.80              ``u_line256_hi``
0-25 x 75-100       13.6     7.6      1.72     4.80              ``u_line256_lo``
0-25 x 125-150      10.1     5.6      1.53     5.81              ``u_line1024``
25-50 x 0-25        6.0      5.5      0.21     3.41              bank queues 0 to 2
=================== ======== ======== ======== ================= ==========================

Each register file draws its current at one node, tied to the centre of each of its 11 M4 supply bars. ``u_line256_hi`` draws 4.80 mW (6.86 mA, of which the specification's figure is 1 mW), ``u_line256_lo`` 4.80 mW and ``u_line1024`` 5.81 mW (8.30 mA). ``scripts/ir_path.py`` follows the VDD current of ``u_line256_hi`` through its outline in the command's own map, with the command's resistances (11.8 ohm for each V4 and V5 cut, 8.2 ohm for V6):

========= ======== ======== ========== ==== ==========================
Layer     Segments Sum mA   Largest mA Cuts Mean drop of an array mV
========= ======== ======== ========== ==== ==========================
M4-M5     33       6.86     0.58       1    3.25
M5-M6     9        6.24     1.21       2    4.96
M6-M7     3        5.38     1.88       28   0.53
M7-M8     50       5.24     0.34       182  0.01
M8-M9     119      4.13     0.16       306  0.00
========= ======== ======== ========== ==== ==========================

The current leaves the bars through 33 single-cut vias, where the three M5 straps of the core grid (pitch 2.7 um) cross them, and reaches M6 through only nine two-cut arrays, where those straps cross the three M6 straps over the macro (pitch 5.4 um). From M6 up, the one M7 strap above the column (x 4.69 um), the M8 straps and the M9 straps each take a fraction of a millivolt. The macro's node reads 13.7 mV on VDD where the cells just east of the column (x 9 to 14 um) read 5.1 to 8.9 mV, so about 5 to 8 mV of the drop lies in the macro's own V4 and V5 vias and M4 and M5 metal.

VSS reads 5.2 mV less in the same tile. Its macro stack is the same, 33 V4 cuts and nine V5 arrays with the same mean drops (3.18 and 4.98 mV), but a VSS bump lies straight above the column: its feed points on the M9 straps at x 1.08 and 7.22 um run from y 94.6 to 110.6 um, over ``u_line256_lo`` and ``u_line256_hi``. The nearest VDD bumps stand 20 to 30 um east (x 22.6 to 36.9 um, y 118.6 to 136.6 um), so the VDD current runs that far along the M8 straps first. The cells east of the column read 5.1 to 8.9 mV on VDD against 2.8 to 5.1 mV on VSS, and that difference is the mesh between the bumps and the column. The drop is therefore two parts of about equal size: too few vias between the register files' bars and M6, on both rails, and the distance to the VDD bumps, on VDD alone.

power-5 and power-6: a grid of their own for the delay lines
------------------------------------------------------------

The reading points at the vias between the bars and M6, which both rails share, so the fix goes there first. The grid script gives the three delay-line register files a macro grid of their own, found by their instance names under ``u_delay``, with M5 straps every 0.9 um and M6 straps every 1.8 um over each macro (a third of the core's pitches) and vias from M4 to M5, M5 to M6 and M6 to the M7 straps that cross the column. The core's M5 and M6 straps stop at the macros' halo, as pdngen gives way to a macro grid. The bump array, the M7 reservation, M8 and M9 and the column's place stay.

Run grid-1 laid out release 1.3's RTL and constraints with this grid alone, and power-5 ran the command's two checks on it. Run gate-9 added the output hold change of this release (``runs/route.rst``), and power-6 ran the two checks on that layout::

   power-5 (grid-1)   PASS  ir  drop/VDD: 1.5569 %, 10.9 mV at u_delay.u_line256_hi.u_macro (4.12, 112.128)
                                drop/VSS: 0.97257 %, 6.81 mV at clkbuf_macro_tap_41 (274.725, 112.86)
   power-6 (gate-9)   PASS  ir  drop/VDD: 1.5573 %, 10.9 mV at u_delay.u_line256_hi.u_macro (4.12, 112.128)
                                drop/VSS: 0.98129 %, 6.87 mV at clkbuf_macro_tap_41 (274.725, 112.86)

In ``u_line256_hi`` the current now leaves the bars through 77 V4 cuts and reaches M6 through 63 V5 arrays, and the two via layers' mean drops fall from 3.25 and 4.96 mV to 1.64 and 1.04 mV (power-6, ``scripts/ir_path.py``). The worst VSS point leaves the delay lines for a clock buffer beside the local window SRAMs in the east.

========================= ============================ ============================
Figure                    power-4 (release 1.3 layout) power-6 (gate-9)
========================= ============================ ============================
VDD drop, worst tile      1.95%, 0-25 x 100-125 um     1.56%, 0-25 x 100-125 um
VSS drop, worst tile      1.21%, 0-25 x 100-125 um     0.98%, 250-275 x 100-125 um
VDD at ``u_line256_lo``   13.6 mV                      10.1 mV
VDD at ``u_line1024``     10.1 mV                      7.9 mV
Power on the workload     140.1 mW                     139.4 mW
========================= ============================ ============================

Both rails meet the release's goal of 1.75%. VDD keeps about 4 mV more than VSS at the delay lines, which is the mesh to the VDD bumps 20 to 30 um away; moving the column closer to them was not needed for the goal and would move the stream's first logic away from its pins. The denser straps take 35% of the M5 tracks and 21% of the M6 tracks over the three macros, against 12% and 7%; the router still ends with no violation (grid-1 and gate-9), with 1 and 25 tracks of overflow left after global routing against 16 in power-4's layout.

power-ss-1 to power-tt-2: every corner, by threshold voltage and kind
---------------------------------------------------------------------

These runs read release 1.5's layouts (commit 79507e9, gate-14 for ``lmf`` and grade-8 for ``lmf_6400``) in the signoff-10 build, from a clone at commit b9e3e80 with the new scripts added and nothing rebuilt. Each is the command's ``power`` check alone (``--only power -j 4``) on the workload, at TT, SS (0.63 V, 100 C) and FF (0.77 V, 0 C). The sign-off configurations keep power at TT, because the drop check is judged at the power corner (the design review, DR-23). SS and FF therefore run from configurations of their own in ``signoff/corners``, each of which includes the grade's configuration and adds only ``[power] corner = "SS"`` or ``"FF"``. The command takes that, since no included file sets ``power.corner``, and ``signoff validate`` passes all four. An include that sets a key a second time is refused (``power.macro_mw.fakeram_256x64 is already set, to another value, by an included file``).

The runs went two at a time, beside other work on the machine. Peak memory is the sum over each run's processes, sampled every 3 s. The largest single process took about 2.7 GB. Available memory never fell below 13.5 GB.

========== ======== ========================================= =========== ===========
Run        Grade    Command                                   Wall time   Peak memory
========== ======== ========================================= =========== ===========
power-tt-1 lmf      ``make power-tt GRADE=lmf``               11 min 8 s  7.1 GB
power-ss-1 lmf      ``make power-corners GRADE=lmf``, SS      11 min 45 s 6.8 GB
power-ff-1 lmf      ``make power-corners GRADE=lmf``, FF      12 min 9 s  7.1 GB
power-tt-2 lmf_6400 ``make power-tt GRADE=lmf_6400``          12 min 38 s 6.9 GB
power-ss-2 lmf_6400 ``make power-corners GRADE=lmf_6400``, SS 13 min 16 s 6.8 GB
power-ff-2 lmf_6400 ``make power-corners GRADE=lmf_6400``, FF 14 min 8 s  7.0 GB
vtslack-1  lmf      ``make vt-slack GRADE=lmf``               5 min 3 s   2.6 GB
vtslack-2  lmf_6400 ``make vt-slack GRADE=lmf_6400``          4 min 54 s  2.7 GB
========== ======== ========================================= =========== ===========

Every power run passed (``PASS power 3 of 3 items passed``). ``scripts/power_split.py`` reads each run's ``power/instances.tsv`` with the final netlist and writes ``build/GRADE/power/corners.txt``. Its figures are the Liberty power of the instances. The command's ``power_mw`` adds the limits' SRAM figures to that, 56.00 mW in ``lmf`` and 64.26 mW in ``lmf_6400``:

========== ====== ========== ========== ========== ========== ========= ===========
Grade      Corner Internal   Switching  Dynamic    Leakage    Liberty   power_mw
========== ====== ========== ========== ========== ========== ========= ===========
lmf        SS     50.09      20.05      70.14      8.056      78.20     134.20
lmf        TT     54.58      25.74      80.31      5.813      86.13     142.13
lmf        FF     66.78      33.00      99.78      5.667      105.45    161.45
lmf_6400   SS     56.54      22.50      79.04      8.122      87.16     151.42
lmf_6400   TT     62.28      28.88      91.16      5.816      96.97     161.23
lmf_6400   FF     76.28      37.03      113.31     5.668      118.98    183.24
========== ====== ========== ========== ========== ========== ========= ===========

All figures are in mW. The TT runs equal signoff-10's 142.1 and 161.2 mW. The workload is the same at every corner (12,856 ns in ``lmf`` and 11,271 ns in ``lmf_6400``), and the dynamic power moves with the corner's cells and supply alone: it falls by 13% at SS and rises by 24% at FF.

The command reads the kit's standard cells at the power corner, but the SRAMs at their one typical view (25 C, 0.7 V) at every corner. The five SRAM Liberty files that the six runs read are the same byte for byte, and the 42 SRAMs leak 5.414 mW (128.9 uW each) in all six runs. Their Liberty power moves by 4 uW from SS to FF (22.10 mW in ``lmf``, 24.44 mW in ``lmf_6400``). Every SRAM figure at SS and FF is therefore the TT figure.

Leakage by threshold voltage, in uW. The cell counts leave out taps, fill and decaps:

========= ====== ======= ======= ======= ====== ======= ======= =======
Threshold ``lmf``                        ``lmf_6400``
--------- ------------------------------ ------------------------------
\         Cells  SS      TT      FF      Cells  SS      TT      FF
========= ====== ======= ======= ======= ====== ======= ======= =======
RVT       84,339 169.2   13.0    9.1     77,098 154.8   11.8    8.2
LVT       14,895 319.1   29.9    15.4    23,153 430.5   41.8    22.0
SLVT      32,454 2,153.7 355.9   228.9   32,355 2,122.5 349.0   223.9
SRAM      42     5,413.8 5,413.8 5,413.8 42     5,413.8 5,413.8 5,413.8
========= ====== ======= ======= ======= ====== ======= ======= =======

Leakage by kind, in uW:

==================== ======= ======= ======= ======= ======= =======
Kind                 ``lmf``                 ``lmf_6400``
-------------------- ----------------------- -----------------------
\                    SS      TT      FF      SS      TT      FF
==================== ======= ======= ======= ======= ======= =======
Registers            149.7   17.3    11.7    211.8   25.9    16.9
Logic                2,261.8 361.1   231.2   2,238.3 352.6   224.6
Clock tree and gates 208.8   18.3    9.1     213.4   18.8    9.4
Hold buffers         16.0    1.2     0.8     17.2    1.4     0.9
Port buffers         5.6     0.7     0.5     27.1    3.9     2.4
SRAMs                5,413.8 5,413.8 5,413.8 5,413.8 5,413.8 5,413.8
Taps, fill and ties  0.0     0.0     0.0     0.0     0.0     0.0
==================== ======= ======= ======= ======= ======= =======

The kinds are found by cell and instance name in the final netlist:

* registers: the DFF and SDF cells (25,396 in each grade).
* clock tree and gates: the ``clkbuf*`` buffers, the macro clock buffers among them, every buffer on a ``clknet_*`` net and the 1,228 ICG cells. The split's clock and register figures equal the command's ``clock_power_mw`` and ``sequential_power_mw`` at every corner.
* hold buffers: ``hold*``, ``hold_scan*`` and ``hold_eco*``.
* port buffers: ``input*``, ``output*`` and ``port_eco*``. A hold buffer at a pin counts as a hold buffer.
* logic: every other standard cell. Taps, fill, decaps and ties are counted apart.

The reading confirms the split at TT that the design review gives (DR-16). The standard cells leak 0.399 mW in ``lmf`` and 0.403 mW in ``lmf_6400`` of 5.81 mW, and the 42 placeholder SRAM views 5.414 mW, 128.9 uW each. From TT to SS the cells' leakage rises 6.6 times, to 2.64 and 2.71 mW, and SLVT cells carry 82% and 78% of it. At FF, read at 0 C, the cells leak less than at TT.

The worst-case estimate is the cells' dynamic power at FF and their leakage at SS, with the SRAMs' whole power at TT. The SRAM share is an estimate at every corner, because their views are typical only:

=================================== ========== ============
Part, mW                            ``lmf``    ``lmf_6400``
=================================== ========== ============
Cells, dynamic at FF                83.10      94.28
Cells, leakage at SS                2.64       2.71
SRAMs, Liberty at TT (estimate)     22.10      24.44
Total, Liberty                      107.84     121.43
SRAMs, the limits' figures          56.00      64.26
Total, as the power check counts    163.84     185.69
=================================== ========== ============

The estimate lies 2.4 and 2.5 mW above the FF runs' ``power_mw``, which is the difference between the cells' leakage at SS and at FF.

vtslack-1 and -2: LVT and SLVT cells by slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/vt_slack.tcl`` reads the final DEF with the kit's LEFs, the SS Liberty of all three threshold voltages and the SRAMs, the slow SPEF and the grade's hand-off functional SDC at SS (``lmf_func_slow.sdc``). It bins each LVT and SLVT cell by the worst setup slack of its pins off the clock network, and sums each bin's leakage at SS at the timer's default activity. Cells with every pin on the clock network are binned apart. Of the unconstrained LVT cells, 1,886 are the ties. The worst setup slack reads +27.19 ps in ``lmf`` and +1.73 ps in ``lmf_6400``, as in signoff-10. Cells and leakage in uW at SS:

============= ====== ======= ====== ===== ====== ======= ====== =====
Slack (ps)    ``lmf``                     ``lmf_6400``
------------- --------------------------- ---------------------------
\             SLVT   uW      LVT    uW    SLVT   uW      LVT    uW
============= ====== ======= ====== ===== ====== ======= ====== =====
below 0       0      0.0     0      0.0   0      0.0     0      0.0
0 to 10       0      0.0     0      0.0   11     1.1     4      0.1
10 to 25      0      0.0     0      0.0   298    18.7    102    1.9
25 to 50      29     2.2     1      0.0   8,557  553.4   2,253  27.0
50 to 100     1,278  108.2   214    3.1   17,073 1,051.4 9,959  99.9
100 to 200    28,616 1,846.4 9,343  93.9  6,328  395.8   6,847  88.7
200 and more  2,531  140.5   1,531  15.1  86     3.9     91     1.6
unconstrained 0      0.0     1,888  0.0   2      0.2     1,887  0.0
clock network 0      0.0     1,918  185.9 0      0.0     2,010  190.2
Total         32,454 2,097.3 14,895 298.0 32,355 2,024.6 23,153 409.3
============= ====== ======= ====== ===== ====== ======= ====== =====

In ``lmf`` 31,147 of the 32,454 SLVT cells have 100 ps or more at SS, and they leak 1.99 mW there. In ``lmf_6400`` 8,866 SLVT cells have less than 50 ps. The LVT cells' largest share is the clock tree's buffers, 186 and 190 uW. The sessions' SLVT leakage at default activity, 2.10 and 2.02 mW, lies within 3% and 5% of the workload's figures in power-ss-1 and power-ss-2.

Left unchecked or estimated:

* The SRAMs' power at SS and FF is their typical view's, and the limits' figures come on top of it at every corner.
* The workload's activity comes from a run without cell delays, so glitch power is left out (the command's note).
* The sessions of vtslack-1 and -2 find 221 and 215 drivers without parasitics. In ``lmf`` every one of them has no load (207 are unused SRAM read-data bits).
* Hold slack and the ``shift`` mode are not binned.

``power_split.py`` fails on a bad input with a message and exit 1. On power-tt-1's table cut at 5 MB::

   $ python3 scripts/power_split.py --corner tt=build/lmf/power/instances_cut.tsv
   power_split: tt: build/lmf/power/instances_cut.tsv does not end with a newline, so its last line may be cut

A table cut at a line end fails on the netlist (``131730 netlist instances are not in ...``) or on another corner's instances (``tt and ss do not hold the same instances``). A line with a word in place of a figure fails as ``unparsed line``, and a cell without ``_R``, ``_L`` or ``_SL`` as ``no known threshold suffix``.

power-ss-3 to power-ff-4: every corner of release 1.6
-----------------------------------------------------

The same runs on release 1.6's layouts (commit ef1451e), in the working build whose final DEFs signoff-11 rebuilt byte for byte; TT is signoff-11's own power check. ``scripts/power_split.py`` read all three corners of each grade with the final netlist.

========== ====== ========== ========== ========== ========== ========= ===========
Grade      Corner Internal   Switching  Dynamic    Leakage    Liberty   power_mw
========== ====== ========== ========== ========== ========== ========= ===========
lmf        SS     46.77      19.54      66.30      6.784      73.09     129.09
lmf        TT     52.79      25.03      77.83      5.598      83.43     139.43
lmf        FF     64.33      32.04      96.37      5.529      101.90    157.90
lmf_6400   SS     56.54      22.50      79.04      8.122      87.17     151.43
lmf_6400   TT     62.28      28.88      91.16      5.817      96.98     161.24
lmf_6400   FF     76.28      37.04      113.31     5.668      118.98    183.24
========== ====== ========== ========== ========== ========== ========= ===========

``lmf_6400`` reads as in release 1.5 within 0.02 mW, its layout being release 1.5's with spares. ``lmf``'s new layout draws 2.7 mW less at TT: its cells leak 1.37 mW at SS against 2.64 mW, since SLVT fell from 32,454 to 12,062 cells, and its logic draws 2.6 mW less at TT, 0.2 mW of it leakage and the rest dynamic power of the same logic at other thresholds and sizes. The 728 spares leak 0.8 uW at SS in each grade and draw no dynamic power.

Leakage by threshold voltage, in uW:

========= ======= ======= ======= ======= ======= ======= ======= =======
Threshold ``lmf``                         ``lmf_6400``
--------- ------------------------------- -------------------------------
\         Cells   SS      TT      FF      Cells   SS      TT      FF
========= ======= ======= ======= ======= ======= ======= ======= =======
RVT       101,139 189.4   14.5    10.2    77,826  155.5   11.9    8.3
LVT       19,323  367.9   34.8    18.0    23,153  430.5   41.8    22.0
SLVT      12,062  812.5   134.6   86.7    32,355  2,122.5 349.0   223.9
SRAM      42      5,413.8 5,413.8 5,413.8 42      5,413.8 5,413.8 5,413.8
========= ======= ======= ======= ======= ======= ======= ======= =======

The RVT counts hold the 728 spares. Leakage by kind at SS, in uW: registers 149.7 and 211.8, logic 990.0 and 2,238.3, clock tree and gates 208.8 and 213.4, hold buffers 16.1 and 17.2, port buffers 4.5 and 27.1, spares 0.8 and 0.8 (``lmf`` and ``lmf_6400``).

The worst-case estimate, the cells' FF dynamic power with their SS leakage and the SRAMs' whole power at TT, is 159.15 mW in ``lmf`` (79.68 mW dynamic, 1.37 mW leakage, 78.10 mW in the SRAMs as counted) and 185.69 mW in ``lmf_6400`` (94.28, 2.71 and 88.70 mW). vtslack-3 and vtslack-4 read the LVT and SLVT cells by slack on the same layouts: in ``lmf`` 5,314 of the 12,062 SLVT cells keep 100 ps or more at SS and none less than 25 ps; ``lmf_6400`` reads as before, 8,885 SLVT cells under 50 ps.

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

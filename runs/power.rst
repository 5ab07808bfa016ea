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

Spare cells, threshold voltage and power at every corner
========================================================

Release 1.6 adds spare cell clusters to both grades, brings ``lmf`` back to an SLVT share near release 1.4's, and gives the power at every corner. Runs named here are in ``runs.csv``. The power and leakage readings by corner, threshold voltage and kind are in the power record (Power at every corner).

vt-0: why the repair swapped 30,782 cells
-----------------------------------------

We read the clock tree stage's log of ``lmf``'s release 1.5 layout (gate-14). After the tree the flow repairs setup and hold in one call (``repair_timing -setup_margin 0 -hold_margin 5``). It ran three passes:

=============================== ========== ============= ================================= ===============
Pass                            Ends       Worst before  Cells changed                     Worst after
=============================== ========== ============= ================================= ===============
Setup                           127        -51.7 ps      44,134 sized (36,954 by Vt), 538  -3.4 ps
                                                         buffers in, 546 out
Hold                            2,174      -54.4 ps      5,574 hold buffers, 86 sized      +5.4 ps
Setup, the finish               1          -1.4 ps       36,803 sized (30,782 by Vt),      +12.8 ps
                                                         926 pin swaps
=============================== ========== ============= ================================= ===============

The third pass took one end, ``u_match_out.job_tag_free``, from -1.4 ps to +12.8 ps. The layout tool's log states the price it used: a near miss (-0.20% of the period) was bought at up to 10% of area for 1% of period, and it sized every cell of the block at once, not only those of the failing path. A threshold swap changes no area, so at that price nearly every cell that a faster threshold helped at all was swapped, and SLVT went to 25.6% of the cells after the tree (32,606 cells). Release 1.4's same call ended its finish on four cells (two threshold swaps) and left 6.5% SLVT after the tree. Its earlier setup passes also counted tens of thousands of threshold swaps, so those counts hold swaps towards slower thresholds as well.

The finish is one part of setup repair that the flow can leave out (``SKIP_LAST_GASP``, the repair's own option for it). A miss left after the tree is then mended by the repair after global routing, which prices slack at its normal rate.

vt-1 to vt-3: lmf's own repair settings
---------------------------------------

Every attempt changes ``flow/lmf/grade.mk`` alone, so ``lmf_6400`` keeps its settings and its layout.

* vt-1 leaves the finish out (``SKIP_LAST_GASP = 1``). SLVT is 4.7% after the tree and 9.3% after the global route repair (18,686 cells sized, 14,119 by threshold, 2,148 hold buffers). The sign-off command's slack check on the routed layout reads setup +41.6 ps and hold +11.2 ps at 714 ps (``--only slack,electrical``, both passed). Two hold buffers, ``hold22306`` and ``hold22307``, ended as BUFx3 SLVT: setup repair after global routing sized them.
* vt-2 adds a hook after global routing that takes hold buffers of LVT or SLVT back to RVT of the same size where 25 ps of setup slack remain. One went back; ``hold22307`` kept its SLVT cell at 16.2 ps.
* vt-3 lets the hook pick the smallest RVT buffer that keeps 10 ps, or else the one that keeps most: ``hold22306`` became BUFx2 RVT (25.0 to 13.8 ps by the flow's estimate) and ``hold22307`` BUFx3 RVT (13.8 to 3.7 ps). Every hold buffer of the layout is RVT, and no delay cell is used.

================= ========== ========== ========== ============ ============ ==============
Run               SLVT after SLVT after SLVT final Setup (ps)   Hold (ps)    Non-RVT hold
                  tree       global rt                                       buffers
================= ========== ========== ========== ============ ============ ==============
gate-14 (1.5)     25.6%      25.0%      24.64%     +27.2        +11.0        0
vt-1              4.7%       9.3%       9.3%       +41.6        +11.2        2
vt-2              4.7%       9.2%       9.2%       not run      not run      1
vt-3              4.7%       9.2%       9.15%      +25.2        +11.0        0
================= ========== ========== ========== ============ ============ ==============

Setup and hold are the sign-off command's, SS and FF, on the routed layout. SLVT shares are of standard cells, spares aside (``make check-slvt``).

Spare cells
-----------

The spare stage runs after the hold ECO on the routed database (``flow/spares.tcl``). It lists every stretch of row that holds fill alone, sets 28 targets on a 7 x 4 grid over the core, and gives each of a cluster's 26 cells, largest first, the free stretch nearest its target. The fill under each spare is removed and the gaps are filled again, every input of the cluster is tied to its TIELO cell's net, and the router's incremental mode routes those 28 nets. Spares and tie nets are then kept from repair and removal.

spare-1 ran the stage on ``lmf_6400``'s hold ECO database of release 1.5, the grade's released layout:

=============================================== ==============
Figure                                          spare-1
=============================================== ==============
Clusters, cells                                 28, 728
Spare cell area                                 83.7 um2 (0.41% of cell area)
Fill cells removed, placed again                861, 457
Farthest core point from a whole cluster        35.0 um
Router violations, first and last iteration     411, 0
Setup at SS, before and after (flow)            +3.1, +3.2 ps
Hold at FF, before and after (flow)             +8.1, +8.1 ps
=============================================== ==============

The sign-off command's frozen check, with the hold ECO's DEF as its start and placement, clock tree, pins and outline kept, passed placement, pins and outline with no change. The clock tree item counted 112 changes, the 112 spare flops, whose clock pins are tied low and are new sinks beside an unchanged tree; the configurations list ``spare_*`` under ``except`` with that reason. Its figures: 700 cells added (the 28 tie cells are not counted among them), none removed, resized or moved, and 346 nets rerouted. The check does not count fill, so no fill cell needs an ``except`` entry.

The rerouted nets are not the tie nets alone. 28 are the new tie nets and 318 are signal nets near the clusters, which the router moved by a track or two to reach the spares' pins (``_000473_``: an M2 and an M3 segment moved by 2 um). Four of them are nets of the clock tree (three leaf nets and the net of one clock gate); their parasitics moved the register nearest the mean, and with it the grade's output hold budget in ``shift`` at SS, from -43.8 to -48.0 ps. In ``lmf`` the stage rerouted 277 signal nets, four of the clock tree among them. Their timing cost is within 0.1 ps at both corners by the flow's extraction, and the sign-off slack check on the spare layout passed. Clearances of 0.5 and 1.5 um of fill on each side of a spare (spare-2) left 321 nets rerouted, so the detours come from the tie routes, not from pins placed beside busy cells; the 1.5 um run also moved clusters so far that the farthest core point lay 40.7 um from a whole cluster, and the stage stopped on it (``FLW-0988``), as it must.

The stage then ran in both grades' flows. In ``lmf`` (vt-3) it removed 852 fill cells, the router started from 407 violations and ended with none, and the farthest core point lies 35.6 um from a whole cluster; setup at SS and hold at FF read +20.5 and +14.0 ps before and after it by the flow's extraction.

spare-3 laid ``lmf_6400`` out again with the release 1.6 flow from its floorplan. Every stage's database through the hold ECO came out equal to release 1.5's (grade-8), and so did the hold ECO's DEF, byte for byte (SHA-256 dfaef33e...), which is the start of the frozen check. A clean-clone CI run (ci-12, 24 min 5 s) then built both grades with the stage, found the router's reports empty, and passed the frozen, placement, grid and slack checks and the equivalence of both final netlists.

With the spares in, the sign-off command's placement, structure, electrical, parasitics and slack checks passed on spare-1's DEF, and the equivalence of the final netlist to the RTL passed in 47 s.

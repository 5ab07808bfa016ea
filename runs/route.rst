First routed layout
===================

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

# DDR5-5600 GRADE
# lmf, clk at 714 ps.

# DELAY LINES' GRID
# M5 and M6 strap pitches over the delay lines' register files, um.
export LMF_DELAY_LINE_PITCHES = 0.9 1.8

# REPAIR AFTER THE TREE
# With a setup miss under 1% of the period left after hold repair, the
# finish of setup repair prices a near miss at up to 10% of area for 1% of
# period and sizes every cell at once. A threshold swap costs no area, so
# it took 30,782 cells to a faster threshold for a 1.4 ps miss in gate-14
# (SLVT 10.9% to 25.6% after the tree). lmf leaves that finish out and
# mends such a miss after global routing (run vt-1).
export SKIP_LAST_GASP = 1

# HOLD BUFFERS
# Hold buffers stay RVT. Those that setup repair sized into LVT or SLVT go
# back to RVT, a size up where the path needs it (run vt-2).
export POST_GLOBAL_ROUTE_TCL = $(LMF_GRADE_FLOW)/grt.tcl
export LMF_HOLD_RVT_CELLS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
export LMF_HOLD_RVT_GUARD = 10

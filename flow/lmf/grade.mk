# DDR5-5600 GRADE
# lmf, clk at 714 ps: the flow's settings as they stand, none of its own.

# DELAY LINES' GRID
# M5 and M6 strap pitches over the delay lines' register files, um.
export LMF_DELAY_LINE_PITCHES = 0.9 1.8

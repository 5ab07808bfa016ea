# DDR5-5600 GRADE
# lmf, clk at 714 ps: the flow's settings as they stand, none of its own.

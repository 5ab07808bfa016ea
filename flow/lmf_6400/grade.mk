# DDR5-6400 GRADE
# lmf_6400, clk at 625 ps, laid out from lmf's synthesized netlist.

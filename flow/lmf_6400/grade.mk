# DDR5-6400 GRADE
# lmf_6400, clk at 625 ps, laid out from lmf's synthesized netlist.

# THRESHOLD VOLTAGE AND PLACE
# Repair already takes SLVT wherever a path needs it. The clock gates that
# rst_n reaches through logic are swapped to SLVT as well, since repair
# leaves clock gates as they are, and stand with the divider's registers
# and the units' reset registers in a region beside the rst_n pin
# (runs/grade.rst, grade-2, grade-3 and grade-5).
export POST_FLOORPLAN_TCL = $(LMF_GRADE_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(LMF_GRADE_FLOW)/macro_place.tcl
export LMF_RESET_REGION = 24 8

# DELAY LINES' GRID
# At 625 ps the delay lines draw 14% more, and VDD read 1.79% at
# u_line256_hi, within a quarter point of the limit (run g5pir); their V4
# and V5 vias took 3.1 mV of its 12.5 mV. M5 straps every 0.6 um and M6
# every 0.9 um over them give about half again and twice the cuts
# (runs/grade.rst, grade-8).
export LMF_DELAY_LINE_PITCHES = 0.6 0.9

# DIVIDER GATE CLOCK
# Buffers ahead of the divider gate's clock pin, after the tree, delay it
# and clk_csr by at least this many ps (runs/grade.rst, grade-5).
export POST_CTS_TCL = $(LMF_GRADE_FLOW)/cts.tcl
export LMF_DIVIDER_CLOCK_LAG = 35
export LMF_DIVIDER_CLOCK_BUFFERS = BUFx2_ASAP7_75t_R

# SCAN CHAINS
# Each chain runs down the half of its band away from the scan ports and up
# the half towards them, so that both its ends stand at the band's north
# edge, on the side of the ports (runs/grade.rst, grade-3 and grade-5).
export LMF_SCAN_ENDS_AT_PORTS = 1

# PORT BUFFERS OF THE HOLD ECO
# The shared list names the inputs whose wire was long in lmf's layout of
# release 1.3; the grade's layout has its own wires, so it starts without
# the list and check-model judges its inputs (runs/grade.rst, grade-5).
export LMF_ECO_PORT_BUFFERS =

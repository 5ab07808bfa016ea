export DESIGN_NAME = lmf
export PLATFORM = asap7

LMF_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# LIBRARIES
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
LMF_MACROS = fakeregfile_32x46 fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(LMF_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LMF_MACROS),$(LIB_DIR)/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# RUNS
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1

# FLOORPLAN
# The outline follows from the netlist at 62% utilization until LMF_CORE_SIZE
# freezes it as "width height" in microns. LMF_FREEZE_CELL_AREA is the cell
# area of the RTL freeze (commit a9993bb) that gave it, for the floorplan check.
export PRE_FLOORPLAN_TCL = $(LMF_FLOW)/outline.tcl
export LMF_UTILIZATION = 0.62
export LMF_CORE_SIZE = 306.180 153.090
export LMF_FREEZE_CELL_AREA = 15876
export LMF_CORE_MARGIN = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN SWAP
export POST_FLOORPLAN_TCL = $(LMF_FLOW)/scan_swap.tcl

# MACROS AND PINS
export MACRO_PLACEMENT_TCL = $(LMF_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LMF_FLOW)/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54

# TAPS
export TAPCELL_TCL = $(LMF_FLOW)/tapcell.tcl
export LMF_ROW_MIN_WIDTH = 14

# POWER GRID AND M7 RESERVATION
export PRE_PDN_TCL = $(LMF_FLOW)/reserve_m7.tcl
export LMF_M7_STRIPE_TRACKS = 64
export LMF_M7_PERIOD_TRACKS = 192
export PDN_TCL = $(LMF_FLOW)/pdn.tcl

# PLACEMENT
# The functional SDC leaves scan_en free in the flow (see its SCAN ENABLE part).
export LMF_SDC_FLOW = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LMF_FLOW)/scan_stitch.tcl
export LMF_SCAN_CHAINS = 16
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(LMF_FLOW)/place_repair.tcl

# CLOCK TREE, ROUTING AND FINAL
# Their settings stand apart, so that a change there leaves the placement.
include $(LMF_FLOW)/route.mk

# HOLD ECO
include $(LMF_FLOW)/eco.mk

# SPARE CELLS
include $(LMF_FLOW)/spares.mk

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(LMF_FLOW)/supply_rc.tcl

# HAND-OFF VIEWS
include $(LMF_FLOW)/views.mk

# GRADE
# The settings and hooks that one grade alone takes stand in its own folder
# and come last (LMF_GRADE: lmf or lmf_6400).
LMF_GRADE_FLOW = $(LMF_FLOW)/$(LMF_GRADE)
include $(LMF_GRADE_FLOW)/grade.mk

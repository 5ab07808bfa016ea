# These rules stand apart from pnr.mk, which every layout stage hashes, so
# that they leave the layout's stages as they are.

# SETUP READING
# One path in full, the worst setup endpoints by kind, a slack histogram and
# the cells by threshold, at the slow corner of a saved stage (place, cts or
# grt), before anything is changed.
READ_STAGE ?= grt
READ_FROM ?= rst_n
READ_TO ?= u_clock_div.u_gate.u_icg/ENA
READ_COUNT ?= 200
READ_REPORT ?= $(PNR_BUILD)/$(READ_STAGE)/lmf_$(READ_STAGE)_reading.rpt
READ_ESTIMATE_place = placement
READ_ESTIMATE_cts = placement
READ_ESTIMATE_grt = global_routing

.PHONY: read-paths
read-paths:
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_BUILD)/$(READ_STAGE)/lmf_$(READ_STAGE).odb $(PNR_RESULTS)/read_paths.odb
	cp $(PNR_BUILD)/$(READ_STAGE)/lmf_$(READ_STAGE).sdc $(PNR_RESULTS)/read_paths.sdc
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/read_paths.tcl RUN_LOG_NAME_STEM=read_paths_$(READ_STAGE) \
	  LMF_STAGE=$(READ_STAGE) LMF_ESTIMATE=$(READ_ESTIMATE_$(READ_STAGE)) LMF_FROM='$(READ_FROM)' LMF_TO='$(READ_TO)' \
	  LMF_COUNT=$(READ_COUNT) LMF_OUT=$(READ_REPORT)
	@head -n 3 $(READ_REPORT)


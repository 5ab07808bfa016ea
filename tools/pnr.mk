PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_BUILD ?= $(PNR_ROOT)/build/lmf
PNR_NETLIST ?= $(PNR_BUILD)/synth/lmf.v
PNR_SDC ?= $(PNR_ROOT)/constraints/lmf_func.sdc
PNR_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
PNR_WORK = $(PNR_BUILD)/flow
PNR_RESULTS = $(PNR_WORK)/results/asap7/lmf/base
PNR_LOGS = $(PNR_WORK)/logs/asap7/lmf/base
PNR_REPORTS = $(PNR_WORK)/reports/asap7/lmf/base
LAYPNR ?= $(shell command -v laypnr)
OPENROAD ?= $(shell command -v openroad)

# The ORFS stages run on laypnr, each from the database that the stage
# before it saved.
PNR_ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(PNR_FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/config.mk WORK_HOME=$(PNR_WORK) OPENROAD_EXE=$(LAYPNR) \
  POST_SYNTH_TCL=$(PNR_SETTINGS)

# laypnr's own settings go into the database as the netlist is read, and
# every later stage keeps them. At its default price of area the setup
# repair took back nearly every buffer and size on the placed block
# (RSZ-9933) with a third of the core free. Equivalence checking wants the
# reset gates before registers kept.
PNR_SETTINGS = $(PNR_BUILD)/floorplan/laypnr_settings.tcl
PNR_AREA_PER_PERIOD ?= 10

PNR_PLATFORM = $(PNR_FLOW_HOME)/platforms/asap7
PNR_LEFS = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_32x46 fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PNR_PLATFORM)/lef/$(macro).lef)

PNR_FLOORPLAN_INPUTS = $(PNR_NETLIST) $(PNR_SDC) $(PNR_ROOT)/flow/config.mk \
  $(addprefix $(PNR_ROOT)/flow/,outline.tcl scan_swap.tcl macros.tcl pins.tcl tapcell.tcl reserve_m7.tcl pdn.tcl) \
  $(PNR_ROOT)/tools/pnr.mk
PNR_PLACE_INPUTS = $(PNR_BUILD)/floorplan/inputs.sha256 $(PNR_ROOT)/flow/scan_stitch.tcl \
  $(PNR_ROOT)/flow/place_repair.tcl $(PNR_ROOT)/flow/report_place.tcl

.PHONY: floorplan place picture check-floorplan pnr-force

# An input hash file is rewritten only when its content changes, so its
# date tells make whether the stage is out of date.
define pnr_hash
	@mkdir -p $(dir $(1))
	@{ $(LAYPNR) -version 2>&1 | head -1; echo area per period $(PNR_AREA_PER_PERIOD); sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# FLOORPLAN
floorplan: $(PNR_BUILD)/floorplan/lmf_floorplan.def

$(PNR_BUILD)/floorplan/inputs.sha256: pnr-force
	$(call pnr_hash,$@,$(PNR_FLOORPLAN_INPUTS))

$(PNR_BUILD)/floorplan/lmf_floorplan.odb: $(PNR_BUILD)/floorplan/inputs.sha256
	mkdir -p $(PNR_RESULTS)
	printf '%s\n' 'set_opt_config -area_per_period $(PNR_AREA_PER_PERIOD)' \
	  'set_opt_config -keep_reset_gates 1' > $(PNR_SETTINGS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_ORFS) do-1_synth do-floorplan
	cp $(PNR_RESULTS)/2_floorplan.sdc $(@D)/lmf_floorplan.sdc
	cp $(PNR_RESULTS)/2_floorplan.odb $@

$(PNR_BUILD)/floorplan/lmf_floorplan.def: $(PNR_BUILD)/floorplan/lmf_floorplan.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -no_init -exit $(PNR_FLOW_HOME)/scripts/write_def.tcl > $(@D)/write_def.log

# PLACEMENT
place: $(PNR_BUILD)/place/lmf_place.def

$(PNR_BUILD)/place/inputs.sha256: pnr-force $(PNR_BUILD)/floorplan/inputs.sha256
	$(call pnr_hash,$@,$(PNR_PLACE_INPUTS))

$(PNR_BUILD)/place/lmf_place.odb: $(PNR_BUILD)/place/inputs.sha256 $(PNR_BUILD)/floorplan/lmf_floorplan.odb
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_BUILD)/floorplan/lmf_floorplan.odb $(PNR_RESULTS)/2_floorplan.odb
	cp $(PNR_BUILD)/floorplan/lmf_floorplan.sdc $(PNR_RESULTS)/2_floorplan.sdc
	$(PNR_ORFS) do-place
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report_place
	cp $(PNR_REPORTS)/lmf_place_timing.rpt $(PNR_REPORTS)/scan_chains.rpt $(PNR_LOGS)/3_report_place.log $(@D)/
	cp $(PNR_RESULTS)/3_place.sdc $(@D)/lmf_place.sdc
	cp $(PNR_RESULTS)/3_place.odb $@

$(PNR_BUILD)/place/lmf_place.def: $(PNR_BUILD)/place/lmf_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -no_init -exit $(PNR_FLOW_HOME)/scripts/write_def.tcl > $(@D)/write_def.log

# PICTURE AND CHECK
picture: $(PNR_BUILD)/place/lmf_place.png

$(PNR_BUILD)/place/lmf_place.png: $(PNR_BUILD)/place/lmf_place.def $(PNR_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LMF_LEFS="$(PNR_LEFS)" LMF_DEF=$< LMF_IMAGE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit $(PNR_ROOT)/flow/picture.tcl > $(@D)/picture.log 2>&1

check-floorplan: $(PNR_BUILD)/place/lmf_place.def
	LMF_LEFS="$(PNR_LEFS)" LMF_DEF=$< LMF_NETLIST=$(PNR_NETLIST) LMF_CONFIG=$(PNR_ROOT)/flow/config.mk \
	  $(OPENROAD) -no_init -no_splash -exit $(PNR_ROOT)/scripts/check_floorplan.tcl

pnr-force:

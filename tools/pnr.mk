PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
# Each grade lays out lmf's synthesized netlist in a build folder of its own.
PNR_GRADE ?= $(or $(GRADE),lmf)
PNR_BUILD ?= $(PNR_ROOT)/build/$(PNR_GRADE)
PNR_NETLIST ?= $(PNR_ROOT)/build/lmf/synth/lmf.v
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
PNR_ORFS = env -u MAKEFLAGS -u MFLAGS LMF_GRADE=$(PNR_GRADE) $(MAKE) --no-print-directory -f $(PNR_FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/config.mk WORK_HOME=$(PNR_WORK) OPENROAD_EXE=$(LAYPNR) \
  POST_SYNTH_TCL=$(PNR_SETTINGS)

# laypnr's own settings go into the database as the netlist is read, and
# every later stage keeps them. At its default price of area the setup
# repair took back nearly every buffer and size on the placed block
# (RSZ-9933) with a third of the core free. Equivalence checking wants the
# reset gates before registers kept. Timing-driven placement turned the
# buffer of s_axil_awaddr[5] into an inverter that also feeds its reset
# gate (gate-10), which sign-off's port_buffers item refuses, so every port
# keeps a buffer or a lone repeater of its own.
PNR_SETTINGS = $(PNR_BUILD)/floorplan/laypnr_settings.tcl
PNR_AREA_PER_PERIOD ?= 10

PNR_PLATFORM = $(PNR_FLOW_HOME)/platforms/asap7
PNR_LEFS = $(PNR_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PNR_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeregfile_32x46 fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PNR_PLATFORM)/lef/$(macro).lef)

PNR_FLOORPLAN_INPUTS = $(PNR_NETLIST) $(PNR_SDC) $(PNR_ROOT)/constraints/lmf_grade.sdc $(PNR_ROOT)/flow/config.mk \
  $(sort $(wildcard $(PNR_ROOT)/flow/$(PNR_GRADE)/*)) \
  $(addprefix $(PNR_ROOT)/flow/,outline.tcl scan_swap.tcl macros.tcl pins.tcl tapcell.tcl reserve_m7.tcl pdn.tcl) \
  $(PNR_ROOT)/tools/pnr.mk
PNR_PLACE_INPUTS = $(PNR_BUILD)/floorplan/inputs.sha256 $(PNR_ROOT)/flow/scan_stitch.tcl \
  $(PNR_ROOT)/flow/place_repair.tcl $(PNR_ROOT)/flow/report_place.tcl
PNR_CTS_INPUTS = $(PNR_BUILD)/place/inputs.sha256 \
  $(addprefix $(PNR_ROOT)/flow/,route.mk cts_prepare.tcl cts_finish.tcl report_stage.tcl)

PNR_GRT_INPUTS = $(PNR_BUILD)/cts/inputs.sha256 $(PNR_ROOT)/flow/grt_layers.tcl
PNR_ROUTE_INPUTS = $(PNR_BUILD)/grt/inputs.sha256 $(PNR_ROOT)/flow/check_m7.tcl
PNR_ECO_INPUTS = $(PNR_BUILD)/route/inputs.sha256 $(PNR_ROOT)/flow/eco.mk $(PNR_ROOT)/flow/eco_hold.tcl
PNR_SPARES_INPUTS = $(PNR_BUILD)/eco/inputs.sha256 $(PNR_ROOT)/flow/spares.mk $(PNR_ROOT)/flow/spares.tcl
PNR_FINAL_INPUTS = $(PNR_BUILD)/spares/inputs.sha256 $(PNR_ROOT)/flow/supply_rc.tcl $(PNR_ROOT)/flow/extract.tcl

# laypnr's tree builder spends skew on data paths unless it is bounded, and
# with a bound its timing repair keeps the tree within it.
PNR_CTS_ARGS ?= -max_skew 40

.PHONY: floorplan place cts grt route eco eco-def spares final views picture picture-final check-floorplan pnr-force

# An input hash file is rewritten only when its content changes, so its
# date tells make whether the stage is out of date. Only contents are
# hashed, so a build folder keeps its stages when it moves. A third
# argument adds the stage's own tool settings.
define pnr_hash
	@mkdir -p $(dir $(1))
	@{ $(LAYPNR) -version 2>&1 | head -1; echo grade $(PNR_GRADE); echo area per period $(PNR_AREA_PER_PERIOD); \
	  $(if $(3),echo '$(3)';) for file in $(2); do sha256sum < $$file || exit 1; done; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# FLOORPLAN
floorplan: $(PNR_BUILD)/floorplan/lmf_floorplan.def

$(PNR_BUILD)/floorplan/inputs.sha256: pnr-force
	$(call pnr_hash,$@,$(PNR_FLOORPLAN_INPUTS))

$(PNR_BUILD)/floorplan/lmf_floorplan.odb: $(PNR_BUILD)/floorplan/inputs.sha256
	mkdir -p $(PNR_RESULTS)
	printf '%s\n' 'set_opt_config -area_per_period $(PNR_AREA_PER_PERIOD)' \
	  'set_opt_config -keep_reset_gates 1' 'set_opt_config -keep_port_buffers 1' > $(PNR_SETTINGS)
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

# CLOCK TREE
cts: $(PNR_BUILD)/cts/lmf_cts.odb

$(PNR_BUILD)/cts/inputs.sha256: pnr-force $(PNR_BUILD)/place/inputs.sha256
	$(call pnr_hash,$@,$(PNR_CTS_INPUTS),cts $(PNR_CTS_ARGS))

$(PNR_BUILD)/cts/lmf_cts.odb: $(PNR_BUILD)/cts/inputs.sha256 $(PNR_BUILD)/place/lmf_place.odb
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_BUILD)/place/lmf_place.odb $(PNR_RESULTS)/3_place.odb
	cp $(PNR_BUILD)/place/lmf_place.sdc $(PNR_RESULTS)/3_place.sdc
	$(PNR_ORFS) LMF_CTS_TOOL_ARGS="$(PNR_CTS_ARGS)" do-cts
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_stage.tcl RUN_LOG_NAME_STEM=4_report LMF_STAGE=4_cts
	cp $(PNR_LOGS)/4_1_cts.log $(PNR_LOGS)/4_report.log $(PNR_REPORTS)/lmf_4_cts_*.rpt $(@D)/
	cp $(PNR_RESULTS)/4_cts.sdc $(@D)/lmf_cts.sdc
	cp $(PNR_RESULTS)/4_cts.odb $@

# GLOBAL ROUTE
# The router stops on overflow, so a database here has none.
grt: $(PNR_BUILD)/grt/lmf_grt.odb

$(PNR_BUILD)/grt/inputs.sha256: pnr-force $(PNR_BUILD)/cts/inputs.sha256
	$(call pnr_hash,$@,$(PNR_GRT_INPUTS))

$(PNR_BUILD)/grt/lmf_grt.odb: $(PNR_BUILD)/grt/inputs.sha256 $(PNR_BUILD)/cts/lmf_cts.odb
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_BUILD)/cts/lmf_cts.odb $(PNR_RESULTS)/4_cts.odb
	cp $(PNR_BUILD)/cts/lmf_cts.sdc $(PNR_RESULTS)/4_cts.sdc
	$(PNR_ORFS) do-grt
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_stage.tcl RUN_LOG_NAME_STEM=5_1_report LMF_STAGE=5_1_grt
	cp $(PNR_LOGS)/5_1_grt.log $(PNR_LOGS)/5_1_report.log $(PNR_REPORTS)/congestion*.rpt \
	  $(PNR_REPORTS)/lmf_5_1_grt_*.rpt $(@D)/
	@{ grep -h 'GRT-9010' $(PNR_LOGS)/5_1_grt.log | tail -n 1 || echo 'no gcell edge over capacity'; } \
	  | tee $(@D)/lmf_5_1_grt_overflow.rpt
	cp $(PNR_RESULTS)/5_1_grt.sdc $(@D)/lmf_grt.sdc
	cp $(PNR_RESULTS)/5_1_grt.odb $@

# DETAILED ROUTE
route: $(PNR_BUILD)/route/lmf_route.odb

$(PNR_BUILD)/route/inputs.sha256: pnr-force $(PNR_BUILD)/grt/inputs.sha256
	$(call pnr_hash,$@,$(PNR_ROUTE_INPUTS))

$(PNR_BUILD)/route/lmf_route.odb: $(PNR_BUILD)/route/inputs.sha256 $(PNR_BUILD)/grt/lmf_grt.odb
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_BUILD)/grt/lmf_grt.odb $(PNR_RESULTS)/5_1_grt.odb
	cp $(PNR_BUILD)/grt/lmf_grt.sdc $(PNR_RESULTS)/5_1_grt.sdc
	$(PNR_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/check_m7.tcl RUN_LOG_NAME_STEM=5_check_m7 LMF_STAGE=5_route
	cp $(PNR_LOGS)/5_2_route.log $(PNR_LOGS)/5_3_fillcell.log $(PNR_REPORTS)/5_route_drc.rpt \
	  $(PNR_REPORTS)/lmf_5_route_m7.rpt $(@D)/
	cp $(PNR_RESULTS)/5_route.sdc $(@D)/lmf_route.sdc
	cp $(PNR_RESULTS)/5_route.odb $@

# HOLD ECO
# The last hold ends under the margin get a buffer on the routed database,
# with only their nets routed again.
eco: $(PNR_BUILD)/eco/lmf_eco.odb

$(PNR_BUILD)/eco/inputs.sha256: pnr-force $(PNR_BUILD)/route/inputs.sha256
	$(call pnr_hash,$@,$(PNR_ECO_INPUTS))

$(PNR_BUILD)/eco/lmf_eco.odb: $(PNR_BUILD)/eco/inputs.sha256 $(PNR_BUILD)/route/lmf_route.odb
	mkdir -p $(PNR_RESULTS) $(@D)
	cp $(PNR_BUILD)/route/lmf_route.odb $(PNR_RESULTS)/5_route.odb
	cp $(PNR_BUILD)/route/lmf_route.sdc $(PNR_RESULTS)/5_route.sdc
	rm -f $(PNR_REPORTS)/5_4_eco_drc.rpt
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -f $(PNR_REPORTS)/5_4_eco_drc.rpt || touch $(PNR_REPORTS)/5_4_eco_drc.rpt
	cp $(PNR_LOGS)/5_4_eco.log $(PNR_REPORTS)/5_4_eco_drc.rpt $(@D)/
	cp $(PNR_RESULTS)/5_4_eco.sdc $(@D)/lmf_eco.sdc
	cp $(PNR_RESULTS)/5_4_eco.odb $@

# The sign-off command's frozen check starts from the hold ECO's DEF.
eco-def: $(PNR_BUILD)/eco/lmf_eco.def

$(PNR_BUILD)/eco/lmf_eco.def: $(PNR_BUILD)/eco/lmf_eco.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -no_init -exit $(PNR_FLOW_HOME)/scripts/write_def.tcl > $(@D)/write_def.log

# SPARE CELLS
# Spare clusters go into free sites of the routed database after the hold
# ECO, with every other cell where it stands, and only their tie nets are
# routed.
spares: $(PNR_BUILD)/spares/lmf_spares.odb

$(PNR_BUILD)/spares/inputs.sha256: pnr-force $(PNR_BUILD)/eco/inputs.sha256
	$(call pnr_hash,$@,$(PNR_SPARES_INPUTS))

$(PNR_BUILD)/spares/lmf_spares.odb: $(PNR_BUILD)/spares/inputs.sha256 $(PNR_BUILD)/eco/lmf_eco.odb
	mkdir -p $(PNR_RESULTS) $(@D)
	cp $(PNR_BUILD)/eco/lmf_eco.odb $(PNR_RESULTS)/5_4_eco.odb
	cp $(PNR_BUILD)/eco/lmf_eco.sdc $(PNR_RESULTS)/5_4_eco.sdc
	rm -f $(PNR_REPORTS)/5_5_spares_drc.rpt $(PNR_REPORTS)/lmf_spares.rpt
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/spares.tcl RUN_LOG_NAME_STEM=5_5_spares
	test -f $(PNR_REPORTS)/5_5_spares_drc.rpt || touch $(PNR_REPORTS)/5_5_spares_drc.rpt
	cp $(PNR_LOGS)/5_5_spares.log $(PNR_REPORTS)/5_5_spares_drc.rpt $(PNR_REPORTS)/lmf_spares.rpt $(@D)/
	cp $(PNR_BUILD)/eco/lmf_eco.sdc $(@D)/lmf_spares.sdc
	cp $(PNR_RESULTS)/5_5_spares.odb $@

# FINAL
# The extraction rules of the kit hold one corner, so both corners' SPEF
# files come from the same extraction. The DEF keeps the M7 stripes.
# The layout tool's own extraction read hold up to 2 ps better than the
# sign-off extraction of the same DEF, so the hand-off SPEF comes from
# OpenROAD's extractor, which the sign-off command runs too.
PNR_FINAL = $(addprefix $(PNR_BUILD)/final/lmf,.odb .def .gds .v .sdc _slow.spef _fast.spef)

final: $(PNR_FINAL)

$(PNR_BUILD)/final/inputs.sha256: pnr-force $(PNR_BUILD)/spares/inputs.sha256
	$(call pnr_hash,$@,$(PNR_FINAL_INPUTS))

$(PNR_FINAL) &: $(PNR_BUILD)/final/inputs.sha256 $(PNR_BUILD)/spares/lmf_spares.odb
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_BUILD)/spares/lmf_spares.odb $(PNR_RESULTS)/5_route.odb
	cp $(PNR_BUILD)/spares/lmf_spares.sdc $(PNR_RESULTS)/5_route.sdc
	$(PNR_ORFS) do-finish
	$(PNR_ORFS) do-gds
	ODB_FILE=$(PNR_RESULTS)/6_final.odb DEF_FILE=$(@D)/lmf.def $(LAYPNR) -no_init -exit \
	  $(PNR_FLOW_HOME)/scripts/write_def.tcl > $(@D)/write_def.log
	LMF_LEFS="$(PNR_LEFS)" LMF_DEF=$(@D)/lmf.def LMF_RC_TCL=$(PNR_PLATFORM)/setRC.tcl \
	  LMF_RCX_RULES=$(PNR_PLATFORM)/rcx_patterns.rules LMF_SPEF=$(@D)/lmf_slow.spef \
	  $(OPENROAD) -no_init -no_splash -exit $(PNR_ROOT)/flow/extract.tcl > $(@D)/extract.log
	cp $(@D)/lmf_slow.spef $(@D)/lmf_fast.spef
	for corner in slow fast; do cp $(@D)/lmf_slow.spef $(PNR_RESULTS)/6_final_$$corner.spef; done
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/report_stage.tcl RUN_LOG_NAME_STEM=6_report_stage LMF_STAGE=6_final
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/check_m7.tcl RUN_LOG_NAME_STEM=6_check_m7 LMF_STAGE=6_final
	cp $(PNR_LOGS)/6_report.log $(PNR_LOGS)/6_report_stage.log $(PNR_REPORTS)/lmf_6_final_*.rpt $(@D)/
	cp $(PNR_RESULTS)/6_final.gds $(@D)/lmf.gds
	cp $(PNR_RESULTS)/6_final.v $(@D)/lmf.v
	cp $(PNR_RESULTS)/6_final.sdc $(@D)/lmf.sdc
	cp $(PNR_RESULTS)/6_final.odb $(@D)/lmf.odb

# PICTURE AND CHECK
picture: $(PNR_BUILD)/place/lmf_place.png

$(PNR_BUILD)/place/lmf_place.png: $(PNR_BUILD)/place/lmf_place.def $(PNR_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LMF_LEFS="$(PNR_LEFS)" LMF_DEF=$< LMF_IMAGE=$@ \
	  $(OPENROAD) -no_init -no_splash -exit $(PNR_ROOT)/flow/picture.tcl > $(@D)/picture.log 2>&1

# The routed layout's picture for the README, at a smaller width.
picture-final: $(PNR_BUILD)/final/lmf.png

$(PNR_BUILD)/final/lmf.png: $(PNR_BUILD)/final/lmf.def $(PNR_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LMF_LEFS="$(PNR_LEFS)" LMF_DEF=$< LMF_IMAGE=$@ LMF_IMAGE_WIDTH=800 \
	  $(OPENROAD) -no_init -no_splash -exit $(PNR_ROOT)/flow/picture.tcl > $(@D)/picture.log 2>&1

check-floorplan: $(PNR_BUILD)/place/lmf_place.def
	LMF_LEFS="$(PNR_LEFS)" LMF_DEF=$< LMF_NETLIST=$(PNR_NETLIST) LMF_CONFIG=$(PNR_ROOT)/flow/config.mk \
	  LMF_SPARE_PREFIX=$(LMF_SPARE_PREFIX) \
	  $(OPENROAD) -no_init -no_splash -exit $(PNR_ROOT)/scripts/check_floorplan.tcl

pnr-force:

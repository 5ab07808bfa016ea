# Vanilla-LMF: RTL to placed layout, checks and sign-off.
BUILD ?= build
DESIGN = lmf
SIGNOFF ?= signoff

# GRADES
# lmf is the DDR5-5600 grade at 714 ps and lmf_6400 the DDR5-6400 grade at
# 625 ps (the specification, Grades). GRADE picks the one that the layout,
# views and checks build, each in build/GRADE; both lay out lmf's
# synthesized netlist. Every constraint file reads the grade's figures by
# LMF_GRADE.
GRADES = lmf lmf_6400
GRADE ?= lmf
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
export LMF_GRADE = $(GRADE)
SIGNOFF_ARGS ?=

.DEFAULT_GOAL := help

# A recipe line that names MAKE runs even under make -n, tools and all. The
# lines of test and signoff that start tools beside make call it by this
# name instead, so that a dry run only prints them.
SUBMAKE = $(MAKE)

include $(sort $(wildcard tools/*.mk))

.PHONY: help lint latency test ci-signoff ci-flow ci-layout early signoff

help:
	@echo "make lint | synth | floorplan | place | cts | grt | route | final | views | picture | picture-layout | picture-place-small"
	@echo "make check-floorplan | check-lef | check-model | equiv | early | check-own | test | signoff"

# STAGE ORDER
# The floorplan hashes the synthesized netlist, so a layout stage asked for
# alone from an empty build folder synthesizes first.
$(PNR_BUILD)/floorplan/inputs.sha256: | synth

# RTL LINT
# The clock gate cell comes from the kit's own model, which carries a
# timescale and specify blocks that the RTL has none of.
LINT_CELLS = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-TIMESCALEMOD -Wno-SPECIFYIGN --top-module $(DESIGN) \
	  rtl/lint.vlt $(shell cat rtl/rtl.f) tb/models/*.sv -v $(LINT_CELLS)

# SIGN-OFF SUBSETS
# The lock, the design's files and the bench of each grade, the bench at the
# grade's period. Both grades share the RTL and the bench, so coverage and
# mutants run once, under lmf.
CI_CHECKS_lmf = lock,design,bench,coverage,mutants
CI_CHECKS_lmf_6400 = lock,design,bench

ci-signoff:
	@status=0; \
	$(foreach grade,$(GRADES),$(SIGNOFF) run signoff/$(grade).toml --only $(CI_CHECKS_$(grade)) -j 3 --out $(BUILD)/signoff/ci_$(grade) || status=1; ) \
	exit $$status

early: synth
	$(SIGNOFF) run signoff/$(GRADE).toml --early $(BUILD)/$(DESIGN)/synth/$(DESIGN).v -j 4 --out $(BUILD)/signoff/early_$(GRADE)

# ROUTED LAYOUT IN CI
# The router's own violation report must be empty. Placement, supplies and
# slack of the routed layout then go to the sign-off command, where a miss
# passes only if signoff/pending lists it. Its routing and DRC checks take
# over an hour at this size and run in the whole sign-off alone.
ci-layout: final
	@test -f $(BUILD)/$(GRADE)/route/5_route_drc.rpt || { echo "ci-layout: no router violation report"; exit 1; }
	@if [ -s $(BUILD)/$(GRADE)/route/5_route_drc.rpt ]; then \
	  echo "ci-layout: the router reports violations"; head -n 20 $(BUILD)/$(GRADE)/route/5_route_drc.rpt; exit 1; fi
	@test -f $(BUILD)/$(GRADE)/eco/5_4_eco_drc.rpt || { echo "ci-layout: no router violation report of the hold ECO"; exit 1; }
	@if [ -s $(BUILD)/$(GRADE)/eco/5_4_eco_drc.rpt ]; then \
	  echo "ci-layout: the router reports violations after the hold ECO"; head -n 20 $(BUILD)/$(GRADE)/eco/5_4_eco_drc.rpt; exit 1; fi
	@test -f $(BUILD)/$(GRADE)/spares/5_5_spares_drc.rpt || { echo "ci-layout: no router violation report of the spare stage"; exit 1; }
	@if [ -s $(BUILD)/$(GRADE)/spares/5_5_spares_drc.rpt ]; then \
	  echo "ci-layout: the router reports violations after the spare stage"; head -n 20 $(BUILD)/$(GRADE)/spares/5_5_spares_drc.rpt; exit 1; fi
	$(SIGNOFF) run signoff/$(GRADE).toml --only placement,grid,slack,frozen -j 4 --out $(BUILD)/signoff/layout_$(GRADE)

# ANCHOR LATENCY
# The bench counts an anchor's latency to the edge that loads the AR
# register. This probe counts it to the AR handshake, with a memory that
# takes every read at once, over three random streams at the built LANES.
LATENCY_DIR = $(BUILD)/latency

latency:
	verilator --cc --exe --build -j 4 -O2 --assert -Wno-fatal -Wno-lint -Wno-style --top-module $(DESIGN) --Mdir $(LATENCY_DIR) \
	  rtl/lint.vlt $(shell cat rtl/rtl.f) tb/models/*.sv tests/latency/icg.sv tests/latency/probe.cpp -o probe > $(LATENCY_DIR).log 2>&1
	@for seed in 1 2 3; do $(LATENCY_DIR)/probe $$seed 8 32768 40 4 || exit 1; done > $(LATENCY_DIR)/latency.txt
	@grep -h "worst over" $(LATENCY_DIR)/latency.txt

# CI
# One grade's flow through the hold ECO and the spare stage, with its early
# check, its layout checks and the equivalence of its last netlist.
ci-flow: synth place check-floorplan early cts grt route eco eco-def spares ci-layout
	$(MAKE) --no-print-directory equiv NETLIST=$(BUILD)/$(GRADE)/final/$(DESIGN).v

# The sign-off subsets and both grades' flows run side by side, each flow at
# the layout's pinned four threads, after one synthesis that both share. A
# dry run of test and signoff comes first and must start no tool.
test:
	@mkdir -p $(BUILD)
	@sh tests/dry_run.sh test signoff
	@$(SUBMAKE) --no-print-directory ci-signoff > $(BUILD)/ci-signoff.log 2>&1 & signoff_job=$$!; \
	$(SUBMAKE) --no-print-directory synth; synth_status=$$?; \
	for grade in $(GRADES); do \
	  $(SUBMAKE) --no-print-directory ci-flow GRADE=$$grade > $(BUILD)/ci-flow-$$grade.log 2>&1 & eval job_$$grade=$$!; \
	done; \
	flow_status=$$synth_status; \
	for grade in $(GRADES); do \
	  eval wait \$$job_$$grade || flow_status=1; \
	  tail -n 40 $(BUILD)/ci-flow-$$grade.log | sed "s/^/$$grade: /"; \
	done; \
	wait $$signoff_job; signoff_status=$$?; \
	cat $(BUILD)/ci-signoff.log; \
	echo "test: sign-off subsets exit $$signoff_status, flows exit $$flow_status"; \
	test $$signoff_status -eq 0 -a $$flow_status -eq 0

# SIGN-OFF
# Both grades from the RTL to the hand-off views, their layouts side by
# side, with the placed DEF that check-own-fails reads; then, a grade at a
# time, the command's whole run and the project's own checks. Every verdict
# is printed before make fails.
signoff: synth
	@$(SUBMAKE) --no-print-directory place eco-def views GRADE=lmf > $(BUILD)/signoff-build-lmf.log 2>&1 & lmf_job=$$!; \
	$(SUBMAKE) --no-print-directory place eco-def views GRADE=lmf_6400 > $(BUILD)/signoff-build-lmf_6400.log 2>&1; grade_status=$$?; \
	wait $$lmf_job || { tail -n 30 $(BUILD)/signoff-build-lmf.log; exit 1; }; \
	if [ $$grade_status -ne 0 ]; then tail -n 30 $(BUILD)/signoff-build-lmf_6400.log; exit 1; fi
	@status=0; \
	for grade in $(GRADES); do \
	  $(SIGNOFF) run signoff/$$grade.toml -j 6 $(SIGNOFF_ARGS); command_status=$$?; \
	  $(SUBMAKE) --no-print-directory check-own-grade GRADE=$$grade; own_status=$$?; \
	  echo "signoff: $$grade: command exit $$command_status, own checks exit $$own_status"; \
	  [ $$command_status -eq 0 -a $$own_status -eq 0 ] || status=1; \
	done; exit $$status

# LEF ABSTRACT
# The abstract is read beside the technology LEF alone, as the chip's top
# reads it, and held to the pin plan, the open M7 stripes and the supply on
# M8 and M9.
VIEWS_DIR ?= $(CHECKS_ROOT)/build/$(GRADE)/views
LEF_ABSTRACT ?= $(VIEWS_DIR)/lmf.lef
LEF_NETLIST ?= $(VIEWS_DIR)/lmf.v

.PHONY: check-lef picture-layout picture-place-small

check-lef:
	@mkdir -p $(CHECKS_DIR)
	@env LMF_TECH_LEF=$(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef LMF_LEF=$(LEF_ABSTRACT) \
	  LMF_NETLIST=$(LEF_NETLIST) LMF_CONFIG=$(CHECKS_ROOT)/flow/config.mk \
	  LMF_TRACKS=$(CHECKS_PLATFORM)/openRoad/make_tracks.tcl \
	  timeout $(CHECKS_TIMEOUT) $(CHECKS_OPENROAD) -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/check_lef.tcl \
	  > $(CHECKS_DIR)/check_lef.log 2>&1; \
	  code=$$?; grep -v '^\[INFO ODB' $(CHECKS_DIR)/check_lef.log; \
	  if [ $$code -ne 0 ] || ! grep -q '^check_lef: PASS' $(CHECKS_DIR)/check_lef.log; then \
	    echo "check-lef: FAIL (exit $$code)"; exit 1; fi

# LAYOUT PICTURE
# The README's picture of the routed layout, drawn from its DEF.
PYTHON_EXE ?= python3
LAYOUT_DEF ?= $(PNR_BUILD)/final/lmf.def
LAYOUT_PICTURE ?= $(PNR_BUILD)/final/lmf_layout.png

picture-layout: $(LAYOUT_PICTURE)

$(LAYOUT_PICTURE): $(LAYOUT_DEF) scripts/draw_layout.py
	$(PYTHON_EXE) scripts/draw_layout.py $(LAYOUT_DEF) $@

# TIMING MODELS
# Each corner's model is timed in a wrapper of its own and compared port by
# port with flat timing of the final netlist, both under the hand-off
# functional SDC of that corner. The flat sessions run side by side, two
# threads and about 2.3 GB each.
MODEL_VIEWS ?= $(CHECKS_ROOT)/build/$(GRADE)/views
MODEL_CORNERS ?= ss ff tt
MODEL_KIT_ss = SS
MODEL_KIT_ff = FF
MODEL_KIT_tt = TT
MODEL_LIB_ss ?= $(MODEL_VIEWS)/lmf_slow.lib
MODEL_LIB_ff ?= $(MODEL_VIEWS)/lmf_fast.lib
MODEL_LIB_tt ?= $(MODEL_VIEWS)/lmf_typ.lib
MODEL_PARASITICS_ss ?= $(MODEL_VIEWS)/lmf_slow.spef
MODEL_PARASITICS_ff ?= $(MODEL_VIEWS)/lmf_fast.spef
MODEL_PARASITICS_tt ?= $(MODEL_VIEWS)/lmf_slow.spef
MODEL_SDC_ss ?= $(MODEL_VIEWS)/lmf_func_slow.sdc
MODEL_SDC_ff ?= $(MODEL_VIEWS)/lmf_func_fast.sdc
MODEL_SDC_tt ?= $(MODEL_VIEWS)/lmf_func_typ.sdc
MODEL_LIMIT_PS = 5
# An output's -min in a hand-off SDC may lie this far from minus the late
# less the early arrival at its reference register in flat timing.
SDC_BUDGET_TOLERANCE_PS = 0.01
MODEL_REPORT ?= $(CHECKS_DIR)/lmf_model_timing.rpt

# The model's session reads the abstract, for the wrapper's link, and the
# buffer that the SDC drives every input with.
define model_session
env LMF_SESSION=$(1) LMF_CORNER=$(2) LMF_SDC=$(MODEL_SDC_$(2)) LMF_OUT=$(CHECKS_DIR)/model \
  LMF_BUDGET_TOLERANCE_PS=$(SDC_BUDGET_TOLERANCE_PS) \
  $(if $(filter flat,$(1)),LMF_LEFS="$(CHECKS_LEFS)" LMF_LIBS="$(call checks_libs,$(MODEL_KIT_$(2)))" \
    LMF_NETLIST=$(MODEL_VIEWS)/lmf.v LMF_PARASITICS=$(MODEL_PARASITICS_$(2)),\
    LMF_LEFS="$(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef $(MODEL_VIEWS)/lmf.lef" \
    LMF_LIBS=$(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(MODEL_KIT_$(2))_nldm_220122.lib.gz LMF_MODEL=$(MODEL_LIB_$(2))) \
  timeout $(CHECKS_TIMEOUT) $(CHECKS_OPENROAD) -threads 2 -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/compare_model.tcl \
  > $(CHECKS_DIR)/model/$(1)_$(2).log 2>&1; echo $$? > $(CHECKS_DIR)/model/$(1)_$(2).exit
endef

.PHONY: check-model
check-model:
	@rm -rf $(CHECKS_DIR)/model
	@mkdir -p $(CHECKS_DIR)/model
	@echo "check-model: flat timing at $(MODEL_CORNERS)"
	@$(foreach corner,$(MODEL_CORNERS),{ $(call model_session,flat,$(corner)); } &) wait
	@$(foreach corner,$(MODEL_CORNERS),$(call model_session,model,$(corner));)
	@status=0; \
	for session in $(foreach corner,$(MODEL_CORNERS),flat_$(corner) model_$(corner)); do \
	  log=$(CHECKS_DIR)/model/$$session.log; grep -E '^(flat|model|FAIL)' $$log; \
	  code=$$(cat $(CHECKS_DIR)/model/$$session.exit); \
	  if [ "$$code" != 0 ]; then echo "check-model: $$session failed (exit $$code), see $$log"; status=1; fi; \
	done; \
	python3 $(CHECKS_ROOT)/scripts/compare_model.py --limit $(MODEL_LIMIT_PS) --summary $(MODEL_REPORT) \
	  $(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(CHECKS_DIR)/model/flat_$(corner).tsv $(CHECKS_DIR)/model/model_$(corner).tsv) \
	  || status=1; \
	if [ $$status -ne 0 ]; then echo "check-model: FAIL"; exit 1; fi
	@echo "check-model: PASS"

# The placed picture for runs/, scaled down to the README's width. The
# viewer draws no standard cell at that width, so the full picture is
# reduced instead.
picture-place-small: $(PNR_BUILD)/place/lmf_place_small.png

$(PNR_BUILD)/place/lmf_place_small.png: $(PNR_BUILD)/place/lmf_place.png
	convert $< -resize 800x -colors 64 $@

# POWER AT EVERY CORNER
# The sign-off configurations keep power at TT, where the drop check is
# judged. SS and FF are read by configurations of their own under
# signoff/corners, which change only the power corner, and TT by the
# grade's own configuration. Each run reads the workload afresh.
POWER_RUNS = $(BUILD)/signoff
POWER_DIR = $(BUILD)/$(GRADE)/power
POWER_TT = $(POWER_RUNS)/power_tt_$(GRADE)/power/instances.tsv

.PHONY: power-tt power-corners vt-slack

power-tt:
	$(SIGNOFF) run signoff/$(GRADE).toml --only power -j 4 --out $(POWER_RUNS)/power_tt_$(GRADE)

# The SS and FF runs go one after the other, and the TT run joins the
# table where it has been made.
power-corners:
	$(SIGNOFF) run signoff/corners/$(GRADE)_ss.toml --only power -j 4 --out $(POWER_RUNS)/power_ss_$(GRADE)
	$(SIGNOFF) run signoff/corners/$(GRADE)_ff.toml --only power -j 4 --out $(POWER_RUNS)/power_ff_$(GRADE)
	@mkdir -p $(POWER_DIR)
	@if [ -f $(POWER_TT) ]; then tt="--corner tt=$(POWER_TT)"; else echo "power-corners: no TT run, make power-tt first"; tt=; fi; \
	python3 scripts/power_split.py --netlist $(BUILD)/$(GRADE)/final/$(DESIGN).v --limits signoff/$(GRADE).limits.toml \
	  --corner ss=$(POWER_RUNS)/power_ss_$(GRADE)/power/instances.tsv $$tt \
	  --corner ff=$(POWER_RUNS)/power_ff_$(GRADE)/power/instances.tsv \
	  --text $(POWER_DIR)/corners.txt --tsv $(POWER_DIR)/corners.tsv
	@cat $(POWER_DIR)/corners.txt

# LVT AND SLVT CELLS BY SLACK
# The final layout at SS under the grade's hand-off functional SDC, with
# the slow SPEF.
VT_VIEWS ?= $(BUILD)/$(GRADE)/views

vt-slack:
	@mkdir -p $(POWER_DIR)
	env LMF_LEFS="$(CHECKS_LEFS)" LMF_LIBS="$(call checks_libs,SS)" LMF_DEF=$(BUILD)/$(GRADE)/final/$(DESIGN).def \
	  LMF_PARASITICS=$(VT_VIEWS)/$(DESIGN)_slow.spef LMF_SDC=$(VT_VIEWS)/$(DESIGN)_func_slow.sdc \
	  LMF_OUT=$(POWER_DIR)/vt_slack.txt \
	  timeout $(CHECKS_TIMEOUT) $(CHECKS_OPENROAD) -threads 4 -no_init -no_splash -exit scripts/vt_slack.tcl \
	  > $(POWER_DIR)/vt_slack.log 2>&1 || { tail -n 20 $(POWER_DIR)/vt_slack.log; exit 1; }
	@cat $(POWER_DIR)/vt_slack.txt

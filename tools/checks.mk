CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DIR ?= $(CHECKS_ROOT)/build/$(GRADE)/checks
CHECKS_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHECKS_OPENROAD ?= openroad
CHECKS_LAYPNR ?= laypnr
CHECKS_POPPY ?= poppy
CHECKS_TIMEOUT ?= 3600
CHECKS_SIM_TIMEOUT ?= 1200

# SPARE CELLS
# The checks that gather registers, chains or clock pins skip the spares'
# prefix and count them apart.
include $(CHECKS_ROOT)/flow/spares.mk

# FINAL LAYOUT
FINAL_DIR ?= $(CHECKS_ROOT)/build/$(GRADE)/final
FINAL_DEF ?= $(FINAL_DIR)/lmf.def
FINAL_NETLIST ?= $(FINAL_DIR)/lmf.v

# KIT VIEWS
CHECKS_PLATFORM = $(CHECKS_FLOW_HOME)/platforms/asap7
CHECKS_MACROS = fakeregfile_32x46 fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256
CHECKS_LEFS = $(CHECKS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(CHECKS_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(CHECKS_MACROS),$(CHECKS_PLATFORM)/lef/$(macro).lef)

# Standard cells come first, because the first library sets the time unit
# (ps). The SRAMs have a typical view only, which serves every corner.
CHECKS_LIB_DIR = $(CHECKS_PLATFORM)/lib/NLDM
checks_libs = $(foreach vt,RVT LVT SLVT, \
    $(CHECKS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECKS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(CHECKS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECKS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECKS_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,$(CHECKS_MACROS),$(CHECKS_LIB_DIR)/$(macro).lib)

.PHONY: check-own check-own-grade check-chip check-clock check-hold-area check-slvt check-scan check-xprop check-ir checks-place-netlist

# OWN CHECKS
# check-ir stands in for the command's ir check and runs only while
# signoff/pending holds a row for that check.
OWN_CHECKS ?= check-clock check-hold-area check-slvt check-scan check-xprop check-ir check-lef check-model check-chip
IR_PENDING ?= $(CHECKS_ROOT)/signoff/pending

# Every own check of each grade.
check-own:
	@status=0; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory check-own-grade GRADE=$$grade || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-own: FAIL"; else echo "check-own: PASS"; fi; \
	exit $$status

check-own-grade:
	@echo "check-own: grade $(GRADE)"; status=0; \
	for target in $(OWN_CHECKS); do \
	  if [ $$target = check-ir ] && ! grep -Eq '^$(GRADE):ir[[:space:]]' $(IR_PENDING) 2>/dev/null; then \
	    echo "check-ir: not run, the command's ir check is not pending"; continue; fi; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-own: $(GRADE) FAIL"; else echo "check-own: $(GRADE) PASS"; fi; \
	exit $$status

# CLOCK TREE
# Each corner is timed in a session of its own. The functional mode carries
# the skew and insertion targets and the SRAM table for the hand-off report.
# The tree is the same in shift, so that mode only gives its slews.
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_CORNERS ?= ss ff tt
# Shift uses the same tree, but with scan_en held at 1 the timer disables the
# clock gates' CLK to GCLK arcs and leaves most clock pins without a clock,
# so skew and insertion are measured in the functional mode.
CLOCK_MODES ?= func
CLOCK_LIBS_ss ?= $(call checks_libs,SS)
CLOCK_LIBS_ff ?= $(call checks_libs,FF)
CLOCK_LIBS_tt ?= $(call checks_libs,TT)

# The kit's extraction rules hold one set of RC, so the typical corner
# reads the slow corner's SPEF. A value of placement times the placed
# layout on estimates instead.
CLOCK_PARASITICS_ss ?= $(FINAL_DIR)/lmf_slow.spef
CLOCK_PARASITICS_ff ?= $(FINAL_DIR)/lmf_fast.spef
CLOCK_PARASITICS_tt ?= $(FINAL_DIR)/lmf_slow.spef
CLOCK_MACROS = 42
CLOCK_SKEW_PS = 60
CLOCK_INSERTION_PS = clk 380 clk_csr 450
CLOCK_REPORT ?= $(CHECKS_DIR)/lmf_clock_insertion.rpt
CLOCK_TARGETS_func = LMF_SKEW_PS="$(CLOCK_SKEW_PS)" LMF_INSERTION_PS="$(CLOCK_INSERTION_PS)"

define clock_command
{ env LMF_LEFS="$(CHECKS_LEFS)" LMF_LIBS="$(CLOCK_LIBS_$(2))" LMF_DEF=$(CLOCK_DEF) \
  LMF_SDC=$(CHECKS_ROOT)/constraints/lmf_$(1).sdc LMF_MODE=$(1) LMF_CORNER=$(2) \
  LMF_PARASITICS=$(CLOCK_PARASITICS_$(2)) LMF_RC_TCL=$(CHECKS_PLATFORM)/setRC.tcl \
  LMF_TABLE=$(CHECKS_DIR)/clock/$(1)_$(2).tsv LMF_MACROS=$(CLOCK_MACROS) $(CLOCK_TARGETS_$(1)) \
  LMF_SPARE_PREFIX=$(LMF_SPARE_PREFIX) \
  timeout $(CHECKS_TIMEOUT) $(CHECKS_OPENROAD) -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/check_clock.tcl \
  > $(CHECKS_DIR)/clock/$(1)_$(2).log 2>&1; echo $$? > $(CHECKS_DIR)/clock/$(1)_$(2).exit; } &
endef

# The corners of one mode run side by side, one thread and about 2 GB each.
define clock_mode
	@echo "check-clock: $(1) at $(CLOCK_CORNERS)"
	@$(foreach corner,$(CLOCK_CORNERS),$(call clock_command,$(1),$(corner))) wait
	@for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECKS_DIR)/clock/$(1)_$$corner.log; \
	  grep -E '^(pass|FAIL|note)' $$log; \
	  code=$$(cat $(CHECKS_DIR)/clock/$(1)_$$corner.exit); \
	  if [ "$$code" != 0 ]; then echo "check-clock: $(1) at $$corner failed (exit $$code), see $$log"; \
	    echo $(1)_$$corner >> $(CHECKS_DIR)/clock/failed; fi; \
	done

endef

check-clock:
	@rm -rf $(CHECKS_DIR)/clock
	@mkdir -p $(CHECKS_DIR)/clock
	$(foreach mode,$(CLOCK_MODES),$(call clock_mode,$(mode)))
	@tclsh $(CHECKS_ROOT)/scripts/clock_insertion_report.tcl $(CLOCK_REPORT) $(CLOCK_MACROS) \
	  "$(if $(filter placement,$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_PARASITICS_$(corner)))),estimated from placement,extracted)" \
	  $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(CHECKS_DIR)/clock/func_$(corner).tsv) \
	  || echo report >> $(CHECKS_DIR)/clock/failed
	@if [ -f $(CHECKS_DIR)/clock/failed ]; then echo "check-clock: FAIL ($$(tr '\n' ' ' < $(CHECKS_DIR)/clock/failed))"; exit 1; fi
	@echo "check-clock: PASS"

# HOLD BUFFERS AND THRESHOLDS
# lmf holds SLVT to 11% of its cells and keeps hold buffers and delay cells
# RVT; lmf_6400 needs SLVT on its reset paths (the specification, Grades).
HOLD_DEF ?= $(FINAL_DEF)
SLVT_DEF ?= $(FINAL_DEF)
HOLD_VT_lmf = R
HOLD_VT_lmf_6400 = any
HOLD_VT ?= $(HOLD_VT_$(GRADE))
SLVT_LIMIT_PCT_lmf = 11
SLVT_LIMIT_PCT_lmf_6400 = 32
SLVT_LIMIT_PCT ?= $(SLVT_LIMIT_PCT_$(GRADE))

check-hold-area:
	@mkdir -p $(CHECKS_DIR)
	@env LMF_LEFS="$(CHECKS_LEFS)" LMF_DEF=$(HOLD_DEF) LMF_HOLD_LIMIT_PCT=7 LMF_HOLD_VT=$(HOLD_VT) \
	  LMF_SPARE_PREFIX=$(LMF_SPARE_PREFIX) \
	  timeout $(CHECKS_TIMEOUT) $(CHECKS_OPENROAD) -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/check_hold_area.tcl \
	  > $(CHECKS_DIR)/check_hold_area.log 2>&1; \
	  code=$$?; grep -v '^\[INFO ODB' $(CHECKS_DIR)/check_hold_area.log; \
	  if [ $$code -ne 0 ]; then echo "check-hold-area: FAIL (exit $$code)"; exit 1; fi

check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@env LMF_LEFS="$(CHECKS_LEFS)" LMF_DEF=$(SLVT_DEF) LMF_SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  LMF_SPARE_PREFIX=$(LMF_SPARE_PREFIX) \
	  timeout $(CHECKS_TIMEOUT) $(CHECKS_OPENROAD) -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/check_slvt.tcl \
	  > $(CHECKS_DIR)/check_slvt.log 2>&1; \
	  code=$$?; grep -v '^\[INFO ODB' $(CHECKS_DIR)/check_slvt.log; \
	  if [ $$code -ne 0 ]; then echo "check-slvt: FAIL (exit $$code)"; exit 1; fi

# CELL MODELS FOR GATE-LEVEL RUNS
# The kit models only its RVT cells. The LVT and SLVT cells behave the
# same, so each gets a copy under its own suffix, without the primitives
# that the RVT files already define.
CHECKS_CELL_MODELS = $(CHECKS_PLATFORM)/verilog/stdcell
CHECKS_CELL_FILES = $(wildcard $(CHECKS_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(CHECKS_CELL_MODELS)/empty.v

$(CHECKS_DIR)/cells/cells.f: $(CHECKS_CELL_FILES) $(CHECKS_ROOT)/tools/checks.mk
	@test -n "$(filter %SEQ_RVT_TT_220101.v,$(CHECKS_CELL_FILES))" || { echo "no cell models in $(CHECKS_CELL_MODELS)"; exit 1; }
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@for file in $(CHECKS_CELL_FILES); do \
	  name=$$(basename $$file .v); \
	  cp $$file $(@D)/$$name.v; \
	  for vt in L SL; do \
	    sed -E -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$${name}_$$vt.v; \
	  done; \
	done
	@ls $(@D)/*.v > $@

# SCAN SHIFT
# laypnr writes the netlist of the placed database, the first with
# stitched chains, for runs before the final layout exists.
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(CHECKS_ROOT)/build/$(GRADE)/place/scan_chains.rpt
PLACE_ODB ?= $(CHECKS_ROOT)/build/$(GRADE)/place/lmf_place.odb

checks-place-netlist:
	@test -f $(PLACE_ODB) || { echo "checks-place-netlist: no $(PLACE_ODB)"; exit 1; }
	@mkdir -p $(CHECKS_DIR)
	@printf 'read_db %s\nwrite_verilog %s\n' $(PLACE_ODB) $(CHECKS_DIR)/lmf_place.v > $(CHECKS_DIR)/write_netlist.tcl
	$(CHECKS_LAYPNR) -no_init -no_splash -exit $(CHECKS_DIR)/write_netlist.tcl > $(CHECKS_DIR)/write_netlist.log 2>&1 \
	  || { cat $(CHECKS_DIR)/write_netlist.log; exit 1; }

check-scan: $(CHECKS_DIR)/cells/cells.f
	@for file in $(SCAN_NETLIST) $(SCAN_CHAINS); do test -f $$file || { echo "check-scan: no $$file"; exit 1; }; done
	@mkdir -p $(CHECKS_DIR)/scan
	@cd $(CHECKS_DIR)/scan && timeout $(CHECKS_SIM_TIMEOUT) $(CHECKS_POPPY) sim -nospecify --threads 4 \
	  -F $(CHECKS_DIR)/cells/cells.f $(CHECKS_ROOT)/tb/models/*.sv $(abspath $(SCAN_NETLIST)) \
	  $(CHECKS_ROOT)/scripts/scan_shift_tb.sv --top scan_shift_tb +chains=$(abspath $(SCAN_CHAINS)) > run.log 2>&1; \
	  code=$$?; grep -v '^\s*$$' run.log | tail -n 40; \
	  if [ $$code -ne 0 ] || ! grep -q '^SCAN PASS' run.log; then echo "check-scan: FAIL (exit $$code)"; exit 1; fi
	@echo "check-scan: PASS"

# UNKNOWNS AFTER RESET
# The RTL's clock gate is the kit's cell, so the cell models come in here too.
XPROP_RTL ?= $(addprefix $(CHECKS_ROOT)/,$(filter-out +% -%,$(shell sed -e 's,//.*,,' $(CHECKS_ROOT)/rtl/rtl.f)))
XPROP_NETLIST ?= $(FINAL_NETLIST)

define xprop_run
	@test -f $(firstword $(2)) || { echo "check-xprop: no $(firstword $(2))"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/xprop/$(1)
	@cd $(CHECKS_DIR)/xprop/$(1) && timeout $(CHECKS_SIM_TIMEOUT) $(CHECKS_POPPY) sim -nospecify --threads 4 \
	  -F $(CHECKS_DIR)/cells/cells.f $(CHECKS_ROOT)/tb/models/*.sv $(abspath $(2)) \
	  $(CHECKS_ROOT)/scripts/xprop_tb.sv --top xprop_tb > run.log 2>&1; \
	  code=$$?; grep -v -e '^\s*$$' -e 'has no time unit' run.log | tail -n 30 | sed 's/^/$(1): /'; \
	  if [ $$code -ne 0 ] || ! grep -q '^XPROP PASS' run.log; then echo "check-xprop: $(1) FAIL (exit $$code)"; exit 1; fi

endef

check-xprop: $(CHECKS_DIR)/cells/cells.f
	$(call xprop_run,rtl,$(XPROP_RTL))
	$(call xprop_run,netlist,$(XPROP_NETLIST))
	@echo "check-xprop: PASS"

# STATIC IR DROP
# Each SRAM counts the specification's figure for its kind, and every cell
# its power on the sign-off run's workload, so the check runs after that run.
IR_DEF ?= $(FINAL_DEF)
IR_POWER ?= $(CHECKS_ROOT)/build/signoff/$(GRADE)/power/instances.tsv
# The DDR5-6400 grade counts them times 1.6/1.4, rounded up (the
# specification, Grades).
IR_SRAM_MW_lmf = fakeregfile_32x46 1.0 fakeregfile_128x64 2.0 fakeram_256x64 2.0 fakeram_256x128 3.0 fakeram7_64x256 3.0
IR_SRAM_MW_lmf_6400 = fakeregfile_32x46 1.15 fakeregfile_128x64 2.29 fakeram_256x64 2.29 fakeram_256x128 3.43 fakeram7_64x256 3.43
IR_SRAM_MW ?= $(IR_SRAM_MW_$(GRADE))

check-ir:
	@mkdir -p $(CHECKS_DIR)/ir
	@python3 $(CHECKS_ROOT)/scripts/bump_sources.py --table > $(CHECKS_DIR)/ir/sources.txt
	@env LMF_LEFS="$(CHECKS_LEFS)" LMF_DEF=$(IR_DEF) LMF_POWER=$(IR_POWER) LMF_SOURCES=$(CHECKS_DIR)/ir/sources.txt \
	  LMF_RC_TCL=$(CHECKS_PLATFORM)/setRC.tcl LMF_SRAM_MW="$(IR_SRAM_MW)" LMF_VOLTS=0.7 LMF_LIMIT_PCT=2 \
	  LMF_OUT=$(CHECKS_DIR)/ir timeout $(CHECKS_TIMEOUT) $(CHECKS_OPENROAD) -no_init -no_splash -exit \
	  $(CHECKS_ROOT)/scripts/check_ir.tcl > $(CHECKS_DIR)/ir/check_ir.log 2>&1; \
	  code=$$?; grep -E '^(resistance|power|pass|FAIL|check_ir)' $(CHECKS_DIR)/ir/check_ir.log; \
	  if [ $$code -ne 0 ]; then echo "check-ir: FAIL (exit $$code)"; exit 1; fi

# CHIP CONTEXT
# The four engines of the chip, each the block's final netlist with its SPEF
# under its own instance path, are timed flat between partner registers on
# the chip's clock, at every corner and mode, and again with each engine as
# its timing model in func. The block is timed alone in the same way, for
# its references and its own figures. The kit's clock gates carry a 'when'
# on ENA and SE that the timer reads as no clock while scan_en holds them
# open, so these sessions read a copy of the register libraries without it,
# as the sign-off command's timing does. The block sessions run in OpenROAD
# under the hand-off SDC of their corner and mode, and the chip sessions, in
# OpenSTA alone, take the reference registers that those name.
CHIP_VIEWS ?= $(MODEL_VIEWS)
CHIP_ENGINES ?= u_engine0 u_engine1 u_engine2 u_engine3
CHIP_MODES ?= func shift
CHIP_CORNERS ?= ss ff tt
CHIP_MODEL_CORNERS ?= ss ff tt
CHIP_KIT_ss = SS
CHIP_KIT_ff = FF
CHIP_KIT_tt = TT
CHIP_VIEW_ss = slow
CHIP_VIEW_ff = fast
CHIP_VIEW_tt = typ
CHIP_MODEL_ss ?= $(CHIP_VIEWS)/lmf_slow.lib
CHIP_MODEL_ff ?= $(CHIP_VIEWS)/lmf_fast.lib
CHIP_MODEL_tt ?= $(CHIP_VIEWS)/lmf_typ.lib
CHIP_PARASITICS ?= $(CHIP_VIEWS)/lmf_slow.spef
CHIP_SPEF_PATHS ?= $(CHIP_ENGINES)
CHIP_SDC_func ?= $(CHECKS_ROOT)/constraints/lmf_chip_func.sdc
CHIP_SDC_shift ?= $(CHECKS_ROOT)/constraints/lmf_chip_shift.sdc
CHIP_TOLERANCE_PS = 0.5
# The kit's clock-pin slew limit in sign-off, held at every partner's clock.
CHIP_PARTNER_SLEW_PS = 60
CHIP_LEAF_LOADS ?= 16
CHIP_REPORT ?= $(CHECKS_DIR)/lmf_chip_timing.rpt
CHIP_PENDING ?= $(CHECKS_ROOT)/signoff/pending
CHIP_SIGNOFF_REPORT ?= $(CHECKS_ROOT)/build/signoff/$(GRADE)/report.json
CHIP_STA ?= sta
CHIP_DIR = $(CHECKS_DIR)/chip

chip_libs = $(foreach lib,$(call checks_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(CHIP_DIR)/liberty/$(notdir $(lib)),$(lib)))
# mode, corner
chip_block_sdc = $(CHIP_VIEWS)/lmf_$(1)_$(CHIP_VIEW_$(2)).sdc

# session, mode, corner
define chip_session
{ env LMF_SESSION=$(1) LMF_MODE=$(2) LMF_CORNER=$(3) LMF_OUT=$(CHIP_DIR) \
  LMF_LIBS="$(call chip_libs,$(CHIP_KIT_$(3)))" LMF_PARTNERS=$(CHIP_DIR)/partners.tsv LMF_ENGINES="$(CHIP_ENGINES)" \
  LMF_SDC=$(if $(filter block,$(1)),$(call chip_block_sdc,$(2),$(3)),$(CHIP_SDC_$(2))) \
  LMF_BUDGET_TOLERANCE_PS=$(SDC_BUDGET_TOLERANCE_PS) \
  LMF_NETLIST=$(CHIP_VIEWS)/lmf.v LMF_CHIP=$(CHIP_DIR)/lmf_chip.v LMF_MODEL=$(CHIP_MODEL_$(3)) \
  LMF_PARASITICS=$(CHIP_PARASITICS) LMF_CHIP_PARASITICS=$(CHIP_DIR)/lmf_chip_ports.spef LMF_SPEF_PATHS="$(CHIP_SPEF_PATHS)" \
  $(if $(filter block,$(1)),LMF_LEFS="$(CHECKS_LEFS)") \
  timeout $(CHECKS_TIMEOUT) $(if $(filter block,$(1)),$(CHECKS_OPENROAD),$(CHIP_STA)) -no_init -no_splash -threads 4 \
  -exit $(CHECKS_ROOT)/scripts/chip_timing.tcl \
  > $(CHIP_DIR)/$(1)_$(2)_$(3).log 2>&1; echo $$? > $(CHIP_DIR)/$(1)_$(2)_$(3).exit; } &
endef

# The block sessions run side by side; the chip sessions, about 7 GB each,
# a mode at a time.
check-chip:
	@rm -rf $(CHIP_DIR)
	@mkdir -p $(CHIP_DIR)/liberty
	@for file in $(CHIP_VIEWS)/lmf.v $(CHIP_PARASITICS) $(foreach corner,$(CHIP_MODEL_CORNERS),$(CHIP_MODEL_$(corner))) \
	  $(foreach mode,$(CHIP_MODES),$(foreach corner,$(CHIP_CORNERS),$(call chip_block_sdc,$(mode),$(corner)))); do \
	  test -f $$file || { echo "check-chip: no $$file"; echo "check-chip: FAIL"; exit 1; }; done
	@for lib in $(filter %.lib,$(foreach kit,$(sort $(foreach corner,$(CHIP_CORNERS),$(CHIP_KIT_$(corner)))),$(call checks_libs,$(kit)))); do \
	  case $$lib in *_SEQ_*) \
	    copy=$(CHIP_DIR)/liberty/$$(basename $$lib); \
	    sed -e 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $$lib > $$copy; \
	    if ! grep -q 'when : "(ENA) + (!ENA \* SE)"' $$lib || grep -q 'when : "(ENA)' $$copy; then \
	      echo "check-chip: the clock gates' condition was not found in $$lib"; echo "check-chip: FAIL"; exit 1; fi;; \
	  esac; done
	@python3 $(CHECKS_ROOT)/scripts/chip_netlist.py $(CHIP_VIEWS)/lmf.v --engines $(words $(CHIP_ENGINES)) \
	  --out $(CHIP_DIR)/lmf_chip.v --table $(CHIP_DIR)/partners.tsv --leaf-loads $(CHIP_LEAF_LOADS)
	@python3 $(CHECKS_ROOT)/scripts/chip_spef.py $(CHIP_PARASITICS) --partners $(CHIP_DIR)/partners.tsv \
	  --out $(CHIP_DIR)/lmf_chip_ports.spef
	@echo "check-chip: the block alone at $(CHIP_CORNERS) in $(CHIP_MODES)"
	@$(foreach mode,$(CHIP_MODES),$(foreach corner,$(CHIP_CORNERS),$(call chip_session,block,$(mode),$(corner)))) wait
	@$(foreach mode,$(CHIP_MODES),echo "check-chip: the chip flat in $(mode)"; \
	  $(foreach corner,$(CHIP_CORNERS),$(call chip_session,chip,$(mode),$(corner))) wait;)
	@echo "check-chip: the chip with the timing models at $(CHIP_MODEL_CORNERS)"
	@$(foreach corner,$(CHIP_MODEL_CORNERS),$(call chip_session,model,func,$(corner))) wait
	@status=0; \
	for log in $(CHIP_DIR)/*.log; do \
	  session=$$(basename $$log .log); grep -E '^(FAIL|chip_timing)' $$log | sed "s/^/$$session: /"; \
	  if [ "$$(cat $(CHIP_DIR)/$$session.exit)" != 0 ]; then echo "check-chip: $$session failed, see $$log"; status=1; fi; \
	done; \
	python3 $(CHECKS_ROOT)/scripts/chip_report.py --dir $(CHIP_DIR) --modes $(CHIP_MODES) --corners $(CHIP_CORNERS) \
	  --model-corners $(CHIP_MODEL_CORNERS) --engines $(CHIP_ENGINES) --tolerance $(CHIP_TOLERANCE_PS) \
	  --model-limit $(MODEL_LIMIT_PS) --partner-slew $(CHIP_PARTNER_SLEW_PS) --pending $(CHIP_PENDING) --signoff-report $(CHIP_SIGNOFF_REPORT) --summary $(CHIP_REPORT) > $(CHIP_DIR)/report.log \
	  || status=1; \
	sed -n '/^Boundary/q;p' $(CHIP_DIR)/report.log; grep -c '^MISS' $(CHIP_DIR)/report.log | sed 's/$$/ listed misses/'; \
	grep -m 60 '^FAIL' $(CHIP_DIR)/report.log; tail -n 1 $(CHIP_DIR)/report.log; \
	if [ $$status -ne 0 ]; then echo "check-chip: FAIL, report in $(CHIP_REPORT)"; exit 1; fi
	@echo "check-chip: PASS, report in $(CHIP_REPORT)"

# PATH REPORT
# One path of the final layout at SS in func, stage by stage, with the
# reference registers' clock paths and every cell's place.
PATH_FROM ?= rst_n
PATH_TO ?= u_clock_div.u_gate.u_icg/ENA
PATH_REPORT ?= $(CHECKS_DIR)/lmf_path.rpt

.PHONY: report-path
report-path:
	@mkdir -p $(CHECKS_DIR)
	env LMF_LEFS="$(CHECKS_LEFS)" LMF_LIBS="$(call checks_libs,SS)" LMF_DEF=$(FINAL_DEF) \
	  LMF_PARASITICS=$(FINAL_DIR)/lmf_slow.spef LMF_SDC=$(CHECKS_ROOT)/constraints/lmf_func.sdc \
	  LMF_FROM='$(PATH_FROM)' LMF_TO='$(PATH_TO)' LMF_OUT=$(PATH_REPORT) \
	  $(CHECKS_OPENROAD) -threads 2 -no_init -no_splash -exit $(CHECKS_ROOT)/scripts/report_path.tcl \
	  > $(PATH_REPORT).log 2>&1 || { tail -n 20 $(PATH_REPORT).log; exit 1; }
	@echo "report-path: $(PATH_REPORT)"

# BAD INPUTS
# Each own check runs once on an input that it must refuse, and this target
# fails where one passes or fails without its expected message. The IR drop
# count case gives every SRAM ten times its specification figure, and the
# model's corner case times FF under the hand-off SDC of SS.
FAILS_DIR = $(CHECKS_DIR)/fails
FAILS_PLACE_DEF ?= $(CHECKS_ROOT)/build/$(GRADE)/place/lmf_place.def
FAILS_CASES = $(CHECKS_ROOT)/tests/cases
# The chip-context cases time func at SS alone: one engine's SPEF read under
# another's path, partners clocked without their latency, and lmf's views in
# the chip of the DDR5-6400 grade, whose 625 ps they do not meet (a layout
# that meets 625 ps meets 714 ps, so the reverse would pass).
CHIP_FAILS_RUN = CHIP_MODES=func CHIP_CORNERS=ss CHIP_MODEL_CORNERS=
FAILS_IR_SRAM_MW = fakeregfile_32x46 10 fakeregfile_128x64 20 fakeram_256x64 20 fakeram_256x128 30 fakeram7_64x256 30

define expect_failure
	@$(MAKE) --no-print-directory $(2) CHECKS_DIR=$(FAILS_DIR)/$(1) $(3) > $(FAILS_DIR)/$(1).log 2>&1; \
	  code=$$?; message=$$(grep -m1 -E '$(4)' $(FAILS_DIR)/$(1).log); \
	  if [ $$code -eq 0 ]; then echo "FAIL $(1): $(2) passed"; echo $(1) >> $(FAILS_DIR)/missed; \
	  elif [ -z "$$message" ]; then echo "FAIL $(1): $(2) failed without the expected message"; echo $(1) >> $(FAILS_DIR)/missed; \
	  else echo "pass $(1): $(2) failed: $$message"; fi

endef

.PHONY: check-own-fails
check-own-fails:
	@rm -rf $(FAILS_DIR)
	@mkdir -p $(FAILS_DIR)
	@python3 $(CHECKS_ROOT)/scripts/bad_netlist.py $(FINAL_NETLIST) $(FAILS_DIR)/chain_cut.v --break-chain 5 --chains $(SCAN_CHAINS)
	@python3 $(CHECKS_ROOT)/scripts/bad_netlist.py $(FINAL_NETLIST) $(FAILS_DIR)/output_cut.v --cut-output match_valid
	$(call expect_failure,clock,check-clock,CLOCK_DEF=$(FAILS_PLACE_DEF) CLOCK_CORNERS=ss CLOCK_PARASITICS_ss=placement,^FAIL func ss clk: )
	$(call expect_failure,hold-area,check-hold-area,HOLD_DEF=$(FAILS_CASES)/hold_slvt_share_high.def HOLD_VT=any,^FAIL hold buffers: )
	$(call expect_failure,hold-vt,check-hold-area,HOLD_DEF=$(FAILS_CASES)/hold_slvt_share_high.def HOLD_VT=R,^FAIL hold buffers or delay cells not of threshold R)
	$(call expect_failure,slvt,check-slvt,SLVT_DEF=$(FAILS_CASES)/hold_slvt_share_high.def,^FAIL SLVT)
	$(call expect_failure,spare-vt,check-slvt,SLVT_DEF=$(FAILS_CASES)/spare_slvt.def,^FAIL 1 spare cells are not RVT)
	$(call expect_failure,scan-chain,check-scan,SCAN_NETLIST=$(FAILS_DIR)/chain_cut.v,SCAN FAIL)
	$(call expect_failure,scan-report,check-scan,SCAN_CHAINS=$(FAILS_CASES)/scan_chains_unparsed.rpt,unparsed line)
	$(call expect_failure,xprop,check-xprop,XPROP_NETLIST=$(FAILS_DIR)/output_cut.v,XPROP FAIL)
	$(call expect_failure,ir-report,check-ir,IR_POWER=$(FAILS_CASES)/ir_power_unparsed.tsv,FAIL unparsed line)
	$(call expect_failure,ir-count,check-ir,IR_SRAM_MW="$(FAILS_IR_SRAM_MW)",^FAIL VDD)
	@for fault in pins m7 supply; do \
	  python3 $(CHECKS_ROOT)/scripts/bad_lef.py $(LEF_ABSTRACT) $(FAILS_DIR)/lef_$$fault.lef --faults $$fault || exit 1; done
	$(call expect_failure,lef-pins,check-lef,LEF_ABSTRACT=$(FAILS_DIR)/lef_pins.lef,^FAIL pins)
	$(call expect_failure,lef-m7,check-lef,LEF_ABSTRACT=$(FAILS_DIR)/lef_m7.lef,^FAIL M7 stripes)
	$(call expect_failure,lef-supply,check-lef,LEF_ABSTRACT=$(FAILS_DIR)/lef_supply.lef,^FAIL supply)
	@python3 $(CHECKS_ROOT)/scripts/bad_model.py $(MODEL_LIB_ss) $(FAILS_DIR)/lmf_slow_stream.lib --pins 's_axis_*' --setup-ps -20
	$(call expect_failure,model,check-model,MODEL_CORNERS=ss MODEL_LIB_ss=$(FAILS_DIR)/lmf_slow_stream.lib,^FAIL ss setup: the model is optimistic)
	$(call expect_failure,model-corner,check-model,MODEL_CORNERS=ff MODEL_SDC_ff=$(MODEL_SDC_ss),^FAIL ff: the outputs. -min on clk)
	@grep -v 'set_clock_latency -m' $(CHIP_SDC_func) > $(FAILS_DIR)/lmf_chip_no_latency.sdc
	$(call expect_failure,chip-spef,check-chip,$(CHIP_FAILS_RUN) CHIP_SPEF_PATHS="u_engine0 u_engine1 u_engine2 u_engine2",^FAIL .*u_engine3 has [0-9]+ nets without parasitics)
	$(call expect_failure,chip-latency,check-chip,$(CHIP_FAILS_RUN) CHIP_SDC_func=$(FAILS_DIR)/lmf_chip_no_latency.sdc,^FAIL .*partners of u_engine0 on clk arrive)
	$(call expect_failure,chip-slew,check-chip,$(CHIP_FAILS_RUN) CHIP_LEAF_LOADS=1000,^FAIL .*partners see a clock slew of)
	$(call expect_failure,grade-chip,check-chip,GRADE=lmf_6400 $(CHIP_FAILS_RUN) CHIP_VIEWS=$(CHECKS_ROOT)/build/lmf/views,^FAIL chip func ss: .*setup slack -[0-9])
	@if [ -f $(FAILS_DIR)/missed ]; then echo "check-own-fails: FAIL ($$(tr '\n' ' ' < $(FAILS_DIR)/missed))"; exit 1; fi
	@echo "check-own-fails: PASS"

# HAND-OFF VIEWS RULES
# These rules stand apart from pnr.mk, which every layout stage hashes, so
# that a change here redoes the views alone.
PNR_VIEWS_INPUTS = $(PNR_BUILD)/final/inputs.sha256 $(PNR_ROOT)/flow/write_views.tcl $(PNR_ROOT)/flow/views.mk \
  $(PNR_ROOT)/flow/views_sdc.tcl $(PNR_ROOT)/constraints/lmf_grade.sdc $(PNR_ROOT)/constraints/lmf_func.sdc \
  $(PNR_ROOT)/constraints/lmf_shift.sdc \
  $(PNR_ROOT)/tools/views.mk

# HAND-OFF VIEWS
# The timing views are written from the constraints without the driving
# cells, which would count the clock port's driver into every arc.
# The kit's extraction rules hold one RC corner, so every model reads the
# one extraction.
# The insertion report at every SRAM clock pin comes from the clock check,
# which times SS, FF and TT each in a session of its own.
PNR_VIEWS_CORNERS = slow fast typ
PNR_VIEWS_MODES = func shift
PNR_VIEWS_SDC = $(foreach mode,$(PNR_VIEWS_MODES),$(foreach corner,$(PNR_VIEWS_CORNERS),$(PNR_BUILD)/views/lmf_$(mode)_$(corner).sdc))
PNR_VIEWS = $(addprefix $(PNR_BUILD)/views/lmf,.lef _slow.lib _fast.lib _typ.lib .gds .v _slow.spef _fast.spef _scan_chains.rpt _clock_insertion.rpt _spares.rpt) \
  $(PNR_VIEWS_SDC)

# HAND-OFF CONSTRAINTS
# Each mode's constraints are written for every corner in an OpenROAD
# session of its own, so that every output's -min is that corner's figure.
# The corners of a mode run side by side, about 2.5 GB each. laypnr's
# stand-ins for at_mean_arrival took another reference register than the
# sign-off command at FF (u_verify.job_end[476] for u_admit.ctx_job[191][1]),
# with an output hold budget of -27.05 ps on clk against sign-off's
# -24.20 ps, so OpenROAD writes them. The clock gates' 'when' leaves most
# registers without a clock in shift (-25.13 ps at FF against sign-off's
# -27.39 ps), so the register libraries drop it, as in check-chip.
PNR_VIEWS_KIT_slow = SS
PNR_VIEWS_KIT_fast = FF
PNR_VIEWS_KIT_typ = TT
PNR_VIEWS_LIBERTY = $(PNR_WORK)/liberty
pnr_views_libs = $(foreach lib,$(call checks_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(PNR_VIEWS_LIBERTY)/$(notdir $(lib)),$(lib)))

# mode, corner
define pnr_views_sdc
{ env LMF_LEFS="$(PNR_LEFS)" LMF_LIBS="$(call pnr_views_libs,$(PNR_VIEWS_KIT_$(2)))" LMF_DEF=$(PNR_BUILD)/final/lmf.def \
  LMF_SPEF=$(PNR_BUILD)/final/lmf_slow.spef LMF_SDC=$(PNR_ROOT)/constraints/lmf_$(1).sdc LMF_OUT=$(PNR_BUILD)/views/lmf_$(1)_$(2).sdc \
  $(OPENROAD) -threads 2 -no_init -no_splash -exit $(PNR_ROOT)/flow/views_sdc.tcl > $(PNR_LOGS)/7_sdc_$(1)_$(2).log 2>&1 \
  || echo $(1)_$(2) >> $(PNR_LOGS)/7_sdc_failed; } &
endef

views: $(PNR_VIEWS)

$(PNR_BUILD)/views/inputs.sha256: pnr-force $(PNR_BUILD)/final/inputs.sha256
	$(call pnr_hash,$@,$(PNR_VIEWS_INPUTS))

$(PNR_VIEWS) &: $(PNR_BUILD)/views/inputs.sha256 $(PNR_FINAL)
	mkdir -p $(@D) $(PNR_RESULTS)
	rm -f $(@D)/lmf.sdc $(PNR_VIEWS_SDC)
	cp $(PNR_BUILD)/final/lmf.odb $(PNR_RESULTS)/6_final.odb
	grep -v '^set_driving_cell' $(PNR_BUILD)/final/lmf.sdc > $(PNR_RESULTS)/6_views.sdc
	for corner in $(PNR_VIEWS_CORNERS); do \
	  cp $(PNR_BUILD)/final/lmf_slow.spef $(PNR_RESULTS)/6_final_$$corner.spef; \
	  $(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_$$corner \
	    CORNERS=$$corner LMF_VIEWS=$(@D) || exit 1; \
	done
	rm -rf $(PNR_VIEWS_LIBERTY) $(PNR_LOGS)/7_sdc_failed
	mkdir -p $(PNR_VIEWS_LIBERTY)
	@for lib in $(filter %.lib,$(foreach corner,$(PNR_VIEWS_CORNERS),$(call checks_libs,$(PNR_VIEWS_KIT_$(corner))))); do \
	  case $$lib in *_SEQ_*) \
	    copy=$(PNR_VIEWS_LIBERTY)/$$(basename $$lib); \
	    sed -e 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $$lib > $$copy; \
	    if ! grep -q 'when : "(ENA) + (!ENA \* SE)"' $$lib || grep -q 'when : "(ENA)' $$copy; then \
	      echo "views: the clock gates' condition was not found in $$lib"; exit 1; fi;; \
	  esac; done
	@echo "views: SDC of $(PNR_VIEWS_MODES) at $(PNR_VIEWS_CORNERS), logs in $(PNR_LOGS)/7_sdc_*.log"
	@$(foreach mode,$(PNR_VIEWS_MODES),$(foreach corner,$(PNR_VIEWS_CORNERS),$(call pnr_views_sdc,$(mode),$(corner))) wait;)
	@if [ -f $(PNR_LOGS)/7_sdc_failed ]; then echo "views: no SDC for $$(tr '\n' ' ' < $(PNR_LOGS)/7_sdc_failed)"; exit 1; fi
	@for file in $(PNR_VIEWS_SDC); do \
	  if [ ! -s $$file ] || grep -Eq '^[[:space:]]*(source|proc)[[:space:]]' $$file || ! grep -q -- '-reference_pin' $$file; then \
	    echo "views: $$file is not a literal SDC with the budgets' reference pins"; exit 1; fi; done
	cp $(addprefix $(PNR_BUILD)/final/lmf,.gds .v _slow.spef _fast.spef) $(@D)/
	cp $(PNR_BUILD)/place/scan_chains.rpt $(@D)/lmf_scan_chains.rpt
	cp $(PNR_BUILD)/spares/lmf_spares.rpt $(@D)/lmf_spares.rpt
	$(MAKE) --no-print-directory check-clock FINAL_DIR=$(PNR_BUILD)/final CHECKS_DIR=$(PNR_BUILD)/views/checks \
	  CLOCK_REPORT=$(@D)/lmf_clock_insertion.rpt

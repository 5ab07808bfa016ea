BUILD ?= build
DESIGN = lmf

SYNTH_DIR = $(BUILD)/$(DESIGN)/synth
SYNTH_SDC = constraints/$(DESIGN)_func.sdc

# rtl/rtl.f gives the sources in order, else the package and then every
# other file of rtl/.
ifneq ($(wildcard rtl/rtl.f),)
SYNTH_SOURCES = $(filter-out +% -%,$(shell sed -e 's,//.*,,' -e 's,#.*,,' rtl/rtl.f))
else
SYNTH_SOURCES = rtl/$(DESIGN)_pkg.sv $(filter-out rtl/$(DESIGN)_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Both grades take the netlist synthesized at lmf's period.
SYNTH_GRADE = lmf
SYNTH_INPUTS = $(SYNTH_SOURCES) $(SYNTH_SDC) constraints/lmf_grade.sdc tools/synth.tcl tools/synth.mk
SYNTH_OUTPUTS = $(SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).sdc $(SYNTH_DIR)/counts.txt

.PHONY: synth synth-inputs
synth: $(SYNTH_OUTPUTS)

# INPUT STAMP
# The stamp holds the hashes of every input and the tool's version, and is
# rewritten only when they change, so dates alone never cause a rebuild.
# Both grades' flows ask for it side by side, so each writes its own
# temporary file.
$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@for file in $(SYNTH_INPUTS); do test -f $$file || { echo "synth: missing input $$file"; exit 1; }; done
	@{ gatesyn --version; sha256sum $(SYNTH_INPUTS); } > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# SYNTHESIS
$(SYNTH_OUTPUTS) &: $(SYNTH_DIR)/inputs.sha256
	@rm -f $(SYNTH_OUTPUTS) $(SYNTH_DIR)/$(DESIGN).mapped.v
	env LMF_GRADE=$(SYNTH_GRADE) gatesyn --no-guess tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_SOURCES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_OUTPUTS); exit 1; }
	cp $(SYNTH_SDC) $(SYNTH_DIR)/$(DESIGN).sdc
	@grep -E 'FLOW-04[012]|clock gates moved' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/counts.txt

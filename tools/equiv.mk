BUILD ?= build
DESIGN = lmf

EQUIV_DIR = $(BUILD)/$(GRADE)/equiv
NETLIST ?= $(BUILD)/$(DESIGN)/synth/$(DESIGN).v
EQUIV_HINTS ?= $(BUILD)/$(DESIGN)/synth/hints

# Every threshold flavour is read, so that a netlist after repair is read too.
EQUIV_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_MACROS = fakeregfile_32x46 fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256
EQUIV_LIBS = $(foreach vt,RVT LVT SLVT,$(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                 $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
             $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_LIB_LIST = $(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))
comma = ,

.PHONY: equiv
equiv: $(NETLIST)
	@test -d $(EQUIV_HINTS) || { echo "equiv: no hints in $(EQUIV_HINTS)"; exit 1; }
	@for lib in $(EQUIV_LIBS); do test -f $$lib || { echo "equiv: missing $$lib"; exit 1; }; done
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in

# Reference from the RTL, without the scan outputs
	@echo "equiv: reference from the RTL"
	@gatesyn --no-guess ref --top $(DESIGN) --ignore-assertions $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(SYNTH_SOURCES) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	@grep -E '^(x|z|undriven|full_case|parallel_case|latch|async) ' $(EQUIV_DIR)/in/findings.txt || true

# The netlist's scan outputs become inner wires, since the chains are
# compared in no mode here.
	perl -0pe 's/,\s*scan_out\s*\)\s*;/);/; s/\boutput\s+(\[15:0\]\s+)?scan_out\s*;/wire $$1scan_out;/' \
	    $(NETLIST) > $(EQUIV_DIR)/in/netlist.v
	@! grep -q -E '\boutput\b.*\bscan_out\b' $(EQUIV_DIR)/in/netlist.v || { echo "equiv: scan_out is still a port"; exit 1; }
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	@sed -e "s|@TOP@|$(DESIGN)|g" -e "s|@LIBERTY@|$(EQUIV_LIB_LIST)|" tools/equiv.yaml > $(EQUIV_DIR)/job.yaml

# The checker refuses paths through links, so it runs in the real folder.
	@echo "equiv: $(NETLIST) against the RTL"
	@cd $$(realpath $(EQUIV_DIR)) && { eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h 'Verdict' run.log; \
	    test $$status -eq 0 || { tail -n 20 run.log; echo "equiv: failed, exit $$status"; exit 1; }; }

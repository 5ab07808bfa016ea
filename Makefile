# Vanilla-LMF: RTL to placed layout, checks and sign-off.
BUILD ?= build
DESIGN = lmf
SIGNOFF ?= signoff

.DEFAULT_GOAL := help

include $(sort $(wildcard tools/*.mk))

.PHONY: help lint test ci-signoff early

help:
	@echo "make lint | bench | synth | floorplan | place | picture | check-floorplan | equiv | early | test"

# RTL LINT
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module $(DESIGN) $(shell cat rtl/rtl.f) tb/models/*.sv

# SIGN-OFF SUBSETS
ci-signoff:
	$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,mutants -j 6 --out $(BUILD)/signoff/ci

early: synth
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/$(DESIGN)/synth/$(DESIGN).v -j 4 --out $(BUILD)/signoff/early

# CI
test: ci-signoff synth place check-floorplan early equiv

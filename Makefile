# Enfield-MME build: make help lists the targets
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
THREADS ?= 8
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include scripts/checks.mk

# SIGN-OFF
# Each partial run gets a folder of its own, since a run empties its folder first.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff-function signoff-early signoff ci
signoff-function: ## sign-off's design, bench and mutant checks at both levels
	signoff run signoff/mme_bank.toml -j $(THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function_mme_bank
	signoff run signoff/mme.toml -j $(THREADS) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function_mme

signoff-early: $(BUILD)/mme_bank/place/place.def $(mme_SYNTH_NETLIST) ## sign-off's constraint checks on the placed partition and the synthesized top
	signoff run signoff/mme_bank.toml -j $(THREADS) --early $(BUILD)/mme_bank/place/place.def --out $(SIGNOFF_OUT)/early_mme_bank
	signoff run signoff/mme.toml -j $(THREADS) --early $(mme_SYNTH_NETLIST) --out $(SIGNOFF_OUT)/early_mme

signoff: layout abstract-mme_bank ## every level to GDS, then the whole sign-off of each and the own checks
	signoff run signoff/mme_bank.toml -j $(THREADS)
	signoff run signoff/mme.toml -j $(THREADS)
	$(MAKE) reset-check scan-check flat-timing

# SUPPLY BUMPS
# The top's power sources for sign-off, placed on its M9 straps from the routed DEF
.PHONY: bumps
bumps: $(BUILD)/mme/eco/mme.def ## bump positions of the top as sign-off's power sources
	$(PYTHON) scripts/bumps.py --def $< --out signoff/mme_bumps.toml

# HAND-OFF VIEWS
# The final database of each level is the ECO stage's. The partition's abstract and timing views go with the
# top, and the constraints and the set-up script with its cell lists go with both.
HANDOFF := $(BUILD)/handoff
FINAL_STAGE := eco

.PHONY: handoff
handoff: layout abstract-mme_bank ## hand-off views of both levels in build/handoff
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/mme_bank $(HANDOFF)/mme $(HANDOFF)/setup
	for level in mme_bank mme; do \
	  cp $(BUILD)/$$level/gds/$$level.gds $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/$(FINAL_STAGE)/$$level.v $(BUILD)/$$level/$(FINAL_STAGE)/$$level.def $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/$(FINAL_STAGE)/$$level.sdc $(HANDOFF)/$$level/$$level.flow.sdc; \
	  cp constraints/$$level.sdc $(HANDOFF)/$$level/; \
	  for corner in slow typical fast; do cp $(BUILD)/$$level/$(FINAL_STAGE)/$${level}_$$corner.spef $(HANDOFF)/$$level/; done; \
	done
	cp $(BUILD)/mme_bank/views/mme_bank.lef $(BUILD)/mme_bank/views/mme_bank_*.lib $(HANDOFF)/mme_bank/
	cp flow/setup.py $(BUILD)/setup/cells.tcl $(BUILD)/setup/cells.mk $(HANDOFF)/setup/
	cp $(BUILD)/setup/*.txt $(HANDOFF)/setup/ 2>/dev/null || true
	ls -R $(HANDOFF)

# CONTINUOUS INTEGRATION
ci: ## the test command: function checks, partition placed, equivalence, early checks, floorplan check
	$(MAKE) signoff-function
	$(MAKE) place-mme_bank
	$(MAKE) equiv-bank-placed
	$(MAKE) signoff-early
	$(MAKE) check-floorplan

.PHONY: help
help:
	@grep -hE '^[a-z][a-z_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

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

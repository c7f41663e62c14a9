# Enfield-MME build: make help lists the targets
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build
THREADS ?= 8
PYTHON ?= python3

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include tb/bench.mk
include model/model.mk
include scripts/checks.mk
include scripts/idle_power.mk
include scripts/eco_checks.mk
include flow/handoff.mk
include flow/correlation.mk
include scripts/power_breakdown.mk
include scripts/sram_read.mk

# SIGN-OFF
# Each partial run gets a folder of its own, since a run empties its folder first.
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff-function signoff-early signoff ci
signoff-function: ## sign-off's design, bench, mutant and coverage checks at both levels
	signoff run signoff/mme_bank.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function_mme_bank
	signoff run signoff/mme.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function_mme

signoff-early: $(BUILD)/mme_bank/place/place.def $(mme_SYNTH_NETLIST) ## sign-off's constraint checks on the placed partition and the synthesized top
	signoff run signoff/mme_bank.toml -j $(THREADS) --early $(BUILD)/mme_bank/place/place.def --out $(SIGNOFF_OUT)/early_mme_bank
	signoff run signoff/mme.toml -j $(THREADS) --early $(mme_SYNTH_NETLIST) --out $(SIGNOFF_OUT)/early_mme

# The whole sign-off of both levels, then the own checks on the final databases. Every part runs, and the
# target fails at the end if any part failed. SIGNOFF_ARGS=--record renews runs/signoff.csv after a change
# that moves the figures. RELEASE=1 applies the release bars, under which an open item fails.
RELEASE ?=
SIGNOFF_RUN_ARGS = $(SIGNOFF_ARGS) $(if $(filter 1,$(RELEASE)),--release)
signoff: layout abstract-mme_bank $(BUILD)/mme_bank/views/mme_bank_typical.lib ## every level to GDS, the whole sign-off of each, then the own checks
	$(MAKE) bumps
	status=0; \
	signoff run signoff/mme_bank.toml -j $(THREADS) $(SIGNOFF_RUN_ARGS) || status=1; \
	signoff run signoff/mme.toml -j $(THREADS) $(SIGNOFF_RUN_ARGS) || status=1; \
	$(MAKE) -k final-checks || status=1; \
	exit $$status

# OWN CHECKS ON THE FINAL DATABASES
# The chain lists come from placement, where the chains are stitched; the netlists are the ECO stage's.
FINAL_CHECKS := $(BUILD)/checks/final
FLAT_THREADS ?= 2

.PHONY: final-checks
final-checks: ## own checks on the final databases: SLVT count, floorplan and spares, pins, reset, scan shift, mode switch, flat timing, SRAM read rule, idle power, view arcs, scan_en in shift
	$(PYTHON) scripts/count_slvt.py $(FINAL_DIR_mme_bank)/mme_bank.v $(FINAL_DIR_mme_bank)/mme_bank.def
	$(PYTHON) scripts/count_slvt.py $(FINAL_DIR_mme)/mme.v $(FINAL_DIR_mme)/mme.def
	$(MAKE) check-floorplan check-floorplan-top check-spares check-spares-top check-floorplan-bad-inputs check-floorplan-bad-inputs-top
	$(MAKE) check-pins check-pins-bad-input
	$(MAKE) reset-check reset-check-netlist reset-check-two-state reset-check-mutants
	mkdir -p $(FINAL_CHECKS)/mme_bank $(FINAL_CHECKS)/mme
	cp $(FINAL_DIR_mme_bank)/mme_bank.v $(BUILD)/mme_bank/place/chains.txt $(FINAL_CHECKS)/mme_bank/
	cp $(FINAL_DIR_mme)/mme.v $(BUILD)/mme/place/chains.txt $(FINAL_CHECKS)/mme/
	$(MAKE) scan-check SCAN_BANK_STAGE=$(FINAL_CHECKS)/mme_bank SCAN_TOP_STAGE=$(FINAL_CHECKS)/mme
	$(MAKE) mode-switch
	$(MAKE) flat-timing FLAT_BANK_STAGE=$(FINAL_DIR_mme_bank) FLAT_TOP_STAGE=$(FINAL_DIR_mme) FLAT_PARASITICS=signoff FLAT_SIGNOFF_DIR=$(SIGNOFF_OUT) FLAT_SESSION_THREADS=$(FLAT_THREADS)
	$(MAKE) sram-read-rule sram-read-rule-mutant
	$(MAKE) idle-power-mme
	$(MAKE) view-arcs view-arcs-bad-input
	$(MAKE) scan-enable-mme_bank scan-enable-mme

# SUPPLY BUMPS
# The top's power sources for sign-off, placed on its M9 straps from the routed DEF
.PHONY: bumps
bumps: $(FINAL_DIR_mme)/eco.odb ## bump positions of the top as sign-off's power sources
	$(PYTHON) scripts/bumps.py --def $(FINAL_DIR_mme)/mme.def --out signoff/mme_bumps.toml

# CONTINUOUS INTEGRATION
ci: ## the test command: function checks, reset check, partition placed, equivalence, early checks, floorplan and spare checks with their bad inputs
	$(MAKE) signoff-function
	$(MAKE) reset-check reset-check-two-state
	$(MAKE) place-mme_bank
	$(MAKE) equiv-bank-placed
	$(MAKE) signoff-early
	$(MAKE) check-floorplan check-floorplan-bad-inputs

.PHONY: help
help:
	@grep -hE '^[a-z][a-z_-]*:.*## ' $(MAKEFILE_LIST) | sed 's/:.*## /\t/' | sort

# HAND-OFF VIEWS
# The final database of each level is its last timing ECO's. The partition's abstract and timing views go with the
# top, and the constraints and the set-up script with its cell lists go with both. The parasitics are sign-off's
# extraction of each level, from a whole sign-off run that passed on the DEF delivered (HANDOFF_SIGNOFF_DIR).
HANDOFF := $(BUILD)/handoff
HANDOFF_SIGNOFF_DIR ?= $(BUILD)/signoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_LEVELS := mme_bank mme
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
SETUP_LISTS := cells_rvt cells_lvt dont_use_synth dont_use_layout hold_cells xp_cells fill_cells

HANDOFF_SYNTH_mme_bank := $(BUILD)/mme_bank/synth/mme_bank.v
HANDOFF_SYNTH_mme := $(BUILD)/mme/synth/mme.v
HANDOFF_SDC_mme_bank := $(SDC_mme_bank)
HANDOFF_SDC_mme := $(SDC_mme)

level_files = $(1)/$(1).gds $(1)/$(1).v $(1)/$(1)_power.v $(1)/$(1).synth.v $(1)/$(1).def \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)/$(1).$(mode).sdc) $(foreach sdc,$(HANDOFF_SDC_$(1)),$(1)/source/$(notdir $(sdc)))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call level_files,$(level))) \
	mme_bank/mme_bank.lef $(foreach corner,$(HANDOFF_CORNERS),mme_bank/mme_bank_$(corner).lib) \
	$(foreach corner,$(HANDOFF_CORNERS),mme_bank/register_arrival_$(corner).txt) \
	setup/setup.py setup/setup.json setup/cells.tcl setup/cells.mk $(foreach list,$(SETUP_LISTS),setup/$(list).txt)

# Copies one level's layout, netlists, sign-off's parasitics and source constraints; cp fails on any missing file
define copy_level
	mkdir -p $(HANDOFF)/$(1)/source
	cp $(BUILD)/$(1)/gds/$(1).gds $(HANDOFF)/$(1)/
	cp $(FINAL_DIR_$(1))/$(1).v $(FINAL_DIR_$(1))/$(1)_power.v $(HANDOFF)/$(1)/
	cp $(FINAL_DIR_$(1))/$(1).def $(HANDOFF)/$(1)/
	cp $(HANDOFF_SYNTH_$(1)) $(HANDOFF)/$(1)/$(1).synth.v
	$(PYTHON) $(FLOW)/handoff_parasitics.py --level $(1) --signoff-dir $(HANDOFF_SIGNOFF_DIR)/$(1) \
		--def $(HANDOFF)/$(1)/$(1).def --out $(HANDOFF)/$(1)
	cp $(HANDOFF_SDC_$(1)) $(HANDOFF)/$(1)/source/

endef

# The source constraints take the port budgets from a file of the sign-off installation, which chip
# integration does not have. Each mode is written out from the final database with the budgets as numbers,
# then read back in a fresh session from the hand-off's own files.
define write_constraints
	@echo "handoff: $(1) $(2) constraints"
	@LEVEL=$(1) MODE=$(2) BUILD_DIR=$(BUILD) STAGE_DIR=$(HANDOFF_LOGS) \
		STAGE_INPUT=$(FINAL_DIR_$(1))/eco.odb CELLS_TCL=$(CELLS_TCL) THREADS=$(THREADS) \
		SDC=$(lastword $(HANDOFF_SDC_$(1))) SDC_OUT=$(HANDOFF)/$(1)/$(1).$(2).sdc $(BLOCK_ENV_$(1)) PNR_HOOKS=$(PNR_HOOKS) \
		$(PNR) -exit $(FLOW)/handoff_sdc.tcl > $(HANDOFF_LOGS)/write_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/write_$(1)_$(2).log; echo "handoff: writing $(1) $(2) failed"; exit 1; }
	@LEVEL=$(1) MODE=$(2) HANDOFF=$(HANDOFF) $(OPENROAD) -exit -no_init $(FLOW)/handoff_sdc_read.tcl \
		> $(HANDOFF_LOGS)/read_$(1)_$(2).log 2>&1 \
		|| { tail -n 20 $(HANDOFF_LOGS)/read_$(1)_$(2).log; echo "handoff: reading $(1) $(2) back failed"; exit 1; }

endef

.PHONY: handoff handoff-views handoff-parasitics-bad-input
handoff: signoff ## hand-off of both levels in build/handoff, after the whole sign-off
	$(MAKE) handoff-views

# Collects the hand-off from the databases and the sign-off run as they stand and rebuilds none of them
handoff-views: ## hand-off from the built databases and sign-off's run, without either as a prerequisite
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/setup $(HANDOFF_LOGS)
	cp flow/setup.py $(BUILD)/setup/setup.json $(BUILD)/setup/cells.tcl $(BUILD)/setup/cells.mk $(HANDOFF)/setup/
	cp $(foreach list,$(SETUP_LISTS),$(BUILD)/setup/$(list).txt) $(HANDOFF)/setup/
	$(foreach level,$(HANDOFF_LEVELS),$(call copy_level,$(level)))
	cp $(BLOCK_VIEWS)/mme_bank.lef $(foreach corner,$(HANDOFF_CORNERS),$(BLOCK_VIEWS)/mme_bank_$(corner).lib) $(HANDOFF)/mme_bank/
	cp $(foreach corner,$(HANDOFF_CORNERS),$(BLOCK_VIEWS)/register_arrival_$(corner).txt) $(HANDOFF)/mme_bank/
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call write_constraints,$(level),$(mode))))
	$(PYTHON) $(FLOW)/handoff_manifest.py --handoff $(HANDOFF) $(HANDOFF_FILES)

# Bad input: the routed top's DEF before its ECO stage, which sign-off did not judge, must stop the copy
handoff-parasitics-bad-input: ## the parasitics' copy fails on a DEF that sign-off did not judge
	@mkdir -p $(BUILD)/checks/handoff_bad
	@if $(PYTHON) $(FLOW)/handoff_parasitics.py --level mme --signoff-dir $(HANDOFF_SIGNOFF_DIR)/mme \
		--def $(BUILD)/mme/route/mme.def --out $(BUILD)/checks/handoff_bad; then \
		echo "handoff parasitics: the route stage's DEF passed"; exit 1; \
	else echo "handoff parasitics: the route stage's DEF failed, as it must"; fi

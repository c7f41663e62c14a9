# METAL-ONLY ECO TOP
# A metal-only ECO can stitch a spare scan flip-flop into a chain, so the checks read the chain list that the
# ECO stage writes beside its DEF; placement's list is then the scan check's bad input. The spares are held to
# the ECO's tables. Nothing is built here, so a missing database or table fails the checks.
ECO_FINAL_DIR ?= $(BUILD)/mme/metal_eco
ECO_TOP_PLACE ?= $(BUILD)/mme/place
ECO_BANK_FINAL ?= $(FINAL_DIR_mme_bank)
ECO_BANK_CHAINS ?= $(BUILD)/mme_bank/place/chains.txt
ECO_PATCH_TABLE ?= $(METAL_ECO_TABLE)
ECO_SPARES_TABLE ?= $(METAL_ECO_SPARES)
ECO_CELLS ?= $(BUILD)/setup/cells.tcl
ECO_SCAN_OUT ?= $(BUILD)/checks/scan_eco
ECO_SPARES_ARGS = --level mme --config flow/config_mme.tcl --cells $(ECO_CELLS) --lef $(BLOCK_VIEWS)/mme_bank.lef \
	--stage $(ECO_TOP_PLACE) --final $(ECO_FINAL_DIR) --chains $(ECO_FINAL_DIR)/chains.txt \
	--patch $(ECO_PATCH_TABLE) --patch-spares $(ECO_SPARES_TABLE)

.PHONY: check-spares-eco check-spares-eco-bad-inputs scan-check-eco

check-spares-eco: ## spares of the ECO top: used ones to the patch tables, the others to the plan
	$(PYTHON) scripts/check_floorplan.py $(ECO_SPARES_ARGS)

check-spares-eco-bad-inputs: ## spare check of the ECO top with each fault of tests/cases/spares_eco_*.txt
	$(PYTHON) scripts/check_floorplan.py $(ECO_SPARES_ARGS) --bad-inputs

scan-check-eco: ## scan shift through the ECO top's chains by its own chain list, placement's list as the bad input
	THREADS=$(THREADS) $(PYTHON) scripts/scan_shift.py --level mme --out $(ECO_SCAN_OUT) \
		--bank-stage $(ECO_BANK_FINAL) --bank-chains $(ECO_BANK_CHAINS) \
		--top-stage $(ECO_FINAL_DIR) --top-chains $(ECO_FINAL_DIR)/chains.txt \
		--bad-top-chains $(ECO_TOP_PLACE)/chains.txt \
		--models $(SETUP_MODELS) --macro-model tb/models/fakeram_256x64.v

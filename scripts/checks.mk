# OWN CHECKS
# Four-state reset check of the top and scan shift through every chain. The simulator is called through
# tools/sim_run.sh; results go to build/checks/.
CHECKS_DIR := $(BUILD)/checks
CHECK_RTL_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v

.PHONY: reset-check reset-check-netlist scan-check scan-check-bank scan-check-top

reset-check: ## four-state reset simulation of the top RTL, with its bad inputs
	THREADS=$(THREADS) $(PYTHON) scripts/reset_check.py --view rtl --out $(CHECKS_DIR)/reset \
		--rtl-models $(CHECK_RTL_MODELS) --bad-inputs

# The synthesized netlists run with the kit's cell models; the flip-flops of both levels are kit cells.
reset-check-netlist: $(mme_SYNTH_NETLIST) $(mme_bank_SYNTH_NETLIST) ## four-state reset simulation of the synthesized top
	THREADS=$(THREADS) $(PYTHON) scripts/reset_check.py --view netlist --out $(CHECKS_DIR)/reset \
		--netlist $(mme_SYNTH_NETLIST) --bank-netlist $(mme_bank_SYNTH_NETLIST) \
		--models $(SETUP_MODELS) --rtl-models $(CHECK_RTL_MODELS)

# Chains are taken from the placed netlists and checked against the chain lists that placement writes
SCAN_BANK_STAGE ?= $(BUILD)/mme_bank/place
SCAN_TOP_STAGE ?= $(BUILD)/mme/place

scan-check: scan-check-bank scan-check-top ## scan shift through every chain of both levels

scan-check-bank: ## scan shift through the partition's chains, with a cut link as the bad input
	THREADS=$(THREADS) $(PYTHON) scripts/scan_shift.py --level mme_bank --out $(CHECKS_DIR)/scan \
		--bank-stage $(SCAN_BANK_STAGE) --models $(SETUP_MODELS) --macro-model tb/models/fakeram_256x64.v --bad-inputs

scan-check-top: ## scan shift through the top's chains and the partitions inside them
	THREADS=$(THREADS) $(PYTHON) scripts/scan_shift.py --level mme --out $(CHECKS_DIR)/scan \
		--bank-stage $(SCAN_BANK_STAGE) --top-stage $(SCAN_TOP_STAGE) --models $(SETUP_MODELS) \
		--macro-model tb/models/fakeram_256x64.v

# FLAT TIMING
# Both routed netlists with the partition linked as a module, every copy under its own extraction. The four
# sessions (two modes, two corners) run side by side on one thread each.
FLAT_TOP_STAGE ?= $(BUILD)/mme/route
FLAT_BANK_STAGE ?= $(BUILD)/mme_bank/route
FLAT_SESSION_THREADS ?= 1
FLAT_CORE_PERIOD ?=

.PHONY: flat-timing

flat-timing: $(BUILD)/mme/route/route.odb $(BUILD)/mme_bank/route/route.odb ## flat setup and hold of the top with all eight partitions
	$(PYTHON) scripts/flat_timing.py --build $(BUILD) --out $(CHECKS_DIR)/flat \
		--top-stage $(FLAT_TOP_STAGE) --bank-stage $(FLAT_BANK_STAGE) --threads $(FLAT_SESSION_THREADS) \
		$(if $(FLAT_CORE_PERIOD),--core-period $(FLAT_CORE_PERIOD))

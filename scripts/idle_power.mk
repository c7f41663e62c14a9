# IDLE POWER
# Each level's final netlist runs in the simulator through a short idle window: after the reset for the
# partition, after the ring has loaded every descriptor for the top, with both clocks running, no request and a
# quiet ring. The power engine then reads the window's activity with the typical corner's libraries, the ECO
# stage's netlist and functional constraints and sign-off's typical extraction. The partition's view carries no
# power, so the top's own cells are measured with its copies at zero and the partition's figure is added for
# each. Nothing is built here, so a missing input fails the check. Results go to build/idle/LEVEL/.
IDLE_OUT ?= $(BUILD)/idle
IDLE_SETUP ?= $(BUILD)/setup
IDLE_SIGNOFF_DIR ?= $(BUILD)/signoff
IDLE_SPEF_mme_bank ?= $(IDLE_SIGNOFF_DIR)/mme_bank/parasitics/TT.spef
IDLE_SPEF_mme ?= $(IDLE_SIGNOFF_DIR)/mme/parasitics/TT.spef
IDLE_VIEW ?= $(BUILD)/mme_bank/views/mme_bank_typical.lib
IDLE_CYCLES ?= 2000
IDLE_THREADS ?= 4
IDLE_ARGS = --setup $(IDLE_SETUP) --out $(IDLE_OUT) --sim-run $(SIM_RUN) --macro-model tb/models/fakeram_256x64.v \
	--idle-cycles $(IDLE_CYCLES) --threads $(IDLE_THREADS)

.PHONY: idle-power-mme_bank idle-power-mme

idle-power-mme_bank: ## idle power of the partition's final netlist after reset, typical corner
	$(PYTHON) scripts/idle_power.py --level mme_bank $(IDLE_ARGS) --netlist $(FINAL_DIR_mme_bank)/mme_bank.v \
		--sdc $(FINAL_DIR_mme_bank)/mme_bank.sdc --spef $(IDLE_SPEF_mme_bank)

idle-power-mme: idle-power-mme_bank ## idle power of the top after configuration: own cells plus each partition's figure
	$(PYTHON) scripts/idle_power.py --level mme $(IDLE_ARGS) --netlist $(FINAL_DIR_mme)/mme.v \
		--bank-netlist $(FINAL_DIR_mme_bank)/mme_bank.v --view $(IDLE_VIEW) --sdc $(FINAL_DIR_mme)/mme.sdc \
		--spef $(IDLE_SPEF_mme) --bank-summary $(IDLE_OUT)/mme_bank/summary.json

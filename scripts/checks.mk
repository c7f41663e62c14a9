# OWN CHECKS
# Four-state reset check of the top and scan shift through every chain. The simulator is called through
# tools/sim_run.sh; results go to build/checks/.
CHECKS_DIR := $(BUILD)/checks
CHECK_RTL_MODELS := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v

# RESET CHECK
# The top's RTL through the power-up sequences, either domain released first, a configuration reset
# alone around a header's load, and both resets overlapping in operation around a pending transfer, in
# either order of release. Release 1.2's crossing is the bad input: a copy of rtl/ with
# tests/cases/cfg_cdc_release_1.2.patch applied, or that copy synthesized, must fail every sequence so marked
# in scripts/reset_check.py. The good netlists are not built here, so a missing one fails the check; the
# final ones of the working build are the default.
RESET_OUT ?= $(CHECKS_DIR)/reset
RESET_NETLIST ?= $(BUILD)/mme/eco/mme.v
RESET_BANK_NETLIST ?= $(BUILD)/mme_bank/eco/mme_bank.v
RESET_SEEDS ?= 1 2 3 4 5 6
RESET_ARGS = --build $(BUILD) --out $(RESET_OUT) --rtl-models $(CHECK_RTL_MODELS)

# RELEASE 1.2 CROSSING
# Copied again only when the patch or the content of rtl/ changes
RESET_OLD_PATCH := tests/cases/cfg_cdc_release_1.2.patch
RESET_OLD_RTL := $(BUILD)/reset_rtl_release_1.2
RESET_OLD_STAMP := $(RESET_OLD_RTL)/applied.sha256
RESET_OLD_FILES = $(patsubst rtl/%,$(RESET_OLD_RTL)/rtl/%,$(call design_files,mme))
RESET_OLD_NETLIST := $(BUILD)/mme/synth_release_1.2/mme.v

$(RESET_OLD_RTL)/inputs.sha256: FORCE
	$(call content_stamp,$(RESET_OLD_PATCH) $(wildcard rtl/*.sv),true)

$(RESET_OLD_STAMP): $(RESET_OLD_RTL)/inputs.sha256
	rm -rf $(RESET_OLD_RTL)/rtl && mkdir -p $(RESET_OLD_RTL) && cp -r rtl $(RESET_OLD_RTL)/rtl
	patch -p1 -s -d $(RESET_OLD_RTL) < $(RESET_OLD_PATCH)
	cd $(RESET_OLD_RTL) && sha256sum rtl/*.sv > $(abspath $@)

# Synthesized as the top is, with the same script and partition view
$(eval $(call synth_level,mme,$(BANK_VIEW),$(BUILD)/mme/synth_release_1.2,$(RESET_OLD_FILES),$(RESET_OLD_STAMP)))

.PHONY: reset-check reset-check-netlist reset-check-two-state reset-check-mutants

reset-check: $(RESET_OLD_STAMP) ## four-state reset simulation of the top RTL, release 1.2's crossing and other bad inputs
	THREADS=$(THREADS) $(PYTHON) scripts/reset_check.py --view rtl $(RESET_ARGS) --release-1.2-rtl $(RESET_OLD_RTL) \
		--bad-inputs

reset-check-netlist: $(SETUP_STAMP) $(RESET_OLD_NETLIST) ## four-state reset simulation of the top's netlist (RESET_NETLIST), release 1.2's crossing synthesized as bad input
	THREADS=$(THREADS) $(PYTHON) scripts/reset_check.py --view netlist $(RESET_ARGS) --netlist $(RESET_NETLIST) \
		--bank-netlist $(RESET_BANK_NETLIST) --release-1.2-netlist $(RESET_OLD_NETLIST) --models $(SETUP_MODELS)

reset-check-two-state: $(RESET_OLD_STAMP) ## power-up sequences from random register values, one run per seed (RESET_SEEDS)
	THREADS=$(THREADS) $(PYTHON) scripts/reset_check.py $(RESET_ARGS) --release-1.2-rtl $(RESET_OLD_RTL) \
		--two-state $(RESET_SEEDS)

reset-check-mutants: ## reset check on each mutant of the crossing's reset-order lines and of the ports' reset
	THREADS=$(THREADS) $(PYTHON) scripts/reset_mutants.py $(RESET_ARGS)

# SCAN SHIFT
# Chains are taken from the placed netlists and checked against the chain lists that placement writes
SCAN_BANK_STAGE ?= $(BUILD)/mme_bank/place
SCAN_TOP_STAGE ?= $(BUILD)/mme/place

.PHONY: scan-check scan-check-bank scan-check-top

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
# sessions (two modes, two corners) run side by side on one thread each. Register and port paths decide.
# Every port budget counts from the register nearest the mean clock arrival of the top's own registers, as
# at sign-off, and the check fails where that reference can't be found. The bad inputs are
# tests/cases/mme_request_budget_650.sdc, on which req3_valid misses setup at SS, and
# tests/cases/mme_budgets_before_tree.sdc, whose budgets have no reference; either given as FLAT_SDC must fail.
# FLAT_PARASITICS=signoff reads sign-off's extraction of each level (SS.spef and FF.spef under
# FLAT_SIGNOFF_DIR_LEVEL/parasitics), which exists once sign-off has run on the ECO stage's DEF. A partial
# sign-off run with --out has no level folder, so each level's folder can be given alone.
# FLAT_PARASITICS=flow reads the stages' own SPEF files instead. Either way a missing file fails the check,
# and the target builds nothing, so that it can time databases kept outside this build.
FLAT_TOP_STAGE ?= $(FINAL_DIR_mme)
FLAT_BANK_STAGE ?= $(FINAL_DIR_mme_bank)
FLAT_PARASITICS ?= signoff
FLAT_SIGNOFF_DIR ?= $(BUILD)/signoff
FLAT_SIGNOFF_DIR_mme ?= $(FLAT_SIGNOFF_DIR)/mme
FLAT_SIGNOFF_DIR_mme_bank ?= $(FLAT_SIGNOFF_DIR)/mme_bank
FLAT_CELLS ?= $(BUILD)/setup/cells.tcl
FLAT_OUT ?= $(CHECKS_DIR)/flat
FLAT_SESSION_THREADS ?= 1
FLAT_CORE_PERIOD ?=
FLAT_SDC ?= constraints/mme.sdc
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

.PHONY: flat-timing

flat-timing: ## flat setup and hold of the top with all eight partitions
	$(PYTHON) scripts/flat_timing.py --build $(BUILD) --out $(FLAT_OUT) --cells $(FLAT_CELLS) \
		--top-stage $(FLAT_TOP_STAGE) --bank-stage $(FLAT_BANK_STAGE) --threads $(FLAT_SESSION_THREADS) \
		--parasitics $(FLAT_PARASITICS) --top-signoff-dir $(FLAT_SIGNOFF_DIR_mme) \
		--bank-signoff-dir $(FLAT_SIGNOFF_DIR_mme_bank) --sdc $(FLAT_SDC) --modes $(FLAT_MODES) \
		--corners $(FLAT_CORNERS) $(if $(FLAT_CORE_PERIOD),--core-period $(FLAT_CORE_PERIOD))

# MODE SWITCH
# The clock tree and ECO stages switch between the functional and shift constraints within one session, each
# read from a clean state (flow/modes.tcl). Each level's database is timed that way and in a session with the
# shift constraints alone, in the program that runs the stages. The check fails where the two differ in what
# a stage acts on: limit violators and the scan_en tree (ECO stage), and hold endpoints under the clock tree
# stage's margin. Every other difference is listed. The clock tree stage's database is timed on placement
# estimates, as there. tests/cases/mme_bank_scan_pins_multicycle.sdc, a functional exception on pins, which
# the clean reading does not reach, is the bad input.
MODE_SWITCH_BANK_STAGE ?= $(FINAL_DIR_mme_bank)
MODE_SWITCH_TOP_STAGE ?= $(FINAL_DIR_mme)
MODE_SWITCH_TOP_CTS_STAGE ?= $(BUILD)/mme/cts
MODE_SWITCH_VIEWS ?= $(BUILD)/mme_bank/views
MODE_SWITCH_CELLS ?= $(BUILD)/setup/cells.tcl
MODE_SWITCH_OUT ?= $(CHECKS_DIR)/mode_switch
MODE_SWITCH_SDC_mme_bank ?= constraints/mme_bank.sdc
MODE_SWITCH_SDC_mme ?= constraints/mme.sdc

.PHONY: mode-switch mode-switch-bank mode-switch-top mode-switch-top-cts

mode-switch: mode-switch-bank mode-switch-top mode-switch-top-cts ## the stages' shift reading against shift alone, both levels

mode-switch-bank:
	$(PYTHON) scripts/mode_switch.py --level mme_bank --stage $(MODE_SWITCH_BANK_STAGE) --sequence eco \
		--cells $(MODE_SWITCH_CELLS) --sdc $(MODE_SWITCH_SDC_mme_bank) --out $(MODE_SWITCH_OUT)/mme_bank \
		--tool $(PNR) --threads 1

mode-switch-top:
	$(PYTHON) scripts/mode_switch.py --level mme --stage $(MODE_SWITCH_TOP_STAGE) --sequence eco \
		--views $(MODE_SWITCH_VIEWS) --cells $(MODE_SWITCH_CELLS) --sdc $(MODE_SWITCH_SDC_mme) \
		--out $(MODE_SWITCH_OUT)/mme --tool $(PNR) --threads 1

mode-switch-top-cts:
	$(PYTHON) scripts/mode_switch.py --level mme --stage $(MODE_SWITCH_TOP_CTS_STAGE) --sequence cts \
		--views $(MODE_SWITCH_VIEWS) --cells $(MODE_SWITCH_CELLS) --sdc $(MODE_SWITCH_SDC_mme) \
		--out $(MODE_SWITCH_OUT)/mme_cts --tool $(PNR) --threads 1

# SPARE CELLS
# The final mode holds the final database's spares to the plan and to the placed database: same place and
# orientation, FIXED, inputs on their own tie nets, outputs open, none in a chain. Each bad input
# (tests/cases/spares_bank_*.txt, spares_top_*.txt) edits a copy of the placed DEF or chains, or a final DEF
# made from them, and must fail with the lines it names; the unedited copy must pass. Nothing is built here,
# so a missing database fails the check.
SPARES_CELLS ?= $(BUILD)/setup/cells.tcl
SPARES_BANK_PLACE ?= $(BUILD)/mme_bank/place
SPARES_TOP_PLACE ?= $(BUILD)/mme/place
SPARES_BANK_FINAL ?= $(FINAL_DIR_mme_bank)
SPARES_TOP_FINAL ?= $(FINAL_DIR_mme)
SPARES_BANK_ARGS = --level mme_bank --config flow/config_mme_bank.tcl --cells $(SPARES_CELLS)
SPARES_TOP_ARGS = --level mme --config flow/config_mme.tcl --cells $(SPARES_CELLS) --lef $(BLOCK_VIEWS)/mme_bank.lef

.PHONY: check-spares check-spares-top check-floorplan-bad-inputs check-floorplan-bad-inputs-top

check-spares: ## spare cells of the partition's final database against its placement
	$(PYTHON) scripts/check_floorplan.py $(SPARES_BANK_ARGS) --stage $(SPARES_BANK_PLACE) --final $(SPARES_BANK_FINAL)

check-spares-top: ## spare cells of the top's final database against its placement
	$(PYTHON) scripts/check_floorplan.py $(SPARES_TOP_ARGS) --stage $(SPARES_TOP_PLACE) --final $(SPARES_TOP_FINAL)

check-floorplan-bad-inputs: ## floorplan check on the partition's placement with each spare-cell fault
	$(PYTHON) scripts/check_floorplan.py $(SPARES_BANK_ARGS) --stage $(SPARES_BANK_PLACE) --bad-inputs

check-floorplan-bad-inputs-top: ## floorplan check on the top's placement with a group moved into a channel or hot spot
	$(PYTHON) scripts/check_floorplan.py $(SPARES_TOP_ARGS) --stage $(SPARES_TOP_PLACE) --bad-inputs

# PINS AGAINST RELEASE 1.3
# The chip floorplan takes the top as it took release 1.3's, so the top's pins (set, direction, layer, place,
# shape and order along each edge) and its die area must equal those of eco/release-1.3-top-pins.csv, which
# scripts/pin_table.py wrote from release 1.3's final top DEF. Nothing is built here, so a missing DEF fails.
# Each bad input (tests/cases/pins_*.txt) edits a DEF written from the table and must fail with the lines it
# names; the unedited one must pass.
PINS_TABLE ?= eco/release-1.3-top-pins.csv
PINS_DEF ?= $(FINAL_DIR_mme)/mme.def

.PHONY: check-pins check-pins-bad-input

check-pins: ## the top's pins and die area (PINS_DEF) against release 1.3's
	$(PYTHON) scripts/pin_table.py check --table $(PINS_TABLE) --def $(PINS_DEF)

check-pins-bad-input: ## pin check on each edit of tests/cases/pins_*.txt, which must fail
	$(PYTHON) scripts/pin_table.py bad-inputs --table $(PINS_TABLE)

# VIEW ARCS
# The partition's views are written with scan_en free, so that one view a corner serves both modes. The
# functional arcs of each corner's view must equal those of the same database's view with scan_en held at 0;
# the arc table of each view is written beside it. A pair of small views with one functional value moved is
# the bad input.
VIEW_ARCS_OUT ?= $(CHECKS_DIR)/view_arcs
VIEW_CORNERS := slow typical fast

.PHONY: view-arcs view-arcs-bad-input view-arcs-against
view-arcs: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/mme_bank/views/mme_bank_$(corner).lib $(BUILD)/mme_bank/views_held/mme_bank_$(corner).lib) ## functional arcs of the views equal with scan_en free and held
	@mkdir -p $(VIEW_ARCS_OUT)
	@status=0; for corner in $(VIEW_CORNERS); do \
		$(PYTHON) scripts/view_arcs.py list $(BUILD)/mme_bank/views/mme_bank_$$corner.lib > $(VIEW_ARCS_OUT)/arcs_$$corner.tsv || status=1; \
		$(PYTHON) scripts/view_arcs.py list $(BUILD)/mme_bank/views_held/mme_bank_$$corner.lib > $(VIEW_ARCS_OUT)/arcs_held_$$corner.tsv || status=1; \
		echo "view arcs: $$corner"; \
		$(PYTHON) scripts/view_arcs.py compare --free $(BUILD)/mme_bank/views/mme_bank_$$corner.lib \
			--held $(BUILD)/mme_bank/views_held/mme_bank_$$corner.lib | tee $(VIEW_ARCS_OUT)/compare_$$corner.txt; \
		test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; exit $$status

view-arcs-bad-input: ## the comparison fails on a view whose functional arc moved
	@if $(PYTHON) scripts/view_arcs.py compare --free tests/cases/view_arcs_free.lib --held tests/cases/view_arcs_held_moved.lib; then \
		echo "view arcs: the moved arc was not found"; exit 1; \
	else echo "view arcs: the moved arc fails, as it should"; fi

# The worst value of each arc of this build's views against another build's (VIEW_OLD_DIR), for the record of
# a layout change; it compares nothing and passes whatever moved
VIEW_OLD_DIR ?=
view-arcs-against: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/mme_bank/views/mme_bank_$(corner).lib) ## arcs of the views against those in VIEW_OLD_DIR
	@test -n "$(VIEW_OLD_DIR)" || { echo "view arcs: VIEW_OLD_DIR is not set"; exit 1; }
	@mkdir -p $(VIEW_ARCS_OUT)
	@for corner in $(VIEW_CORNERS); do \
		$(PYTHON) scripts/view_arcs.py against --new $(BUILD)/mme_bank/views/mme_bank_$$corner.lib \
			--old $(VIEW_OLD_DIR)/mme_bank_$$corner.lib > $(VIEW_ARCS_OUT)/against_$$corner.tsv || exit 1; \
		echo "view arcs against $(VIEW_OLD_DIR): $(VIEW_ARCS_OUT)/against_$$corner.tsv"; done

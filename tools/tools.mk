# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
SIM_RUN := tools/sim_run.sh
PNR_HOOKS := tools/pnr_hooks.tcl
PYTHON ?= python3
export THREADS

# SET-UP
SETUP_DIR := $(BUILD)/setup
SETUP_STAMP := $(SETUP_DIR)/cells.mk
SETUP_TCL := $(SETUP_DIR)/cells.tcl
-include $(SETUP_STAMP)

.PHONY: setup
setup: $(SETUP_STAMP) ## cell and file lists of every stage from the installed kit

# The lists are rewritten only where their content changes; cells.mk is touched so make reads it again.
$(SETUP_STAMP): flow/setup.py
	$(PYTHON) flow/setup.py --out $(SETUP_DIR)
	@touch $@

# SOURCES BY LEVEL
# Each level's RTL is the file list of its design description, in order.
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# Content stamps: a stage reruns when the hash of its inputs changes, not when a date moves.
define content_stamp
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# SYNTHESIS
# One rule set per netlist: $(1) level, $(2) bank view, $(3) folder, $(4) sources, $(5) their prerequisite.
define synth_level
$(3)/inputs.sha256: FORCE $(SETUP_STAMP) $(5)
	$$(call content_stamp,$(4) constraints/$(1).sdc tools/synth.tcl $(SETUP_TCL) /opt/signoff/sdc.tcl $(wildcard $(2)),$(SYNTH) --version)

$(3)/$(1).v: $(3)/inputs.sha256
	rm -rf $$(@D)/stages
	BANK_LIB=$(2) $(SYNTH) --run-record $$(@D)/run.json tools/synth.tcl $(1) $$(@D) $(4) > $$(@D)/synth.log 2>&1 || { tail -40 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log; cat $$(@D)/wns.rpt
	@$(PYTHON) scripts/count_slvt.py $$@
endef

# The bank's slow view, once layout has written it, times the partition at the top.
BANK_VIEW ?= $(BUILD)/mme_bank/views/mme_bank_slow.lib
mme_bank_SYNTH_NETLIST := $(BUILD)/mme_bank/synth/mme_bank.v
mme_SYNTH_NETLIST := $(BUILD)/mme/synth/mme.v
$(eval $(call synth_level,mme_bank,,$(BUILD)/mme_bank/synth,$(call design_files,mme_bank),))
$(eval $(call synth_level,mme,$(BANK_VIEW),$(BUILD)/mme/synth,$(call design_files,mme),))

.PHONY: synth-bank synth-top synth
synth-bank: $(mme_bank_SYNTH_NETLIST) ## synthesize the bank partition at the slow corner
synth-top: $(mme_SYNTH_NETLIST) ## synthesize the top with the bank as a black box
synth: synth-bank synth-top

# SIZE BY UNIT
# Each unit of the top synthesized alone, with the count of its cells in build/units/UNIT/cells.rpt
TOP_UNITS := mme_req_port mme_desc_table mme_issue mme_return mme_cfg_node mme_cfg_cdc
UNITS_DIR := $(BUILD)/units

.PHONY: synth-units
synth-units: $(SETUP_STAMP) ## cell count of each top unit synthesized alone
	@for unit in $(TOP_UNITS); do \
	  mkdir -p $(UNITS_DIR)/$$unit; \
	  $(SYNTH) tools/synth_units.tcl $$unit $(UNITS_DIR)/$$unit $(call design_files,mme) > $(UNITS_DIR)/$$unit/synth.log 2>&1 \
	    || { tail -20 $(UNITS_DIR)/$$unit/synth.log; exit 1; }; \
	  printf '%-16s %s\n' $$unit "$$(awk '/cells$$/ {print $$1; exit}' $(UNITS_DIR)/$$unit/cells.rpt)"; \
	done

# EQUIVALENCE
# The checker runs in the real folder with its inputs one folder below. Scan ports are taken off both
# sides and scan_en is held at 0, so the functional logic is compared whatever layout stitches.
EQUIV_LIBS = $(SETUP_LIB_SS) $(SETUP_MACRO_LIB)
comma := ,
empty :=
space := $(empty) $(empty)
yaml_list = [$(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))]

# $(1) level, $(2) reference options, $(3) clocks, $(4) extra job lines, $(5) netlist, $(6) result folder,
# $(7) reference sources and their prerequisite, where they are not the level's design files, $(8) scan
# outputs besides scan_out, which a stitched netlist drives
define equiv_level
$(6)/result.txt: $(5) $(word 2,$(7))
	rm -rf $$(@D) && mkdir -p $$(@D)/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(2) $(foreach port,scan_out $(8),--remove-port $(port)) -o $$(@D)/in/ref.v $(if $(7),$$($(word 1,$(7))),$$(call design_files,$(1))) > $$(@D)/ref.log 2>&1
	$(PYTHON) tools/drop_ports.py --top $(1) $(foreach port,scan_out $(8),--port $(port)) $$< $$(@D)/in/$(1).v
	cp -r $(BUILD)/$(1)/synth/stages $$(@D)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(1).v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $$(call yaml_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $$(call yaml_list,$(3))" \
	  "constants: {scan_en: 0}" \
	  $(4) \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: 'report.json'" > $$(@D)/job.yaml
	cd -P $$(@D) && $(EQUIV) --config job.yaml > equiv.log 2>&1; echo "exit $$$$?" > result.txt
	@tail -5 $$(@D)/equiv.log
	@grep -qx "exit 0" $$@ || { mv $$@ $$@.failed; echo "equivalence of $(1) failed, see $$(@D)/equiv.log"; exit 1; }
endef

$(eval $(call equiv_level,mme_bank,,clk,,$(BUILD)/mme_bank/synth/mme_bank.v,$(BUILD)/mme_bank/equiv))
$(eval $(call equiv_level,mme,--blackbox mme_bank,clk cfg_clk,"control_rule: off",$(BUILD)/mme/synth/mme.v,$(BUILD)/mme/equiv))

# The placed netlist is proved equal to the synthesized one, register by register, which the step above
# proves equal to the RTL. Placement keeps register names and adds scan muxes, repeaters and hold buffers.
$(BUILD)/mme_bank/equiv_place/result.txt: $(BUILD)/mme_bank/place/mme_bank.v $(BUILD)/mme_bank/equiv/result.txt
	rm -rf $(@D) && mkdir -p $(@D)/in
	$(PYTHON) tools/drop_ports.py --top mme_bank --port scan_out $(BUILD)/mme_bank/synth/mme_bank.v $(@D)/in/synth.v
	$(PYTHON) tools/drop_ports.py --top mme_bank --port scan_out $< $(@D)/in/placed.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/synth.v']" \
	  "  - ['in/placed.v']" \
	  "verilog_design1_top: 'mme_bank'" \
	  "verilog_design2_top: 'mme_bank'" \
	  "liberty_files: $(call yaml_list,$(EQUIV_LIBS))" \
	  "golden_x: free" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: 'report.json'" > $(@D)/job.yaml
	cd -P $(@D) && $(EQUIV) --config job.yaml > equiv.log 2>&1; echo "exit $$?" > result.txt
	@tail -2 $(@D)/equiv.log
	@grep -qx "exit 0" $@ || { mv $@ $@.failed; echo "equivalence of the placed mme_bank failed, see $(@D)/equiv.log"; exit 1; }

.PHONY: equiv-bank equiv-top equiv-bank-placed
equiv-bank: $(BUILD)/mme_bank/equiv/result.txt ## prove the synthesized bank netlist equal to its RTL
equiv-top: $(BUILD)/mme/equiv/result.txt ## prove the top netlist equal to its RTL, bank boxed
equiv-bank-placed: $(BUILD)/mme_bank/equiv_place/result.txt ## prove the placed, scan-stitched bank netlist equal to the synthesized one and so to the RTL
